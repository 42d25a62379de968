# Timing read-back of the hand-off views

set check readback_timing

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
    if {![file isfile $path] || [file size $path] == 0} { fail "missing or empty $path" }
    return $path
}

proc read_text {path} {
    set handle [open [need_file $path]]
    set text [read $handle]
    close $handle
    return $text
}

# Take the level, mode, corner and the folders of the views and the sign-off run
foreach name {LEVEL PACKAGE SIGNOFF_OUT PDK_ROOT} {
    if {[option $name ""] eq ""} { fail "$name is not set" }
}
set level $::env(LEVEL)
set mode [option MODE func]
set corner [option CORNER slow]
set package [file normalize $::env(PACKAGE)]
set signoff_out [file normalize $::env(SIGNOFF_OUT)]
set liberty_source [option LIBERTY signoff]
set result_file [option RESULT ""]
set corner_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
if {$level ni {dbbc_if dbbc_bank}} { fail "unknown level $level" }
if {![dict exists $corner_names $corner]} { fail "unknown corner $corner, expected slow, typ or fast" }
set corner_name [dict get $corner_names $corner]
say "$level, mode $mode, corner $corner_name, views from $package"

# Choose the cell and SRAM Liberty: the files that sign-off read, as its timing script names them, or the kit's
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist
if {$liberty_source eq "signoff"} {
    set script $signoff_out/timing/$mode/$corner_name/sta.tcl
    if {![regexp -line {^set ::so::libs \[list (.*)\]$} [read_text $script] -> listed]} { fail "no Liberty list in $script" }
    set stdcell_lib ""
    set sram_lib ""
    foreach path $listed {
        switch -glob -- [file tail $path] {
            sg13g2_stdcell_* { set stdcell_lib [need_file $path] }
            RM_IHPSG13_1P_512x32_c2_bm_bist_* { set sram_lib [need_file $path] }
            dbbc_if_* {}
            default { fail "unexpected Liberty $path in $script" }
        }
    }
    if {$stdcell_lib eq ""} { fail "$script names no cell Liberty" }
    if {$level eq "dbbc_bank" && $sram_lib eq ""} { fail "$script names no SRAM Liberty" }
} elseif {$liberty_source eq "kit"} {
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set stdcell_lib [need_file $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib]
    set sram_lib [need_file $kit_dir/sg13g2_sram/lib/${sram_name}_$sram_corner.lib]
} else {
    fail "LIBERTY is $liberty_source, expected signoff or kit"
}
say "cell Liberty ($liberty_source): $stdcell_lib"

# Read the views as a chip integrator would: the partition by its Liberty view at the top
read_liberty $stdcell_lib
if {$level eq "dbbc_bank"} {
    say "SRAM Liberty: $sram_lib"
    read_liberty $sram_lib
    read_liberty [need_file $package/dbbc_if/dbbc_if_$corner.lib]
}
set link_make_black_boxes 0
read_verilog [need_file $package/$level/$level.v]
if {[catch {link_design $level} message]} { fail "link_design $level: $message" }
if {$level eq "dbbc_bank"} {
    set partitions [get_cells -quiet -filter "ref_name == dbbc_if" *]
    if {[llength $partitions] != 4} { fail "[llength $partitions] instances of dbbc_if, expected 4" }
    foreach partition $partitions {
        if {[get_property $partition is_hierarchical]} { fail "[get_full_name $partition] is not linked to the Liberty view" }
    }
    say "linked dbbc_bank with its four partitions as dbbc_if_$corner.lib"
}

# Read the corner's wires
set spef [need_file $package/$level/${level}_$corner.spef]
if {[catch {read_spef $spef} message]} { fail "read_spef $spef: $message" }
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set said [sta::redirect_string_end]
if {[regexp -all {Found \d+} $said] != 2} { fail "cannot read report_parasitic_annotation" }
set unannotated 0
foreach line [lrange [split $said \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        set net [$pin net]
    } else {
        set net [lindex [get_nets -quiet -of_objects [get_ports -quiet $name]] 0]
    }
    if {$net ne "" && $net ne "NULL" && [llength [sta::net_load_pins $net]]} { incr unannotated }
}
if {$unannotated} { fail "$unannotated drivers of loaded nets have no parasitics in [file tail $spef]" }
say "read [file tail $spef], every driver of a loaded net annotated"

# Read the mode's constraints; a warning stops the check
set sdc [need_file $package/$level/${level}_$mode.sdc]
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
if {$said ne ""} { puts -nonewline $said }
if {$failed} { fail "[file tail $sdc]: $message" }
if {[regexp {Warning|Error} $said]} { fail "[file tail $sdc] gave warnings" }
set periods [lmap clock [all_clocks] { format "%s %.3f ns" [get_name $clock] [get_property $clock period] }]
say "read [file tail $sdc]: [join $periods {, }]"

# Time with the same checks enabled as at sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Take sign-off's figures from its report
set report [read_text $signoff_out/report.json]
proc signoff_figure {name} {
    if {![regexp "\"$name\": (-?\[0-9.eE+-\]+)" $::report -> value]} { fail "no figure $name in the sign-off report" }
    return $value
}

# Show how far each reference register sits from sign-off's mean arrival of its clock, both
# taken midway between the early and the late arrival
set sdc_text [read_text $sdc]
foreach {- clock reference} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
    set pairs($clock,$reference) 1
}
foreach key [lsort [array names pairs]] {
    lassign [split $key ,] clock reference
    set pin [get_pins $reference]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set mean [signoff_figure clock_arrival_${clock}_${mode}_${corner_name}_ns]
    say [format "port delays of %s on %s, arrival %.4f ns, sign-off mean %.4f ns (%+.1f ps)" \
        $clock $reference $arrival $mean [expr {($arrival - $mean) * 1000}]]
}

# Find the worst slack of each kind of check, as sign-off sorts them
set worst [dict create]
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        set role [$end check_role]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} {
            dict set worst $role [list $slack [get_full_name [$end pin]]]
        }
    }
}
foreach role {setup hold} {
    if {![dict exists $worst $role]} { fail "no $role check was timed" }
}

# Compare setup at slow and hold at every corner with sign-off. Register-to-register paths agree
# to the picosecond; a path from or to a port moves by its reference register's offset from
# sign-off's mean arrival, as printed above (under 8 ps at fast), so 10 ps is allowed.
set tolerance [option TOLERANCE 0.010]
set compared [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set failed 0
set lines {}
foreach role {setup hold} {
    lassign [dict get $worst $role] slack endpoint
    set reference [signoff_figure ${role}_slack_${mode}_${corner_name}_ns]
    set difference [expr {$slack - $reference}]
    if {$liberty_source ne "signoff"} {
        set verdict "not compared (kit Liberty)"
    } elseif {$role ni $compared} {
        set verdict "not compared"
    } elseif {abs($difference) <= $tolerance} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr failed
    }
    say [format "%s %s %s %s: %+.4f ns at %s, sign-off %+.4f ns, difference %+.1f ps, %s" \
        $level $mode $corner $role $slack $endpoint $reference [expr {$difference * 1000}] $verdict]
    lappend lines [join [list $level $mode $corner $liberty_source $role \
        [format %.4f $slack] [format %.4f $reference] [format %.1f [expr {$difference * 1000}]] $verdict $endpoint] \t]
}
if {$result_file ne ""} {
    set handle [open $result_file a]
    foreach line $lines { puts $handle $line }
    close $handle
}

if {$failed} {
    say [format "FAIL: %d figures differ from sign-off by more than %.1f ps" $failed [expr {$tolerance * 1000}]]
    exit 1
}
say "PASS"
exit 0
