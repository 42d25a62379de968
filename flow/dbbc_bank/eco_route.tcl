# dbbc_bank timing ECO on the routed database
#
# One round: time the routed layout on wires extracted with the kit's deck, at sign-off's scale
# per corner, repair slew, capacitance and setup in the functional mode and hold with the test
# controls free, let only new and resized cells move, and route the changed nets again.
#
# Extraction runs in a process of its own (extract.tcl).

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib parasitics.tcl]
source [file join [file dirname [info script]] detour.tcl]
source [file join $flow_dir lib antennas.tcl]
source [file join $flow_dir lib extract.tcl]

read_kit $blocks
read_db $build_dir/6_clock.odb
set ::clock_tree_built 1
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
report_edge_diodes $build_dir/reports/edge_diodes_clock.rpt
set approved_off [read_list $cell_list_dir/dont_use.txt]

# The port budgets count from the register nearest the mean clock arrival, which the SDC chooses
# when it is read. Read it on the extracted wires, as sign-off does. Read on the wire estimates,
# as up to M2, it was a register that the extracted wires put later: the ECO then read the IF
# input registers' hold at +0.054 ns, sign-off read +0.015 ns at the fast corner, and flat timing
# with the kit's cell Liberty -0.035 ns at the slow one. Those registers' clock arrives 0.15 ns
# (fast) to 0.5 ns (slow) after the mean, at the end of the west strip's tree, so their hold
# follows the reference closely. Chosen on the extracted wires, the ECO read them at -0.163 ns
# before its repair, and its hold margin of 0.05 ns then covered the kit's Liberty too (run E4).
# A further 0.03 or 0.08 ns at the 90 registers behind the data inputs put 242 or 356 hold
# buffers into the west strip, whose detailed route then ended ten passes with 9 or 2,542
# violations (E2, E1); the 171 of E3 routed clean in four.
extract_and_read $build_dir/6_clock.odb eco_before
read_constraints $sdc_func
set_propagated_clock [all_clocks]

report_timing_summary $build_dir/reports/eco_before.rpt "routed, before the ECO"
report_worst_slack -min

# Write the final views of a database. extract_parasitics drops the router's patches from the
# wires, so a database written after it breaks the minimum-area rules (8,856 misses on Metal2):
# with nothing repaired, the routed files are copied as they are.
proc write_final {} {
    save_stage $::build_dir/7_eco.odb
    write_def $::build_dir/7_eco.def
    write_verilog -remove_cells $::fillers $::build_dir/7_eco.v
}
proc copy_routed {} {
    foreach suffix {odb def v} {
        file copy -force $::build_dir/6_clock.$suffix $::build_dir/7_eco.$suffix
        # A copy keeps the source's date; make must see it as new
        file mtime $::build_dir/7_eco.$suffix [clock seconds]
    }
    puts "eco: copied 6_clock to 7_eco"
}

# The instance that drives a pin that the timer names: the pin's own instance for an output, the
# driver of its net for an input, such as an SRAM input over its slew limit. The timer prints
# the brackets of a flattened name plain, which the database holds escaped.
proc pin_driver {pin} {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]] }
    if {$inst eq "NULL"} {
        puts "eco: no instance for $pin"
        return ""
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        puts "eco: no pin for $pin"
        return ""
    }
    if {[$iterm isOutputSignal]} { return [$inst getName] }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { return [[$other getInst] getName] }
        }
    }
    puts "eco: no driver for $pin"
    return ""
}

# Repair and route again while the extracted wires show a miss, at most five rounds: in R12 the
# one round's hold repair added a fanout buffer, and the antenna repair after it three diodes on
# that buffer's net, which sign-off then read at 441 fF and 2.8 ns of slew. With setup met in the
# functional mode and hold in both, and no slew, capacitance or antenna miss, nothing is repaired.
for {set round 1} {1} {incr round} {
    set setup_slack [worst_slack -max]
    unset_case_analysis [get_ports {test_mode scan_en}]
    set hold_slack [worst_slack -min]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set antennas [check_antennas]
    # Slew and capacitance violators (sta::max_fanout_violation_count crashes this OpenROAD)
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set said [utl::teeStringEnd]
    set electrical [regexp -all {VIOLATED} $said]
    set over_drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $said] {
        set driver [pin_driver $pin]
        if {$driver ne ""} { lappend over_drivers $driver }
    }
    puts [format "eco: routed setup %.3f ns, hold %.3f ns with the test controls free, %d slew or capacitance violations, antenna violations: %s" \
        $setup_slack $hold_slack $electrical $antennas]
    if {$setup_slack >= 0 && $hold_slack >= 0 && !$electrical && !$antennas} {
        if {$round == 1} {
            puts "eco: nothing to repair; the routed database is the final one"
            copy_routed
            exit
        }
        puts "eco: nothing left to repair after [expr {$round - 1}] rounds"
        break
    }
    if {$round > 5} {
        puts "eco: misses left after five rounds"
        break
    }

    # Each cell's master and place before the round
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental

    # Drive what the extracted wires read over its limit one size up, before any repair: the
    # repair works on the incremental route's estimates, which read these pins under the
    # limit. R20's first try ended three rounds with an and2_1 and a buf_1 at 309 fF, and its
    # second, which upsized after the repair, ended with new buf_1 fanout buffers that the
    # repair had put on the same long nets.
    set upsized 0
    foreach name [lsort -unique $over_drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isFixed]} continue
        if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> base size]} continue
        foreach larger {2 4 8 16} {
            if {$larger <= $size || [lsearch -exact $::approved_off ${base}_$larger] >= 0} continue
            set master [[ord::get_db] findMaster ${base}_$larger]
            if {$master eq "NULL"} continue
            $inst swapMaster $master
            incr upsized
            break
        }
    }
    puts "eco: $upsized drivers over a slew or capacitance limit on the extracted wires upsized"

    # With timing and antennas met, the upsizing is the whole round. The repair keeps the
    # margins of global route: rerouting the changed nets moved six slew and ten capacitance
    # pins back over the limits in R8.
    if {$setup_slack < 0 || $hold_slack < 0 || $antennas} {
        repair_design -slew_margin 10 -cap_margin 10
        repair_timing -setup -repair_tns 100
        unset_case_analysis [get_ports {test_mode scan_en}]
        if {[catch {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5} message]} {
            puts "eco: hold repair stopped: $message"
        }
        set_case_analysis 0 [get_ports {test_mode scan_en}]
    }
    setup_detours eco_detour
    lassign [detour_wires any_net 350.0 sg13g2_buf_4 0] connections buffers
    puts "eco: $connections connections whose paths both crossed a partition, $buffers buffers"

    # Only new and resized cells move
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    check_placement -verbose
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    # A diode for each block pin that a repair put on a new net (diodes.tcl), on the free sites
    # that the placement left
    edge_diodes
    check_placement -verbose

    # Count the cells that are new, resized or moved. Their nets keep their wires: the incremental
    # global route gives the changed nets new guides and detailed route reroutes them. With the
    # wires of those 80 nets taken off first, a trial on R4's database left one net shorted to the
    # SRAMs' Metal5 straps 7 times; with the wires kept, a trial with two resized cells routed clean.
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
    }
    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex [dict get $before $name] 0]]} { incr removed }
    }
    puts "eco: $changed cells new, resized or moved, $removed removed"
    global_connect
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_eco.rpt

    filler_placement $fillers
    global_connect
    # At most 10 passes: the routed database may carry shorts that the routing stage's passes left
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter 10

    # Rerouted nets can break the antenna rule again, or come near it
    antenna_rounds $fillers $build_dir/reports/eco_drc.rpt $build_dir/reports/antenna_margin_eco.rpt \
        {-allow_congestion} {-droute_end_iter 10} {-allow_congestion}
    check_antennas -report_file $build_dir/reports/eco_antenna.rpt


    write_final
    extract_and_read $build_dir/7_eco.odb eco_round_$round
}
report_edge_diodes $build_dir/reports/edge_diodes_eco.rpt
report_timing_summary $build_dir/reports/eco_after.rpt "routed, after the ECO"
report_worst_slack -min
