# dbbc_bank routing and final views

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] detour.tcl]
source [file join [file dirname [info script]] rebalance.tcl]
source [file join $flow_dir lib antennas.tcl]

read_kit $blocks
read_db $build_dir/5_balance.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

# A diode beside each gate at a hardened block's edge (diodes.tcl), on the placed database, so
# that the repairs below legalise their new cells round them. Before the repairs, the spine
# beside u_if3's east pins had room for every diode within 25 um; after them, none within 25 um
# of stat_addr[5].
edge_diodes
check_placement -verbose

# Global route, with less room on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/global_route.rpt "global route"

# The branches' balance on the routed wires, measured only (rebalance.tcl; the balance stage
# padded them on its own global route). Padding here, between two global routes, left the
# repairs below with an inconsistent parasitics state (EST-0104).
rebalance_clock_branches [read_latency_mean $partition_dir/clock_latency.txt] $build_dir/reports/rebalance_route.rpt 0

# Repair on the routed wires, which detour round the SRAM field, and route again. A full route
# is used because the incremental one stalled for over 15 minutes in the congested field.
# Hold is repaired here too, on the routed wires and at both corners: the tree's repair used
# placement estimates, and flat timing over the clock-tree database read hold misses at the
# SRAM inputs, whose hold time is 0.84 ns at the slow corner.
# Setup is repaired in the functional mode only: with scan_en free, the scan paths were timed at
# the sample period, and repair_timing spent over 15 minutes on them at -0.42 ns although they
# shift at 40 ns. Hold holds in both modes on the same tree, so it is repaired with the test
# controls free.
# Slew and capacitance keep a margin of 10% beyond the estimate at sign-off's scale: the first
# routed top read 22 drivers over 300 fF and four scan_en tree inputs over their slew limit.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_en}]
if {[catch {repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20} message]} {
    puts "route: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
setup_detours route_detour
lassign [detour_wires any_net 350.0 sg13g2_buf_4 0] connections buffers
puts "detour: $connections connections whose paths both crossed a partition, $buffers buffers"
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $build_dir/reports/congestion_repaired.rpt -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/global_route_repaired.rpt "global route, repaired"

# Repair once more on the second route, and route a third time. The second route moves wires
# round the new cells: in the run that first balanced the tree on a global route, setup went
# from +0.005 ns after the repair to -0.473 ns on the second route, through drivers whose wires
# it lengthened (a buf_4 on 478 fF). In a trial on the balanced database, a repair on the second
# route's parasitics took setup from -0.175 ns to +0.166 ns on those parasitics; the third route
# then gives the new cells their wires.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_en}]
if {[catch {repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5} message]} {
    puts "route: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
lassign [detour_wires any_net 350.0 sg13g2_buf_4 0] connections buffers
puts "detour: $connections connections whose paths both crossed a partition, $buffers buffers"
detailed_placement
# A repair that buffers a net leaves the diode on the driver's side: add a diode for each gate
# that the repairs put on a new net, on the free sites as the legal placement leaves them
edge_diodes
check_placement -verbose
global_connect
global_route -congestion_report_file $build_dir/reports/congestion_repaired_twice.rpt -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/global_route_repaired_twice.rpt "global route, repaired twice"
rebalance_clock_branches [read_latency_mean $partition_dir/clock_latency.txt] $build_dir/reports/rebalance_final.rpt 0

# Protect long gate nets with diodes: the first routed top had 149 nets over the antenna ratio.
# A margin of 10% on the ratio here, before detailed route: with the routed wires one net stayed
# at 219 against 200 after three rounds. The same margin in the rounds after detailed route
# diode'd so many nets that the next detailed route began again from 18,707 violations.
repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion -ratio_margin 10
check_placement -verbose

# Fill the rows with plain filler cells before detailed routing
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect

# Detailed route, at most 45 passes: in R8 the count fell to about 50 shorts by the 35th pass
# and stayed there, with a single pass of stubborn tiles taking 8 minutes or more
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 -droute_end_iter 45

# Repair the antennas that the routed wires still break, and put a diode at each gate within the
# margin of the limit (antennas.tcl), clear of the fillers, and route the diodes in
antenna_rounds $fillers $build_dir/reports/route_drc.rpt $build_dir/reports/antenna_margin.rpt \
    {-allow_congestion} {-droute_end_iter 10} {-allow_congestion}
check_antennas -report_file $build_dir/reports/antenna.rpt
report_edge_diodes $build_dir/reports/edge_diodes.rpt

# Save the final views before extraction
save_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# Report routed timing in both modes' main corner
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/route.rpt "routed"
report_worst_slack -min
