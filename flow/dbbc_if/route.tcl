# dbbc_if routing

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_approved_cells
set_wire_estimates
set_wire_rc -clock -layers {Metal3 Metal4}

# Route the clock on Metal3 and Metal4 only. Metal2, at 2.5 ohm/um against 0.6 on Metal4, took a
# third of the tree's wire and made the leaves' delay depend on how each net was routed.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer

# Reserve Metal2 for pin access, the most crowded layer, and leave the others close to full
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# Route globally
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/global_route.rpt "global route"
report_worst_slack -min

# Repair the slew, capacitance and timing that the routed wires moved, hold in shift mode too,
# and route the changes
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/global_route_repaired.rpt "global route, repaired"
report_worst_slack -min

# Protect long gate nets with diodes
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose

# Fill the rows with plain filler cells; decap cells break Metal1 spacing in this kit
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# Route in detail, Metal1 for pin access only
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Repair the antennas that the routed wires still break, clear of the fillers, and route the
# diodes in
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $build_dir/reports/antenna.rpt

save_stage $build_dir/6_route.odb
write_def $build_dir/6_route.def
write_verilog -remove_cells $fillers $build_dir/6_route.v

# Report the routed timing from extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_timing_summary $build_dir/reports/final.rpt "routed"
report_worst_slack -min
report_clock_skew
report_clock_latency
report_design_area
