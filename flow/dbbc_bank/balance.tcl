# dbbc_bank clock balance on a global route
#
# The clock tree stage balances its branches on placement estimates. This stage adds the
# partition pins' antenna diodes, routes globally as the routing stage does, measures each
# branch's mean arrival on that route's parasitics and pads the early branches (rebalance.tcl).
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
