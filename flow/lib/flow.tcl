# Shared flow library

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root_dir [file normalize [file join $flow_dir ..]]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib_dir $kit_dir/sg13g2_stdcell/lib
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist
set cell_list_dir $root_dir/build/lib

# Corners: slow for setup, fast for hold, typical for the views only
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib}
}

proc read_list {path} {
    set handle [open $path]
    set words [split [string trim [read $handle]] \n]
    close $handle
    return $words
}

# Read the kit's views, and the hardened blocks' views given as {name lef {corner lib ...}}
proc read_kit {{blocks {}} {corners {slow fast}}} {
    read_lef $::kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $::kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $::kit_dir/sg13g2_sram/lef/$::sram_name.lef
    foreach {name lef libs} $blocks { read_lef $lef }
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $::corner_libs $corner] stdcell sram
        read_liberty -corner $corner $::stdcell_lib_dir/$stdcell
        read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/$sram
        foreach {name lef libs} $blocks { read_liberty -corner $corner [dict get $libs $corner] }
    }
}

# Keep every stage off the removed cells
proc set_approved_cells {} {
    set_dont_use [read_list $::cell_list_dir/dont_use.txt]
}

# Estimate wires from the platform's layer resistance and capacitance, which match extraction.
# The technology LEF's capacitance is about half of the extracted one, and timing on it read
# 1.7 ns better than sign-off on the routed partition.
proc set_wire_estimates {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
    set_wire_rc -clock -layers {Metal4 Metal5}
}

# Routing tracks on the cell grid: 0.48 um across, 0.42 um up
proc make_cell_tracks {layers} {
    foreach layer $layers {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
}

# Read a mode's constraints; any warning, such as a name that matches nothing, stops the run
proc read_constraints {files} {
    utl::teeStringBegin
    foreach file $files { read_sdc $::root_dir/$file }
    set said [utl::teeStringEnd]
    if {[regexp {WARNING|ERROR} $said]} {
        utl::error FLOW 1 "constraints [join $files] gave warnings"
    }
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set said [string trim [utl::teeStringEnd]]
    if {$said ne ""} {
        utl::error FLOW 2 "check_setup found unconstrained or unclocked timing"
    }
    puts "flow: check_setup clean"
}

# Save a stage's database and say so
proc save_stage {path} {
    write_db $path
    puts "flow: saved [file tail $path]"
}

# Report slack and the worst paths of the loaded mode
proc report_timing_summary {path title} {
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set handle [open $path w]
    puts $handle "$title wns [format %.3f $wns] tns [format %.3f $tns]"
    close $handle
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $path
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $path
    puts "flow: $title: WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns"
}

# Spread of the late clock arrival over the register clock pins, clock gates left out
proc report_register_clock_arrival {} {
    set arrivals {}
    foreach pin [get_pins -quiet */CLK] {
        if {![get_property $pin is_register_clock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    puts [format "flow: clock arrival at %d register pins %.3f to %.3f ns, spread %.3f ns" \
        [llength $arrivals] $low $high [expr {$high - $low}]]
}

# Sum of the instances' cell area in um2
proc cell_area {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Names of the block's ports that match any of the patterns
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] isSpecial]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

# Snap a length in um down to a grid
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}
