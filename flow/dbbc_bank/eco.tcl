# dbbc_bank timing ECO

source [file join [file dirname [info script]] setup.tcl]

read_kit $blocks
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Note each cell's master before the round
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Apply the ECO's own edits, then repair what is left with the test controls free
if {[info exists ::env(ECO_EDITS)]} { source $::env(ECO_EDITS) }
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -setup
repair_timing -hold -hold_margin 0.03

# Lock the cells that kept their place and size, so that only new and resized cells move
foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect

set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_timing_summary $build_dir/reports/eco.rpt "timing ECO"
save_stage $build_dir/6_eco.odb
