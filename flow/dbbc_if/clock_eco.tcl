# dbbc_if clock balance and timing repair on the routed database
#
# The tree stage pads early leaves on placement estimates (cts.tcl). Routed, the leaves it left
# unpadded came out 0.14 ns early and the leaves with long nets late: on the first placement with
# the rows inset, the registers spread from 1.892 to 2.249 ns. This stage measures every leaf on
# the extracted wires, pads the early leaves and resizes the drivers of the latest, routes the
# change and repairs the timing it moved. If the round does not narrow the spread, the routed
# database stands.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib parasitics.tcl]
source [file join $flow_dir lib extract.tcl]
source [file join $flow_dir lib antennas.tcl]

read_kit
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_approved_cells
set_wire_estimates
set_wire_rc -clock -layers {Metal3 Metal4}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer

# Drive the clock port as the top does, so that the arrivals count as latency.tcl counts them
set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports smp_clk]

set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
# The next larger buffer for a late leaf driver
set bigger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# Spread to aim at, and a buf_4 pad on a leaf as routed on the first inset placement
set aim 0.24
set step 0.136

# The registers on each clock net with their earliest and latest arrival from the port
proc measure {} {
    report_worst_slack -max
    set start [get_property [sta::get_port_pin [get_ports smp_clk]] arrival_max_rise]
    set groups {}
    foreach pin [all_registers -clock smp_clk -clock_pins] {
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} { utl::error FLOW 80 "clock_eco: no arrival at [get_full_name $pin]" }
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [[$iterm getNet] getName] [list $iterm [expr {$time - $start}]]
    }
    set units {}
    dict for {net members} $groups {
        set times [lmap member $members { lindex $member 1 }]
        lappend units [list $net [lmap member $members { lindex $member 0 }] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $units
}

proc spread {units} {
    set earliest [tcl::mathfunc::min {*}[lmap unit $units { lindex $unit 2 }]]
    set latest [tcl::mathfunc::max {*}[lmap unit $units { lindex $unit 3 }]]
    return [list $earliest $latest [expr {$latest - $earliest}]]
}

# Put a buf_4 between a net and some of its registers, at their centre
proc pad {loads name} {
    set x 0
    set y 0
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $loads]
    set inst [odb::dbInst_create $::block $::pad_master $name]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    set net [[lindex $loads 0] getNet]
    set output [odb::dbNet_create $::block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
}

# Pad the groups that start before the floor, as far as each stays at or before the latest
# register, and give the latest groups' drivers the next larger buffer
proc balance {units floor latest report} {
    set changed 0
    foreach unit $units {
        lassign $unit net loads first last
        if {$first >= $floor} continue
        set count [expr {min(int(ceil(($floor - $first) / $::step)), int(floor(($latest - $last) / $::step)))}]
        puts $report [format "  pad %-50s %.3f %.3f %d" $net $first $last [expr {max($count, 0)}]]
        for {set i 0} {$i < $count} {incr i} {
            while {[$::block findInst "clkeco_$::pads"] ne "NULL"} { incr ::pads }
            pad $loads "clkeco_$::pads"
            set loads [list [[$::block findInst "clkeco_$::pads"] findITerm A]]
            incr ::pads
            incr changed
        }
    }
    foreach unit $units {
        lassign $unit net loads first last
        if {$last < $latest - 0.03} continue
        set driver [[$::block findNet $net] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $::bigger $master]} continue
        set larger [dict get $::bigger $master]
        puts $report [format "  resize %-47s %.3f %.3f %s" [$inst getName] $first $last $larger]
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr changed
    }
    return $changed
}

# Place the new and resized cells between the others, and route them in
proc place_and_route {placed} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst isFixed] || ![dict exists $placed $name]} continue
        if {[dict get $placed $name] eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    check_placement -verbose
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $::build_dir/reports/congestion_clock_eco.rpt
    filler_placement $::fillers
    global_connect
    detailed_route -output_drc $::build_dir/reports/clock_eco_drc.rpt -verbose 1 -droute_end_iter 10
    # The antennas that the new wires break, and a diode at each gate within the margin of the
    # limit (antennas.tcl)
    antenna_rounds $::fillers $::build_dir/reports/clock_eco_drc.rpt $::build_dir/reports/antenna_margin.rpt \
        {} {-droute_end_iter 10} {}
}

proc open_change {} {
    remove_fillers
    set placed [dict create]
    foreach inst [$::block getInsts] { dict set placed [$inst getName] [[$inst getMaster] getName] }
    global_route -start_incremental
    return $placed
}

proc save_round {name} {
    save_stage $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog -remove_cells $::fillers $::build_dir/$name.v
}

proc copy_stage {from} {
    foreach suffix {odb def v} {
        file copy -force $::build_dir/$from.$suffix $::build_dir/6_final.$suffix
        file mtime $::build_dir/6_final.$suffix [clock seconds]
    }
    puts "clock_eco: copied $from to 6_final"
}

set pads 0
set report [open $build_dir/reports/clock_eco.rpt w]
puts $report "# round earliest_ns latest_ns spread_ns changes; slow corner, extracted wires at sign-off's scale"
extract_and_read $build_dir/6_route.odb clock_eco_0
set units [measure]
lassign [spread $units] earliest latest before
puts $report [format "0 %.3f %.3f %.3f -" $earliest $latest $before]
puts [format "clock_eco: %d leaves, registers from %.3f to %.3f ns, spread %.3f ns" [llength $units] $earliest $latest $before]

# One round: a second one on the first placement moved too few leaves to pay for its route
set placed [open_change]
puts $report "# pad leaves starting before [format %.3f [expr {$latest - $aim}]] ns, resize the latest; first last count"
set changed [balance $units [expr {$latest - $aim}] $latest $report]
if {!$changed} {
    close $report
    puts "clock_eco: nothing to change"
    copy_stage 6_route
    exit
}
place_and_route $placed
save_round clock_eco_1
extract_and_read $build_dir/clock_eco_1.odb clock_eco_1
set units [measure]
lassign [spread $units] earliest latest after
puts $report [format "1 %.3f %.3f %.3f %d" $earliest $latest $after $changed]
close $report
puts [format "clock_eco: %d changes, registers from %.3f to %.3f ns, spread %.3f ns" $changed $earliest $latest $after]
if {$after > $before - 0.005} {
    puts "clock_eco: the round gained nothing; the routed database stands"
    copy_stage 6_route
    exit
}

# Repair the setup that the pads moved, up to the partition's margin, and hold, on the extracted wires, with the test controls
# free for hold as at routing
set setup [worst_slack -max]
unset_case_analysis [get_ports {test_mode scan_en}]
set hold [worst_slack -min]
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts [format "clock_eco: balanced setup %.3f ns, hold %.3f ns" $setup $hold]
if {$setup >= $setup_margin && $hold >= 0} {
    copy_stage clock_eco_1
    exit
}
set placed [open_change]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {test_mode scan_en}]
place_and_route $placed
save_round 6_final
