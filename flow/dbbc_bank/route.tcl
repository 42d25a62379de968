# dbbc_bank routing and final views

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] detour.tcl]

read_kit $blocks
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

# The partition's abstract comes from the top's copy of it (pin_access.py), whose Metal2
# obstruction leaves the 0.22 um beyond the north and south edges open in front of the scan pins.
# The abstract's own obstruction covers them, and the router then finds no access point
# (DRT-0073). An edit of the obstruction in the database is not enough: the copy has to be read
# from the start, at the floorplan.

set antenna_master [[ord::get_db] findMaster sg13g2_antennanp]

# Add an antenna diode beside a pin, on the pin's net
proc add_diode {iterm} {
    set box [$iterm getBBox]
    set name "partition_antenna_$::diodes"
    set inst [odb::dbInst_create $::block $::antenna_master $name]
    $inst setLocation [$box xCenter] [$box yCenter]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    incr ::diodes
}

# The partition's abstract carries no antenna figures, so its nets can break the rule in the
# layout while check_antennas passes. Protect each partition input at its pin, and each gate
# that a partition output drives at that gate.
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbbc_if"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            add_diode $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { add_diode $load }
            }
        }
    }
}
puts "route: $diodes antenna diodes beside the partitions' pins"
global_connect
detailed_placement
check_placement -verbose

# Global route, with less room on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/global_route.rpt "global route"

# Repair on the routed wires, which detour round the SRAM field, and route again. A full route
# is used because the incremental one stalled for over 15 minutes in the congested field.
# Hold is repaired here too, on the routed wires and at both corners: the tree's repair used
# placement estimates, and flat timing over the clock-tree database read hold misses at the
# SRAM inputs, whose hold time is 0.84 ns at the slow corner.
# Setup is repaired in the functional mode only: with scan_en free, the scan paths were timed at
# the sample period, and repair_timing spent over 15 minutes on them at -0.42 ns although they
# shift at 40 ns. Hold holds in both modes on the same tree, so it is repaired with the test
# controls free.
repair_design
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

# Protect long gate nets with diodes: the first routed top had 149 nets over the antenna ratio
repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
check_placement -verbose

# Fill the rows with plain filler cells before detailed routing
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect

# Detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Repair the antennas that the routed wires still break, clear of the fillers, and route the
# diodes in
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $build_dir/reports/antenna.rpt

# Save the final views before extraction
save_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# Report routed timing in both modes' main corner
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/route.rpt "routed"
report_worst_slack -min
