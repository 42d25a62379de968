# dbbc_bank placement, scan and setup repair

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan_chains.tcl
source [file join [file dirname [info script]] detour.tcl]
source [file join [file dirname [info script]] scan_tail.tcl]

read_kit $blocks
read_db $build_dir/3_pdn.odb
read_constraints $sdc_func
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer
check_constraints

# Leave the test controls free while repairing, so that shift paths get their repair too; the
# modes hold them by case analysis in every report and at sign-off
unset_case_analysis [get_ports {test_mode scan_en}]

# Buffer every port next to its pin
buffer_ports -inputs -outputs

# Place by timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_timing_summary $build_dir/reports/place_global.rpt "global placement"

# Stitch the chains through the partitions and the top's own flops
stitch_scan_chains $build_dir/scan_chains.txt -block_chain_file $partition_chain_file
# End each chain on a flop whose value follows from its reset (scan_tail.tcl)
end_chains_on_reset $build_dir/scan_chains.txt

# Scan wires round the partition column (detour.tcl): every scan connection longer than 350 um,
# or whose straight paths cross a partition, runs through buffers along a clear path
setup_detours place_detour
lassign [detour_wires is_scan_net 350.0 sg13g2_buf_4 1] connections buffers
puts "detour: $connections scan connections longer than 350 um or blocked by a partition, $buffers buffers"

# Fan scan_en out through a buffer tree. Split the loads in halves across the longer side of
# their box until each group has at most eight, drive each group from a buffer at its centre,
# and repeat on the buffers. Left to repair_design, the net became a chain 117 buffers deep.
proc build_fanout_tree {net master prefix} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set lib_master [[ord::get_db] findMaster $master]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend loads [list $iterm [$box xCenter] [$box yCenter]]
        }
    }
    set level 0
    set count 0
    while {[llength $loads] > 8} {
        set groups {}
        set pending [list $loads]
        while {[llength $pending]} {
            set group [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[llength $group] <= 8} { lappend groups $group; continue }
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -integer -index $index $group]
            set half [expr {[llength $sorted] / 2}]
            lappend pending [lrange $sorted 0 $half-1] [lrange $sorted $half end]
        }
        set next {}
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            set name "${prefix}_${level}_$count"
            set buffer [odb::dbInst_create $block $lib_master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $branch
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $branch
            }
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $input $x $y]
            incr count
        }
        set loads $next
        incr level
    }
    puts "flow: [$net getName] fans out through $count buffers in $level levels"
}

# Remove the buffers that placement's repair put on a net, and join their loads to it
proc remove_net_buffers {net} {
    set loads {}
    set buffers {}
    set removed 0
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
                lappend buffers $inst
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne $net} { odb::dbNet_destroy $output }
        incr removed
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts "flow: removed $removed buffers from [$net getName], [llength $loads] loads"
}

# Start at the port buffer's output
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal] && [string match input* [[$iterm getInst] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm X] getNet]
    }
}
remove_net_buffers $scan_enable
build_fanout_tree $scan_enable sg13g2_buf_4 scan_enable_tree
global_connect

# Repair slew, capacitance and fanout, then setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Repair puts buffers on a straight line between driver and load, so a buffer can land on the
# far side of a partition from the next one. Every such connection gets buffers along a clear path.
lassign [detour_wires data_net 350.0 sg13g2_buf_4 0] connections buffers
puts "detour: $connections connections whose paths both crossed a partition, $buffers buffers"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed timing and cells in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_timing_summary $build_dir/reports/place.rpt "placed"
report_design_area

# Hold every supply pin to its net, the repair's new cells too, and the nets to the grid
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "flow: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    utl::error FLOW 3 "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build_dir/4_place.odb
write_def $build_dir/4_place.def
