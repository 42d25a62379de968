# dbbc_bank clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] detour.tcl]

read_kit $blocks
read_db $build_dir/4_place.odb
read_constraints $sdc_func
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc centre {object} {
    set box [$object getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc arrival {iterm} {
    return [get_property [get_pins [string map {\\ {}} [$iterm getName]]] arrival_max_rise]
}

# Take the partitions' and the SRAMs' clock pins off smp_clk. The register tree is built alone,
# the partitions get their own trunk, and the SRAMs join the register tree afterwards.
set clock_port [$block findBTerm smp_clk]
set clock_net [$clock_port getNet]
set partition_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "dbbc_if"} {
        lappend partition_pins $iterm
    } elseif {[$master getName] eq $sram_name} {
        lappend sram_pins $iterm
    } else {
        continue
    }
    $iterm disconnect
}
puts "cts: [llength $partition_pins] partition and [llength $sram_pins] SRAM clock pins set aside"

# Sample-clock register arrivals at the slow corner, min mean max, of the sinks on some nets or all
proc register_arrivals {{pins {}}} {
    if {![llength $pins]} {
        foreach pin [all_registers -clock smp_clk -clock_pins] {
            if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
        }
    }
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value ne ""} { lappend values $value }
    }
    set values [lsort -real $values]
    return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] [llength $values]]
}

# Add a buffer at a point, driven from a net; returns its output net
set buffer_count 0
proc add_buffer {master net point prefix} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "${prefix}_$::buffer_count"]
    incr ::buffer_count
    $inst setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $::block "[$inst getName]_net"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# Run a buffered wire from one point to another, first across then up, a buffer every step
proc run_wire {net from to step master prefix} {
    lassign $from x y
    lassign $to x1 y1
    foreach axis {x y} {
        set target [expr {$axis eq "x" ? $x1 : $y1}]
        set here [expr {$axis eq "x" ? $x : $y}]
        set count [expr {int(abs($target - $here) / $step)}]
        set direction [expr {$target >= $here ? 1 : -1}]
        for {set i 1} {$i <= $count} {incr i} {
            set here [expr {$here + $direction * $step}]
            if {$axis eq "x"} { set x $here } else { set y $here }
            set net [add_buffer $master $net [list $x $y] $prefix]
        }
        if {$axis eq "x"} { set x $x1 } else { set y $y1 }
    }
    return [add_buffer $master $net [list $x $y] $prefix]
}

# Put a chain of buffers between a net's driver and some of its loads; returns the new net
proc pad_net {net loads count master point prefix} {
    set output $net
    for {set i 0} {$i < $count} {incr i} {
        set output [add_buffer $master $output [list [lindex $point 0] [expr {[lindex $point 1] + 4 * $i}]] $prefix]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

# Loads of a net
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Own trunk: from the clock pin east through the channel between u_if1 and u_if2 to a spine
# beside the partitions' clock pins. From the spine, branches of equal length run north and
# south to the channels between u_if0 and u_if1 and between u_if2 and u_if3, and from there to
# the two partitions beside each. The top's registers hang on two taps, one at the root for the
# west strip and one at the spine for the rest, and the tree builder makes their leaves.
set trunk_step 350.0
set trunk_master sg13g2_buf_16
set root_point [centre $clock_port]
set pins_by_index {}
foreach iterm $partition_pins {
    regexp {u_if(\d+)} [[$iterm getInst] getName] -> index
    dict set pins_by_index $index $iterm
}
set partition_box [[[dict get $pins_by_index 0] getInst] getBBox]
set column_middle [microns [expr {([$partition_box xMin] + [$partition_box xMax]) / 2}]]
lassign [centre [dict get $pins_by_index 0]] pin_x
set spine_x [expr {$pin_x + 12.0}]
set trunk_y [lindex $root_point 1]

set west_tap [add_buffer sg13g2_buf_8 $clock_net [list 15.0 $trunk_y] register_tap]
set trunk_start [list [expr {[lindex $root_point 0] + 6.0}] $trunk_y]
set trunk [add_buffer $trunk_master $clock_net $trunk_start clock_trunk]
set spine [run_wire $trunk $trunk_start [list $spine_x $trunk_y] $trunk_step $trunk_master clock_trunk]
set east_tap [add_buffer sg13g2_buf_16 $spine [list [expr {$spine_x + 8.0}] $trunk_y] register_tap]
set west_sinks {}
set east_sinks {}
foreach iterm [loads_of $clock_net] {
    set inst [$iterm getInst]
    if {[string match clock_trunk* [$inst getName]] || [string match register_tap* [$inst getName]]} continue
    $iterm disconnect
    if {[lindex [centre $iterm] 0] < $column_middle} {
        $iterm connect $west_tap
        lappend west_sinks $iterm
    } else {
        $iterm connect $east_tap
        lappend east_sinks $iterm
    }
}
puts "cts: [llength $west_sinks] sinks on the west tap, [llength $east_sinks] on the spine tap"

set partition_nets {}
set branch_loads {}
foreach {upper lower} {0 1 2 3} {
    set upper_y [lindex [centre [dict get $pins_by_index $upper]] 1]
    set lower_y [lindex [centre [dict get $pins_by_index $lower]] 1]
    set middle_y [expr {($upper_y + $lower_y) / 2}]
    set branch [run_wire $spine [list $spine_x $trunk_y] [list $spine_x $middle_y] $trunk_step $trunk_master partition_trunk]
    foreach index [list $upper $lower] {
        set iterm [dict get $pins_by_index $index]
        set leaf [run_wire $branch [list $spine_x $middle_y] [list $spine_x [lindex [centre $iterm] 1]] $trunk_step $trunk_master partition_trunk]
        $iterm connect $leaf
        dict set partition_nets $index $leaf
    }
}
foreach iterm [loads_of $spine] {
    if {[string match partition_trunk* [[$iterm getInst] getName]]} { lappend branch_loads $iterm }
}

# The west strip's registers lie in a line along the die's whole height. The tree builder made
# nets of 700 to 1,100 um for them (266 ps of slew at the typical corner on the routed top) and
# spread their arrivals by 0.6 ns. They get a binary tree in one dimension instead: a buffer at
# the middle of the span drives one at the middle of each half, down to spans of at most
# leaf_span, so that every register is the same number of buffers and about the same wire from
# the tap.
# Liberty gives every cell a fanout limit of 8, the clock tree too
set clock_fanout_limit 8
proc line_node {parent sinks y0 y1 x leaf_span master prefix} {
    set middle [expr {($y0 + $y1) / 2.0}]
    set output [add_buffer $master $parent [list $x $middle] $prefix]
    if {$y1 - $y0 <= $leaf_span && [llength $sinks] <= $::clock_fanout_limit} {
        foreach sink $sinks { [lindex $sink 0] connect $output }
        return 1
    }
    set lower {}
    set upper {}
    if {$y1 - $y0 <= $leaf_span} {
        # A span short enough for a leaf with more sinks than the cells' fanout limit: split it at
        # the median register, so that a cluster still ends on leaves of eight at most (R8's split
        # by span alone left leaves of 20)
        set sorted [lsort -real -index 1 $sinks]
        set half [expr {[llength $sorted] / 2}]
        set lower [lrange $sorted 0 $half-1]
        set upper [lrange $sorted $half end]
        set middle [expr {([lindex $lower end 1] + [lindex $upper 0 1]) / 2.0}]
    } else {
        foreach sink $sinks {
            if {[lindex $sink 1] < $middle} { lappend lower $sink } else { lappend upper $sink }
        }
    }
    set count 1
    if {[llength $lower]} { incr count [line_node $output $lower $y0 $middle $x $leaf_span $master $prefix] }
    if {[llength $upper]} { incr count [line_node $output $upper $middle $y1 $x $leaf_span $master $prefix] }
    return $count
}
set line_sinks {}
foreach iterm $west_sinks {
    $iterm disconnect
    lappend line_sinks [list $iterm [lindex [centre $iterm] 1]]
}
set line_ys [lmap sink $line_sinks {lindex $sink 1}]
set line_x [expr {[tcl::mathop::+ {*}[lmap iterm $west_sinks {lindex [centre $iterm] 0}]] / [llength $west_sinks]}]
set line_buffers [line_node $west_tap $line_sinks [expr {[tcl::mathfunc::min {*}$line_ys] - 1.0}] \
    [expr {[tcl::mathfunc::max {*}$line_ys] + 1.0}] $line_x 150.0 sg13g2_buf_8 west_tree]
puts "cts: [llength $west_sinks] west strip registers on a line tree of $line_buffers buffers"

# Build the leaves on the spine tap, under every clock gate, and the link clock's tree, within
# the cells' fanout limit of 8
set clock_nets [list [$east_tap getName] lnk_clk]
# Name the gated nets plainly, since the builder finds no escaped name
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set net [[$inst findITerm GCLK] getNet]
    $net rename "gated_clock_$gate_count"
    lappend clock_nets [$net getName]
    incr gate_count
}
clock_tree_synthesis -clk_nets $clock_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 150
set_propagated_clock [all_clocks]
# The builder left nets of 640 to 820 um across the SRAM field, whose pins read up to 266 ps of
# slew at the typical corner on the routed top against sign-off's 150 ps. Buffer every clock
# wire longer than the trunk's step; the library's own slew limit let the repair leave them. The repair may also
# buffer the spine, which fans out 350 um north and south, so the taps and the partition
# branches are found below by their own buffers, not by the net that they hang on.
set clock_wire_limit 360
proc repair_leaf_nets {} {
    repair_clock_nets -max_wire_length $::clock_wire_limit
}
repair_leaf_nets
estimate_parasitics -placement

# The partitions' own insertion delay from their clock pin, measured on the routed partition
# with extracted wires and the late derate (flow/dbbc_if/latency.tcl)
proc read_latency {path} {
    set handle [open $path]
    set latency {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(min|mean|max) ([0-9.]+)$} $line -> kind value]} { dict set latency $kind $value }
    }
    close $handle
    foreach kind {min mean max} {
        if {![dict exists $latency $kind]} { utl::error FLOW 61 "cts: no $kind insertion in $path" }
    }
    return $latency
}
set partition_latency [read_latency $partition_dir/clock_latency.txt]
set latency_min [dict get $partition_latency min]
set latency_max [dict get $partition_latency max]
set latency_middle [dict get $partition_latency mean]
puts [format "cts: partition insertion %.3f to %.3f ns, mean %.3f, measured on the routed partition" $latency_min $latency_max $latency_middle]

# Register clock pins below a net, through buffers
proc sinks_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[[$inst getMaster] findMTerm GCLK] eq "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins [$iterm getName]]
            }
        }
    }
    return $pins
}

# Group the register clock pins by the branch that they hang on: each clock gate's own, and the
# ungated ones on each side of the partition column's middle. The tree builder does not balance
# gated branches against the rest: their registers came 1.1 ns early.
set groups {}
set gated {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set pins [sinks_below [[$inst findITerm GCLK] getNet]]
    if {![llength $pins]} continue
    dict set groups [$inst getName] [list [list [$inst findITerm CLK]] $pins]
    foreach pin $pins { dict set gated [get_full_name $pin] 1 }
}
set west_pins {}
set east_pins {}
foreach pin [all_registers -clock smp_clk -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[dict exists $gated [get_full_name $pin]]} continue
    set x [lindex [centre [sta::sta_to_db_pin $pin]] 0]
    if {$x < $column_middle} { lappend west_pins $pin } else { lappend east_pins $pin }
}
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] findITerm A] }
    }
    utl::error FLOW 62 "cts: no driver on [$net getName]"
}
set west_root [driver_input $west_tap]
set east_root [driver_input $east_tap]
dict set groups west [list [list $west_root] $west_pins]
dict set groups east [list [list $east_root] $east_pins]

# Balance: pad the early branches at their roots until the mean arrivals of every group of
# registers and of the partitions' flops meet the latest of them. A pad's delay depends on what
# it drives (0.1 ns into a tap or gate, 0.35 ns into the trunk's large buffers), so each group
# learns its own step, and a pad that would overshoot by more than half a step is left out.
# Padding the spine tap moves the gates under it too.
set target ""
set steps {}
set learned {}
set last_means {}
set last_counts {}
for {set round 0} {$round < 6} {incr round} {
    set means {}
    dict for {name group} $groups {
        lassign [register_arrivals [lindex $group 1]] low mean high count
        dict set means $name $mean
    }
    set pin_arrivals [lmap index {0 1 2 3} {arrival [dict get $pins_by_index $index]}]
    dict set means partition [expr {[tcl::mathop::+ {*}$pin_arrivals] / 4 + $latency_middle}]
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    puts [format "cts: round %d, target %.3f ns, %s" $round $target [join [lmap {name mean} $means {format "%s %.3f" [lindex [split $name .] end] $mean}] ", "]]
    dict for {name count} $last_counts {
        set gain [expr {([dict get $means $name] - [dict get $last_means $name]) / $count}]
        if {$gain > 0.03} {
            dict set steps $name $gain
            dict set learned $name 1
        }
    }
    set last_means $means
    set last_counts {}
    foreach name [concat east [dict keys $means]] {
        set mean [dict get $means $name]
        if {$name eq "east" && [dict size $last_counts]} continue
        if {![dict exists $steps $name]} { dict set steps $name [expr {$name eq "partition" ? 0.35 : 0.12}] }
        # A branch without a learned step takes 85% of its estimate first, since a pad can't
        # be taken back: at a guessed step the west branch overshot by 0.17 to 0.18 ns
        set share [expr {[dict exists $learned $name] ? 1.0 : 0.85}]
        set count [expr {int($share * ($target - $mean) / [dict get $steps $name] + 0.5)}]
        if {$count < 1} continue
        dict set last_counts $name $count
        set loads [expr {$name eq "partition" ? $branch_loads : [lindex [dict get $groups $name] 0]}]
        # Pad each net that the loads hang on: a repair buffer may stand before one branch
        set by_net {}
        foreach iterm $loads { dict lappend by_net [[$iterm getNet] getId] $iterm }
        dict for {id net_loads} $by_net {
            set point [centre [lindex $net_loads 0]]
            pad_net [[lindex $net_loads 0] getNet] $net_loads $count sg13g2_buf_4 [list [expr {[lindex $point 0] - 10.0}] [lindex $point 1]] clock_delay
        }
        if {$name eq "east"} break
    }
    if {![dict size $last_counts]} break
    estimate_parasitics -placement
}
set east_mean [dict get $means east]

# SRAMs: hang each clock pin on the register tree net near it, within 250 um, with room under
# the fanout limit and an arrival closest to the early side of the window
proc hang_srams {pins target} {
    set candidates {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$driver eq "" || $loads >= 8} continue
        set name [[$driver getInst] getName]
        if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
        if {[string match partition_trunk* $name] || [string match clock_* $name] || [string match register_tap* $name]} continue
        lappend candidates [list $net $driver [centre $driver] $loads]
    }
    set hung {}
    foreach pin $pins {
        lassign [centre $pin] x y
        set best ""
        set best_error Inf
        foreach candidate $candidates {
            lassign $candidate net driver point loads
            if {[dict exists $hung [$net getId]] && $loads + [dict get $hung [$net getId]] >= 8} continue
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance > 250.0} continue
            set error [expr {abs([arrival $driver] + 0.0003 * $distance - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq ""} { utl::error FLOW 60 "cts: no clock net near [[$pin getInst] getName]" }
        $pin connect $best
        dict incr hung [$best getId]
    }
}
set sram_early 0.15
hang_srams $sram_pins [expr {$east_mean - $sram_early}]
estimate_parasitics -placement
repair_leaf_nets
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the arrivals that set the skew across both levels
lassign [register_arrivals] register_min register_mean register_max register_count
set pin_arrivals [lsort -real [lmap index {0 1 2 3} {arrival [dict get $pins_by_index $index]}]]
set sram_arrivals [lsort -real [lmap pin $sram_pins {arrival $pin}]]
set low [expr {min($register_min, [lindex $sram_arrivals 0], [lindex $pin_arrivals 0] + $latency_min)}]
set high [expr {max($register_max, [lindex $sram_arrivals end], [lindex $pin_arrivals end] + $latency_max)}]
set handle [open $build_dir/reports/cts_arrivals.rpt w]
foreach line [list \
    [format "registers %.3f to %.3f ns, mean %.3f" $register_min $register_max $register_mean] \
    [format "SRAM clock pins %.3f to %.3f ns" [lindex $sram_arrivals 0] [lindex $sram_arrivals end]] \
    [format "partition clock pins %.3f to %.3f ns, flops %.3f to %.3f ns" [lindex $pin_arrivals 0] [lindex $pin_arrivals end] \
        [expr {[lindex $pin_arrivals 0] + $latency_min}] [expr {[lindex $pin_arrivals end] + $latency_max}]] \
    [format "insertion at most %.3f ns, skew %.3f ns, slow corner, placement parasitics" $high [expr {$high - $low}]]] {
    puts "cts: $line"
    puts $handle $line
}
close $handle

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup in the functional mode, then hold at both corners with the test controls free,
# so that shift paths get their hold repair too. Scan paths shift at 40 ns, so their setup at
# the sample period is no target.
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_en}]
if {[catch {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20} message]} {
    puts "cts: hold repair stopped: $message"
}
setup_detours cts_detour
lassign [detour_wires any_net 350.0 sg13g2_buf_4 0] connections buffers
puts "detour: $connections connections whose paths both crossed a partition, $buffers buffers"
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_connect

estimate_parasitics -placement
report_timing_summary $build_dir/reports/cts.rpt "clock tree"
report_worst_slack -min
report_clock_skew

save_stage $build_dir/5_cts.odb
