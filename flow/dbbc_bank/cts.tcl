# dbbc_bank clock tree

source [file join [file dirname [info script]] setup.tcl]

read_kit $blocks
read_db $build_dir/4_place.odb
read_constraints $sdc_func
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Build both trees within the cells' fanout limit of 8. The SRAMs and partitions cluster apart
# from the flops; the partitions' clock arcs carry their own insertion, which the builder
# subtracts from their branches.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
    -macro_clustering_size 4
set_propagated_clock [all_clocks]
repair_clock_nets

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Repair setup, then hold at the fast corner with a small margin, with the test controls free so
# that shift paths get their hold repair too
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_connect

estimate_parasitics -placement
report_timing_summary $build_dir/reports/cts.rpt "clock tree"
report_clock_skew
report_clock_latency

save_stage $build_dir/5_cts.odb
