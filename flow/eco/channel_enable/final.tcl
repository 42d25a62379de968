# Channel enable ECO: timing on the extracted wires, and repair where it misses

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib parasitics.tcl]
source [file join $flow_dir lib extract.tcl]

read_kit $blocks
read_db $build_dir/8_2_route.odb
set ::clock_tree_built 1
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

# Time on extracted wires, with the SDC read after extraction as sign-off reads it
extract_and_read $build_dir/8_2_route.odb eco_routed
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_timing_summary $build_dir/reports/eco_routed.rpt "ECO routed"

proc write_final {} {
    foreach net [[ord::get_db_block] getNets] { $net setDoNotTouch 0 }
    save_stage $::build_dir/8_final.odb
    write_def $::build_dir/8_final.def
    write_verilog -remove_cells $::fillers $::build_dir/8_final.v
}

# Repairs may buffer and size only the ECO's own nets and cells: every net of the release is
# held, and a released cell that changes master or place stops the stage
set released [dict create]
set released_nets {}
set start [odb::dbDatabase_create]
odb::read_db $start $release_dir/7_eco.odb
set start_block [[$start getChip] getBlock]
foreach inst [$start_block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$start_block getNets] { lappend released_nets [$net getName] }
odb::dbDatabase_destroy $start
proc hold_released_nets {flag} {
    foreach name $::released_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $net setDoNotTouch $flag
    }
}
hold_released_nets 1

for {set round 1} {1} {incr round} {
    set setup_slack [worst_slack -max]
    unset_case_analysis [get_ports {test_mode scan_en}]
    set hold_slack [worst_slack -min]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set antennas [check_antennas]
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set electrical [regexp -all {VIOLATED} [utl::teeStringEnd]]
    puts [format "eco: routed setup %.3f ns, hold %.3f ns with the test controls free, %d slew or capacitance violations, antenna violations: %s" \
        $setup_slack $hold_slack $electrical $antennas]
    # Sign-off's bars, not the release's margins: a released path that kept only its margin is
    # not the ECO's to repair, and on a rebuilt top (run M4) repairing it to the margin made
    # the reset recovery of the IF input registers miss by 0.023 ns
    set misses [list [expr {$setup_slack < 0}] [expr {$hold_slack < 0}] $electrical $antennas]
    if {$misses eq {0 0 0 0}} {
        if {$round == 1} {
            puts "eco: nothing to repair; the routed ECO is the final layout"
            foreach suffix {odb def v} {
                file copy -force $build_dir/8_2_route.$suffix $build_dir/8_final.$suffix
                file mtime $build_dir/8_final.$suffix [clock seconds]
            }
            exit
        }
        puts "eco: nothing left to repair after [expr {$round - 1}] rounds"
        break
    }
    if {$round > 3} {
        puts "eco: misses left after three rounds"
        break
    }
    if {$round > 1 && $misses eq $last_misses} {
        puts "eco: a round changed no miss; what is left lies where the ECO holds the release"
        break
    }
    set last_misses $misses

    set filler_places [record_fillers]
    remove_fillers
    global_route -start_incremental
    # Only new cells move, in the repairs too, which legalise what they insert
    lock_released $released

    # Repair on placement estimates of the ECO's nets; the released ones are held
    estimate_parasitics -placement
    repair_design -slew_margin 10 -cap_margin 10
    if {$setup_slack < 0} { repair_timing -setup -setup_margin 0.05 -repair_tns 100 }
    if {$hold_slack < 0} {
        unset_case_analysis [get_ports {test_mode scan_en}]
        if {[catch {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1} message]} {
            puts "eco: hold repair stopped: $message"
        }
        set_case_analysis 0 [get_ports {test_mode scan_en}]
    }

    detailed_placement
    check_placement -verbose
    unlock_released
    check_released $released
    global_connect
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_final.rpt
    restore_fillers $filler_places $released ECO_FINAL_FILLER_
    detailed_route -output_drc $build_dir/reports/final_drc.rpt -verbose 1 -droute_end_iter 10

    # Rerouted nets can break the antenna rule; a diode may join a released net too
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < 3} {
        set filler_places [record_fillers]
        remove_fillers
        lock_released $released
        hold_released_nets 0
        repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
        hold_released_nets 1
        unlock_released
        restore_fillers $filler_places $released ECO_FINAL_FILLER_
        detailed_route -output_drc $build_dir/reports/final_drc.rpt -verbose 1 -droute_end_iter 10
        incr antenna_rounds
    }
    check_antennas -report_file $build_dir/reports/final_antenna.rpt
    check_released $released

    write_final
    extract_and_read $build_dir/8_final.odb eco_round_$round
}
report_timing_summary $build_dir/reports/eco_final.rpt "ECO final"
report_worst_slack -min
