# Flat dbbc_bank for one mode and corner

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]

# Progress, failures and options
proc say {text} {
    puts "$::check: $text"
    flush stdout
}

proc fail {text} {
    puts "$::check: FAIL: $text"
    flush stdout
    exit 1
}

proc option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need_file {path} {
    if {![file isfile $path]} { fail "missing $path" }
    return $path
}

# Read one SPEF, under an instance when one is given, with the divider that the file declares
proc read_parasitics {path {instance ""}} {
    set handle [open $path]
    set divider /
    while {[gets $handle line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $handle
    sta::set_path_divider $divider
    if {$instance eq ""} {
        set failed [catch {read_spef $path} message]
    } else {
        set failed [catch {read_spef -path $instance $path} message]
    }
    sta::set_path_divider /
    if {$failed} { fail "read_spef $path: $message" }
}

# Mode, corner and the two levels' sign-off folders
if {![info exists mode]} { set mode [option MODE func] }
if {![info exists corner]} { set corner [option CORNER slow_1p08V_125C] }
set partition_out [file normalize [option IF_OUT $root_dir/build/signoff_full_if]]
set top_out [file normalize [option BANK_OUT $root_dir/build/signoff_full_bank]]
set report_dir [file normalize [option REPORT_DIR $root_dir/build/checks/$check]]
file mkdir $report_dir
say "mode $mode, corner $corner"
say "partition from $partition_out"
say "top from $top_out"

# Liberty of the corner, standard cells and SRAM. By default these are the files that the top's
# sign-off run read for this mode and corner, as its timing script names them: sign-off reads the
# flow platform's cell Liberty (revision 0.1.3), while the kit's own (revision 0.1.4, which the
# flow's stages read) gives many input pins a capacitance range whose upper end is up to 10%
# above the older single value. With LIBERTY=kit the check reads the kit's files instead.
if {![info exists ::env(PDK_ROOT)]} { fail "PDK_ROOT is not set" }
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist
set liberty_source [option LIBERTY signoff]
if {$liberty_source eq "kit"} {
    set corner_libs [dict create \
        slow_1p08V_125C [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram_name}_slow_1p08V_125C.lib] \
        typ_1p20V_25C [list sg13g2_stdcell_typ_1p20V_25C.lib ${sram_name}_typ_1p20V_25C.lib] \
        fast_1p32V_m40C [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_name}_fast_1p32V_m55C.lib]]
    if {![dict exists $corner_libs $corner]} { fail "unknown corner $corner, expected one of [dict keys $corner_libs]" }
    lassign [dict get $corner_libs $corner] stdcell_lib sram_lib
    set stdcell_lib [need_file $kit_dir/sg13g2_stdcell/lib/$stdcell_lib]
    set sram_lib [need_file $kit_dir/sg13g2_sram/lib/$sram_lib]
} elseif {$liberty_source eq "signoff"} {
    set script [need_file $top_out/timing/$mode/$corner/sta.tcl]
    set handle [open $script]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> listed]} { fail "no Liberty list in $script" }
    set stdcell_lib ""
    set sram_lib ""
    foreach path $listed {
        set name [file tail $path]
        if {[string match sg13g2_stdcell_* $name]} {
            set stdcell_lib [need_file $path]
        } elseif {[string match ${sram_name}_* $name]} {
            set sram_lib [need_file $path]
        } elseif {![string match dbbc_if_* $name]} {
            fail "unexpected Liberty $path in $script"
        }
    }
    if {$stdcell_lib eq "" || $sram_lib eq ""} { fail "$script names no cell or no SRAM Liberty" }
} else {
    fail "LIBERTY is $liberty_source, expected signoff or kit"
}
say "Liberty ($liberty_source): $stdcell_lib, $sram_lib"

# Every input before any reading starts
set partition_netlist [need_file $partition_out/layout/final.v]
set top_netlist [need_file $top_out/layout/final.v]
set partition_spef [need_file $partition_out/parasitics/$corner.spef]
set top_spef [need_file $top_out/parasitics/$corner.spef]
set sdc_files {}
foreach name [list dbbc_bank_$mode.sdc dbbc_bank_common.sdc] {
    lappend sdc_files [need_file $root_dir/flow/constraints/$name]
}

# Read the cells and both netlists, and link the top with its partitions flat
read_liberty $stdcell_lib
read_liberty $sram_lib
set link_make_black_boxes 0
read_verilog $partition_netlist
read_verilog $top_netlist
if {[catch {link_design dbbc_bank} message]} { fail "link_design dbbc_bank: $message" }
set partitions [get_cells -quiet -filter "ref_name == dbbc_if" *]
if {[llength $partitions] != 4} { fail "[llength $partitions] instances of dbbc_if at the top, expected 4" }
foreach partition $partitions {
    if {![get_property $partition is_hierarchical]} { fail "[get_full_name $partition] is not linked to the partition netlist" }
}
set partition_names [lsort [lmap partition $partitions { get_full_name $partition }]]
say "linked dbbc_bank with [join $partition_names {, }] from the partition netlist"

# Read the parasitics: the top's, then the partition's under each instance. Sign-off extracts
# once with the kit's nominal deck and times the slow corner with the capacitance times 1.12 and
# the fast one with it times 0.88, as the *C_UNIT line of each corner's SPEF file says.
set cap_factors [dict create slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88]
set cap_factor [option CAP_FACTOR [dict get $cap_factors $corner]]
# The capacitance unit of a SPEF file, from its header
proc spef_cap_unit {path} {
    set handle [open $path]
    set unit ""
    while {[gets $handle line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
        regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit
    }
    close $handle
    if {$unit eq ""} { fail "no *C_UNIT in PF in $path" }
    return $unit
}
# Sign-off's corner files carry the corner's factor in their unit; a nominal file (unit 1 PF) is
# scaled first. Until R9 this scaled sign-off's slow and fast files again, by 1.12 and 0.88 on
# top of their own unit.
proc scaled_spef {path name} {
    set unit [spef_cap_unit $path]
    if {abs($unit - $::cap_factor) < 1e-9} { return $path }
    if {abs($unit - 1.0) > 1e-9} { fail "$path has a capacitance unit of $unit pF, expected 1 or $::cap_factor" }
    set target $::report_dir/${name}_$::corner.spef
    if {[catch {exec python3 $::root_dir/flow/checks/scale_spef.py $path $target $::cap_factor} message]} {
        fail "scale_spef: $message"
    }
    return $target
}
read_parasitics [scaled_spef $top_spef top]
set partition_scaled [scaled_spef $partition_spef partition]
foreach name $partition_names {
    read_parasitics $partition_scaled $name
}
say "read [file tail $top_spef] of the top and of each partition, capacitance times $cap_factor"

# Constraints of the mode, with the clock tree built
set ::clock_tree_built 1
cd $root_dir
foreach file $sdc_files {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set said [sta::redirect_string_end]
    if {$said ne ""} { puts -nonewline $said }
    if {$failed} { fail "[file tail $file]: $message" }
    if {[regexp {Warning|Error} $said]} { fail "[file tail $file] gave warnings" }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
say "read [join [lmap file $sdc_files { file tail $file }] { and }], clocks propagated"

# Count drivers of loaded nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set said [sta::redirect_string_end]
if {[regexp -all {Found \d+} $said] != 2} { fail "cannot read report_parasitic_annotation" }
set unannotated {}
foreach line [lrange [split $said \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        set net [$pin net]
    } else {
        set net [lindex [get_nets -quiet -of_objects [get_ports -quiet $name]] 0]
    }
    if {$net ne "" && $net ne "NULL" && [llength [sta::net_load_pins $net]]} { lappend unannotated $name }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers of loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
}
say "every driver of a loaded net has parasitics"
