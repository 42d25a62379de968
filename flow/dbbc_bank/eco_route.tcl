# dbbc_bank timing ECO on the routed database
#
# One round: time the routed layout on wires extracted with the kit's deck, repair setup in the
# functional mode and hold with the test controls free, let only new and resized cells move,
# take the wires off every net whose pins changed or moved, and route those nets again.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib parasitics.tcl]
source [file join [file dirname [info script]] detour.tcl]

read_kit $blocks
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Extracted wires, one deck for every corner, as sign-off reads them
proc extract_and_read {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_rcx_rules
    write_spef $::build_dir/$name.spef
    read_spef $::build_dir/$name.spef
    require_parasitics
}
extract_and_read eco_before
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
        file copy -force $::build_dir/6_final.$suffix $::build_dir/7_eco.$suffix
        # A copy keeps the source's date; make must see it as new
        file mtime $::build_dir/7_eco.$suffix [clock seconds]
    }
    puts "eco: copied 6_final to 7_eco"
}

# With setup met in the functional mode and hold in both, there is nothing to repair
set setup_slack [worst_slack -max]
unset_case_analysis [get_ports {test_mode scan_en}]
set hold_slack [worst_slack -min]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set antennas [check_antennas]
puts [format "eco: routed setup %.3f ns, hold %.3f ns with the test controls free, antenna violations: %s" $setup_slack $hold_slack $antennas]
if {$setup_slack >= 0 && $hold_slack >= 0 && !$antennas} {
    puts "eco: nothing to repair; the routed database is the final one"
    copy_routed
    exit
}

# The repair round below stops in detailed_route when it reads the routed wires back: 77 nets,
# all ending on a port, a partition pin or an SRAM pin, give
#   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2469.12, 299.46) end=(2476.8, 299.88) ...
# although the DEF of the same database has no such segment. Until that is solved, the routed
# database is the final one and what it misses stays open.
if {![info exists ::env(ECO_REPAIR)]} {
    puts "eco: repair round not run (DRT-1010 on reading the routed wires); the routed database is the final one"
    copy_routed
    exit
}

# Each cell's master and place before the round
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_en}]
if {[catch {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5} message]} {
    puts "eco: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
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

# Take the wires off every net that touches a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex [dict get $before $name] 0]]} { incr removed }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets to route again"
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_eco.rpt

filler_placement $fillers
global_connect
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

# Rerouted nets can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

write_final

extract_and_read eco_after
report_timing_summary $build_dir/reports/eco_after.rpt "routed, after the ECO"
report_worst_slack -min
