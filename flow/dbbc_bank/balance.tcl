# dbbc_bank clock balance on a global route
#
# The clock tree stage balances its branches on placement estimates. This stage routes globally
# as the routing stage does, measures each branch's mean arrival on that route's parasitics and
# pads the early branches (rebalance.tcl).
# It is a stage of its own because padding between two global routes in one session left the
# routing stage's repairs with an inconsistent parasitics state (EST-0104), and because a global
# route at the end of the clock tree stage, before its hold repair, read the branches 0.2 to
# 0.35 ns earlier than the routing stage's first global route did.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rebalance.tcl]

read_kit $blocks
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

global_connect
detailed_placement
check_placement -verbose

# Global route as the routing stage does, and pad the early branches
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/balance.rpt "global route before the balance"
rebalance_clock_branches [read_latency_mean $partition_dir/clock_latency.txt] $build_dir/reports/rebalance.rpt
# Then the latest leaves (rebalance.tcl), on the same parasitics with the pads counted
estimate_parasitics -global_routing
rehang_late_leaves 0.2 250.0 $build_dir/reports/rehang.rpt
detailed_placement
check_placement -verbose
global_connect

save_stage $build_dir/5_balance.odb
