# dbbc_bank clock balance on the routed database
#
# The balance stage and the routing stage measure the clock branches on global-route parasitics.
# Global route reads every clock net longer than detailed route does: over the 1,585 clock nets
# of R9 it gave 270 mm against 196 mm, about 6.4 um more per pin and 5% more per length, because
# it joins the pins' routing cells rather than the pins, and its layer table gives Metal2 and
# Metal3 three to five times the resistance of the technology LEF. Each level of the tree reads
# 5 to 15 ps late, so a branch reads late by its depth: the field's registers 0.30 ns, the
# partitions' pins 0.08 ns. This stage measures every sink on the extracted wires at the slow
# corner instead, moves the latest leaves and pads the early sinks, routes the change and measures
# again, while that gains.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib parasitics.tcl]
source [file join $flow_dir lib extract.tcl]
source [file join [file dirname [info script]] rebalance.tcl]
source [file join $flow_dir lib antennas.tcl]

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

# The partition's insertion from its pin, as measured on its routed layout (latency.tcl)
set handle [open $partition_dir/clock_latency.txt]
set text [read $handle]
close $handle
foreach key {min max} {
    if {![regexp -line "^$key\\s+(\\S+)" $text -> value]} { utl::error FLOW 80 "clock_eco: no $key insertion in $partition_dir/clock_latency.txt" }
    set partition_$key $value
}

# Spread to aim at across both levels, below the 0.60 ns aim by what sign-off's own extraction
# and the partition's flat wires can move it
set aim 0.56
# A buf_4 pad, as the balance stage measured it
set step $::rebalance::step
set rounds 3

proc arrival_of {iterm} {
    set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
    if {![llength $pin]} { utl::error FLOW 81 "clock_eco: no timing pin for [$iterm getName]" }
    set value [get_property $pin arrival_max_rise]
    if {$value eq ""} { utl::error FLOW 82 "clock_eco: no arrival at [$iterm getName]" }
    return $value
}

# Every sink group of the sample clock with its earliest and latest arrival: the registers on
# each clock net, each SRAM clock pin, and each partition's pin with the partition's own insertion
proc measure {} {
    set registers {}
    foreach pin [all_registers -clock smp_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend registers [[$iterm getNet] getName] $iterm
    }
    set units {}
    dict for {net iterms} $registers {
        set times [lmap iterm $iterms { arrival_of $iterm }]
        lappend units [list $net $iterms [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::sram_name} {
            set iterm [$inst findITerm A_CLK]
            set time [arrival_of $iterm]
            lappend units [list [$iterm getName] [list $iterm] $time $time]
        } elseif {$master eq "dbbc_if"} {
            set iterm [$inst findITerm smp_clk]
            set time [arrival_of $iterm]
            lappend units [list [$iterm getName] [list $iterm] [expr {$time + $::partition_min}] [expr {$time + $::partition_max}]]
        }
    }
    set sinks [tcl::mathop::+ {*}[lmap unit $units { llength [lindex $unit 1] }]]
    puts "clock_eco: [llength $units] sink groups, $sinks sinks"
    return $units
}

proc spread {units} {
    set earliest [tcl::mathfunc::min {*}[lmap unit $units { lindex $unit 2 }]]
    set latest [tcl::mathfunc::max {*}[lmap unit $units { lindex $unit 3 }]]
    return [list $earliest $latest [expr {$latest - $earliest}]]
}

# Pad each group that starts before the floor, as far as its latest sink stays at or before the
# latest sink of all
proc pad_early {units floor latest report} {
    set added 0
    foreach unit $units {
        lassign $unit name loads first last
        if {$first >= $floor} continue
        set count [expr {int(ceil(($floor - $first) / $::step))}]
        set count [expr {min($count, int(floor(($latest - $last) / $::step)))}]
        puts $report [format "  %-70s %.3f %.3f %d" $name $first $last [expr {max($count, 0)}]]
        if {$count < 1} continue
        rebalance::pad $loads $count sg13g2_buf_4 clock_eco
        incr added $count
    }
    return $added
}

# Give each slow buffer on the path from a late group up to its register tap the next larger
# size: one whose output slew passes 0.15 ns at the slow corner. In the first trial on the inset
# floorplan a buf_8 on 245 fF above one leaf gave 0.20 ns of slew, and the buffer after it took
# 0.26 ns into 14 fF.
proc resize_late {units latest report} {
    set bigger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set resized {}
    foreach unit $units {
        lassign $unit name loads first last
        if {$last < $latest - 0.05} continue
        set net [[lindex $loads 0] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] || [string match register_tap_* [$inst getName]]} break
            set slew [get_property [get_pins [string map {\\ {}} [$inst getName]]/X] slew_max_rise]
            if {$slew ne "" && $slew > 0.15 && [dict exists $bigger $master] && ![dict exists $resized [$inst getName]]} {
                set larger [dict get $bigger $master]
                puts $report [format "  resize %-60s %.3f ns slew, %s" [$inst getName] $slew $larger]
                $inst swapMaster [[ord::get_db] findMaster $larger]
                dict set resized [$inst getName] 1
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    return [dict size $resized]
}

# Save a round's database with its netlist and DEF
proc save_round {name} {
    save_stage $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog -remove_cells $::fillers $::build_dir/$name.v
}

set report [open $build_dir/reports/clock_eco.rpt w]
puts $report "# round earliest_ns latest_ns spread_ns pads; slow corner, extracted wires at sign-off's scale"
extract_and_read $build_dir/6_final.odb clock_eco_0
set units [measure]
lassign [spread $units] earliest latest best
puts $report [format "0 %.3f %.3f %.3f -" $earliest $latest $best]
puts [format "clock_eco: routed sinks from %.3f to %.3f ns, spread %.3f ns" $earliest $latest $best]
set best_name 6_final

set latency_mean [read_latency_mean $partition_dir/clock_latency.txt]
for {set round 1} {$round <= $rounds} {incr round} {
    set floor [expr {$latest - $aim}]

    # First hang the latest leaves on earlier nets nearby and balance the branches' means at
    # their roots, as the balance stage does on global route, then pad the early register
    # groups, SRAMs and partitions one by one
    remove_fillers
    set placed [dict create]
    foreach inst [$block getInsts] { dict set placed [$inst getName] [[$inst getMaster] getName] }
    global_route -start_incremental
    set pads 0
    if {$round == 1} {
        set pads [rehang_late_leaves 0.2 250.0 $build_dir/reports/clock_eco_rehang.rpt]
        incr pads [rebalance_clock_branches $latency_mean $build_dir/reports/clock_eco_branches.rpt]
    }
    if {!$pads && $earliest < $floor} {
        puts $report "# round $round: slow buffers above the latest groups, and groups starting before [format %.3f $floor] ns, first last pads"
        set pads [resize_late $units $latest $report]
        incr pads [pad_early $units $floor $latest $report]
    }
    if {!$pads} {
        puts [format "clock_eco: nothing to pad, spread %.3f ns" [expr {$latest - $earliest}]]
        # Name the report: without one, this OpenROAD wrote its congestion report under a name of
        # stray bytes in the working folder
        global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_clock_eco.rpt
        filler_placement $fillers
        global_connect
        break
    }

    # Place the pads and resized buffers between the other cells, and route them in
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst isFixed] || ![dict exists $placed $name]} continue
        if {[dict get $placed $name] eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    check_placement -verbose
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    # A pad puts the sinks behind it on a new net: a diode for each block pin that left its own
    # behind (diodes.tcl), on the free sites that the placement left
    edge_diodes
    check_placement -verbose
    global_connect
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_clock_eco.rpt
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $build_dir/reports/clock_eco_drc.rpt -verbose 1 -droute_end_iter 10
    antenna_rounds $fillers $build_dir/reports/clock_eco_drc.rpt $build_dir/reports/antenna_margin_clock.rpt \
        {-allow_congestion} {-droute_end_iter 10} {-allow_congestion}
    save_round clock_eco_$round

    # Measure again on the new wires, and keep the round only if it gained
    extract_and_read $build_dir/clock_eco_$round.odb clock_eco_$round
    set units [measure]
    lassign [spread $units] earliest latest spread
    puts $report [format "%d %.3f %.3f %.3f %d" $round $earliest $latest $spread $pads]
    puts [format "clock_eco: round %d, %d pads, sinks from %.3f to %.3f ns, spread %.3f ns" $round $pads $earliest $latest $spread]
    if {$spread < $best - 0.005} {
        set best $spread
        set best_name clock_eco_$round
    } elseif {$round > 1} {
        puts "clock_eco: round $round gained nothing; the best round stands"
        break
    }
}
close $report

# The best round is the stage's result
foreach suffix {odb def v} {
    file copy -force $build_dir/$best_name.$suffix $build_dir/6_clock.$suffix
    file mtime $build_dir/6_clock.$suffix [clock seconds]
}
puts [format "clock_eco: %s is the clock-balanced database, spread %.3f ns" $best_name $best]
