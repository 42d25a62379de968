# Scan chain stitching by location

namespace eval scan {
    variable dbu 1000.0
    variable clock_of_net {}
}

# Centre in um
proc scan::centre {object} {
    variable dbu
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Follow a clock net back through buffers, inverters and clock gates to its port
proc scan::clock_port {net} {
    variable clock_of_net
    if {$net eq "NULL"} { return "" }
    set id [$net getId]
    if {[dict exists $clock_of_net $id]} { return [dict get $clock_of_net $id] }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm GCLK] ne "NULL"} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } else {
                set inputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { lappend inputs $pin }
                }
                if {[llength $inputs] == 1} {
                    set port [clock_port [[lindex $inputs 0] getNet]]
                } else {
                    set port "unknown:[$inst getName]"
                }
            }
        }
    }
    dict set clock_of_net $id $port
    return $port
}

# Path length
proc scan::path_length {start points end} {
    set length 0.0
    set last $start
    foreach point $points {
        set length [expr {$length + abs([lindex $point 1] - [lindex $last 0]) + abs([lindex $point 2] - [lindex $last 1])}]
        set last [lrange $point 1 2]
    }
    return [expr {$length + [distance $last $end]}]
}

# Order items {name x y weight} in lanes across the progress axis, each lane swept the other way
# from the one before; try a range of lane counts and both first sweeps, keep the shortest
proc scan::serpentine {items start end axis} {
    set count [llength $items]
    if {$count < 2} { return [list $items [path_length $start $items $end]] }
    set along [expr {$axis eq "x" ? 1 : 2}]
    set across [expr {$axis eq "x" ? 2 : 1}]
    set direction [expr {[lindex $end $along-1] >= [lindex $start $along-1] ? "-increasing" : "-decreasing"}]
    set sorted [lsort -real $direction -index $along $items]
    set best {}
    set best_length Inf
    set lanes 1
    while {$lanes <= $count} {
        foreach first {-increasing -decreasing} {
            set order {}
            set sweep $first
            for {set lane 0} {$lane < $lanes} {incr lane} {
                set from [expr {$lane * $count / $lanes}]
                set to [expr {($lane + 1) * $count / $lanes - 1}]
                lappend order {*}[lsort -real $sweep -index $across [lrange $sorted $from $to]]
                set sweep [expr {$sweep eq "-increasing" ? "-decreasing" : "-increasing"}]
            }
            set length [path_length $start $order $end]
            if {$length < $best_length} {
                set best $order
                set best_length $length
            }
        }
        set lanes [expr {max($lanes + 1, int($lanes * 1.25))}]
    }
    return [list $best $best_length]
}

# Order a slice from start to end: one sweep along the axis, or out along one half and back along the other
proc scan::order_slice {items start end axis mode} {
    if {$mode eq "through"} { return [serpentine $items $start $end $axis] }
    set along [expr {$axis eq "x" ? 1 : 2}]
    set across [expr {$axis eq "x" ? 2 : 1}]
    set sum 0.0
    foreach item $items { set sum [expr {$sum + [lindex $item $along]}] }
    set far [expr {[llength $items] ? 2 * $sum / [llength $items] - [lindex $start $along-1] : 0}]
    set sorted [lsort -real -index $across $items]
    set half [expr {[llength $sorted] / 2}]
    set best {}
    set best_length Inf
    foreach {out back} [list [lrange $sorted 0 $half-1] [lrange $sorted $half end] [lrange $sorted $half end] [lrange $sorted 0 $half-1]] {
        set turn [expr {$axis eq "x" ? [list $far [lindex $start 1]] : [list [lindex $start 0] $far]}]
        set outward [lindex [serpentine $out $start $turn $axis] 0]
        set back_start [expr {[llength $outward] ? [lrange [lindex $outward end] 1 2] : $start}]
        set homeward [lindex [serpentine $back $back_start $end $axis] 0]
        set order [concat $outward $homeward]
        set length [path_length $start $order $end]
        if {$length < $best_length} {
            set best $order
            set best_length $length
        }
    }
    return [list $best $best_length]
}

# Split items into slices of the given weights across one axis, the slices in the order of the
# chains' own positions on that axis, and order each slice; returns {orders length}
proc scan::plan {items chains quotas ends slice_axis mode} {
    set index [expr {$slice_axis eq "x" ? 1 : 2}]
    set axis [expr {$slice_axis eq "x" ? "y" : "x"}]
    set positions {}
    foreach chain $chains {
        lassign [dict get $ends $chain] start end
        lappend positions [list $chain [expr {([lindex $start $index-1] + [lindex $end $index-1]) / 2.0}]]
    }
    set sorted [lsort -real -index $index $items]
    set orders {}
    set total 0.0
    set next 0
    foreach position [lsort -real -index 1 $positions] {
        set chain [lindex $position 0]
        set quota [dict get $quotas $chain]
        set slice {}
        set weight 0
        set last [expr {$chain eq [lindex [lsort -real -index 1 $positions] end 0]}]
        while {($weight < $quota || $last) && $next < [llength $sorted]} {
            set item [lindex $sorted $next]
            lappend slice $item
            incr weight [lindex $item 3]
            incr next
        }
        lassign [dict get $ends $chain] start end
        lassign [order_slice $slice $start $end $axis $mode] order length
        dict set orders $chain $order
        set total [expr {$total + $length}]
    }
    return [list $orders $total]
}

# Nearest single flop
proc scan::nearest {items point} {
    set best -1
    set best_distance Inf
    set i 0
    foreach item $items {
        if {[lindex $item 3] == 1} {
            set d [distance [lrange $item 1 2] $point]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        incr i
    }
    return $best
}

# Move the flop nearest the start to the front and the one nearest the end to the back, then
# keep synchroniser pairs off both ends
proc scan::settle {order start end} {
    if {[llength $order] < 4} { return $order }
    if {$start ne ""} {
        set i [nearest $order $start]
        if {$i >= 0} { set order [concat [list [lindex $order $i]] [lreplace $order $i $i]] }
    }
    set i [nearest [lrange $order 1 end] $end]
    if {$i >= 0} {
        incr i
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
    foreach position {0 end} neighbour {1 end-1} {
        if {[lindex $order $position 3] == 2} {
            set pair [lindex $order $position]
            set order [lreplace $order $position $position [lindex $order $neighbour]]
            set order [lreplace $order $neighbour $neighbour $pair]
        }
    }
    return $order
}

# Net of an output pin
proc scan::output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Disconnect an input pin, and remove a tie cell that then drives nothing
proc scan::release {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $iterm disconnect
    set loads 0
    set ties {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { lappend ties [$other getInst] }
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && [llength $ties]} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
        variable ties_removed
        incr ties_removed [llength $ties]
    }
}

# Add a cell at a point, left for the detailed placer to legalise
proc scan::add_cell {master_name name point} {
    variable dbu
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLOW 40 "scan: no cell $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitch the chains by location and write them to chain_file, one line per element. A hardened
# block's chains are read from -block_chain_file, so that the level's chains come out equal.
proc stitch_scan_chains {chain_file args} {
    set options [dict merge {
        -chains 8
        -block_chain_file ""
        -first_stages {*.first_stage* *.stages?0?_reg}
        -lockup_cell sg13g2_dllrq_1
        -tie_cell sg13g2_tiehi
        -port_buffer sg13g2_buf_1
    } $args]
    set chains [dict get $options -chains]
    set block [ord::get_db_block]
    set scan::dbu [expr {double([$block getDbUnitsPerMicron])}]
    set scan::clock_of_net {}
    set scan::ties_removed 0
    set started [clock milliseconds]

    # Find the scan ports
    for {set k 0} {$k < $chains} {incr k} {
        foreach side {in out} {
            set bterm [$block findBTerm "scan_${side}\[$k\]"]
            if {$bterm eq "NULL"} { utl::error FLOW 41 "scan: no port scan_${side}\[$k\]" }
            dict set ports $side $k $bterm
        }
    }

    # Find scan flops, blocks and clocks
    set flops {}
    set blocks {}
    set clocks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
            set clock [scan::clock_port [[$inst findITerm CLK] getNet]]
            dict set flops [$inst getName] [list $inst $clock]
            dict incr clocks $clock
        } elseif {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
            lappend blocks [list [$inst getName] $inst]
        } elseif {[$master getType] eq "CORE" && [$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
            utl::warn FLOW 42 "scan: [$inst getName] ([$master getName]) is a register without scan"
        }
    }
    set blocks [lsort -dictionary -index 0 $blocks]
    foreach clock [dict keys $clocks] {
        if {$clock eq "" || [string match unknown:* $clock]} {
            utl::error FLOW 43 "scan: [dict get $clocks $clock] flops have no clock port ($clock)"
        }
    }

    # Pick the main clock
    if {[llength $blocks]} {
        set main_clock [scan::clock_port [[[lindex $blocks 0 1] findITerm smp_clk] getNet]]
    } else {
        set main_clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $clocks] 0]
    }
    puts "scan: [dict size $flops] scan flops, [llength $blocks] blocks, clocks $clocks, main $main_clock"

    # Pair each synchroniser's first stage with the stage it feeds, so that the two stay adjacent
    set second_of {}
    dict for {name entry} $flops {
        set matched 0
        foreach pattern [dict get $options -first_stages] {
            if {[string match $pattern [string map {\\ {}} $name]]} { set matched 1 }
        }
        if {!$matched} continue
        set net [[[lindex $entry 0] findITerm Q] getNet]
        set second ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [[$iterm getInst] getName]]} {
                set second [[$iterm getInst] getName]
            }
        }
        if {$second eq ""} { utl::error FLOW 44 "scan: synchroniser stage $name feeds no flop" }
        dict set second_of $name $second
    }
    set seconds [dict values $second_of]

    # Group items by clock
    set items {}
    dict for {name entry} $flops {
        if {$name in $seconds} continue
        lassign [scan::centre [lindex $entry 0]] x y
        dict lappend items [lindex $entry 1] [list $name $x $y [expr {[dict exists $second_of $name] ? 2 : 1}]]
    }
    puts "scan: [dict size $second_of] synchroniser first stages kept beside their second stages"

    # Locate the scan pins
    set pin_point {}
    for {set k 0} {$k < $chains} {incr k} {
        dict set pin_point in $k [scan::centre [dict get $ports in $k]]
        dict set pin_point out $k [scan::centre [dict get $ports out $k]]
    }

    # At a level with blocks, take the main-clock flop nearest each scan input as its chain's first
    set main_items [dict get $items $main_clock]
    set heads {}
    if {[llength $blocks]} {
        for {set k 0} {$k < $chains} {incr k} {
            set i [scan::nearest $main_items [dict get $pin_point in $k]]
            dict set heads $k [lindex $main_items $i]
            set main_items [lreplace $main_items $i $i]
        }
    }

    # Read block chain lengths
    set block_lengths {}
    for {set k 0} {$k < $chains} {incr k} { dict set block_lengths $k 0 }
    if {[llength $blocks]} {
        set path [dict get $options -block_chain_file]
        if {$path eq "" || ![file exists $path]} {
            utl::warn FLOW 45 "scan: no block chain file, blocks taken as equal in length"
        } else {
            set handle [open $path]
            foreach line [split [read $handle] \n] {
                if {[lindex $line 1] eq "flop"} { dict incr block_lengths [lindex $line 0] }
            }
            close $handle
        }
    }

    # Other clocks go, each on one chain, after a lockup latch at the end of that chain's main part,
    # so that no chain changes clock more than once
    set others {}
    dict for {clock list} $items {
        if {$clock ne $main_clock} { dict set others $clock $list }
    }

    # Count fixed lengths
    set remaining 0
    foreach item $main_items { incr remaining [lindex $item 3] }
    set fixed {}
    for {set k 0} {$k < $chains} {incr k} {
        dict set fixed $k [expr {[llength $blocks] * [dict get $block_lengths $k] + ([dict exists $heads $k] ? 1 : 0)}]
    }

    # Find main part starts
    set starts {}
    for {set k 0} {$k < $chains} {incr k} {
        if {[llength $blocks]} {
            dict set starts $k [scan::centre [[lindex $blocks end 1] findITerm "scan_out\[$k\]"]]
        } else {
            dict set starts $k [dict get $pin_point in $k]
        }
    }

    # Try slices across x and across y, each swept through or out and back; keep the shortest
    set best {}
    set best_length Inf
    foreach slice_axis {x y} {
        foreach mode {through back} {
            # Give each other clock to the chain at the end of the slice order nearest its flops
            set carriers {}
            set extra {}
            set ends {}
            for {set k 0} {$k < $chains} {incr k} {
                dict set ends $k [list [dict get $starts $k] [dict get $pin_point out $k]]
                dict set extra $k 0
            }
            set index [expr {$slice_axis eq "x" ? 1 : 2}]
            set by_position [lsort -real -index 1 [lmap k [dict keys $ends] {
                list $k [expr {([lindex [dict get $ends $k] 0 $index-1] + [lindex [dict get $ends $k] 1 $index-1]) / 2.0}]
            }]]
            set low 0
            set high [expr {$chains - 1}]
            dict for {clock list} $others {
                set sum 0.0
                foreach item $list { set sum [expr {$sum + [lindex $item $index]}] }
                set centre [expr {$sum / [llength $list]}]
                set xs [lmap item $list {lindex $item 1}]
                set ys [lmap item $list {lindex $item 2}]
                set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
                set low_position [lindex $by_position $low 1]
                set high_position [lindex $by_position $high 1]
                if {abs($centre - $high_position) <= abs($centre - $low_position) && $high >= $low} {
                    set k [lindex $by_position $high 0]
                    incr high -1
                } else {
                    set k [lindex $by_position $low 0]
                    incr low
                }
                dict set carriers $clock $k
                set weight 0
                foreach item $list { incr weight [lindex $item 3] }
                dict incr extra $k $weight
                dict set ends $k [list [dict get $starts $k] $middle]
            }
            set total $remaining
            dict for {k value} $fixed { incr total [expr {$value + [dict get $extra $k]}] }
            set quotas {}
            set target [expr {double($total) / $chains}]
            for {set k 0} {$k < $chains} {incr k} {
                set share [expr {int(round($target * ($k + 1))) - int(round($target * $k))}]
                dict set quotas $k [expr {max(0, $share - [dict get $fixed $k] - [dict get $extra $k])}]
            }
            lassign [scan::plan $main_items [dict keys $ends] $quotas $ends $slice_axis $mode] orders length
            puts "scan: slices across $slice_axis, $mode: [format %.0f $length] um"
            if {$length < $best_length} {
                set best [list $orders $carriers $slice_axis $mode]
                set best_length $length
            }
        }
    }
    lassign $best orders carriers slice_axis mode
    puts "scan: chose slices across $slice_axis, $mode"

    # Order each other clock's flops from the carrier's last main flop to the scan output
    set tails {}
    dict for {clock list} $others {
        set k [dict get $carriers $clock]
        set order [dict get $orders $k]
        set from [expr {[llength $order] ? [lrange [lindex $order end] 1 2] : [dict get $starts $k]}]
        set end [dict get $pin_point out $k]
        set best_tail {}
        set best_tail_length Inf
        foreach axis {x y} {
            lassign [scan::serpentine $list $from $end $axis] tail tail_length
            if {$tail_length < $best_tail_length} {
                set best_tail $tail
                set best_tail_length $tail_length
            }
        }
        dict set tails $k [list $clock $best_tail]
    }

    # List chain elements
    set elements {}
    for {set k 0} {$k < $chains} {incr k} {
        set list [list [list in "scan_in\[$k\]" ""]]
        if {[dict exists $heads $k]} {
            lappend list [list flop [lindex [dict get $heads $k] 0] $main_clock]
        }
        foreach entry $blocks {
            lappend list [list block [lindex $entry 0] $main_clock]
        }
        set start [expr {[llength $blocks] ? "" : [dict get $pin_point in $k]}]
        if {[dict exists $tails $k]} {
            set main [scan::settle [dict get $orders $k] $start [lrange [lindex [dict get $tails $k] 1 0] 1 2]]
        } else {
            set main [scan::settle [dict get $orders $k] $start [dict get $pin_point out $k]]
        }
        foreach item $main {
            set name [lindex $item 0]
            lappend list [list flop $name $main_clock]
            if {[dict exists $second_of $name]} { lappend list [list flop [dict get $second_of $name] $main_clock] }
        }
        if {[dict exists $tails $k]} {
            lassign [dict get $tails $k] clock tail
            lappend list [list lockup "scan_lockup_$k" $main_clock]
            foreach item [scan::settle $tail "" [dict get $pin_point out $k]] {
                set name [lindex $item 0]
                lappend list [list flop $name $clock]
                if {[dict exists $second_of $name]} { lappend list [list flop [dict get $second_of $name] $clock] }
            }
        }
        lappend list [list out "scan_out\[$k\]" ""]
        dict set elements $k $list
    }

    # Connect: each element's scan input to the previous element's output
    set lines {}
    set wire 0.0
    set lengths {}
    for {set k 0} {$k < $chains} {incr k} {
        set previous_net ""
        set previous_point {}
        set previous_clock_net ""
        set count 0
        foreach element [dict get $elements $k] {
            lassign $element kind name clock
            switch $kind {
                in {
                    set bterm [dict get $ports in $k]
                    set net [$bterm getNet]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block $name]
                        $bterm connect $net
                    }
                    set point [scan::centre $bterm]
                    set buffer [scan::add_cell [dict get $options -port_buffer] "scan_in_buffer_$k" $point]
                    [$buffer findITerm A] connect $net
                    set previous_net [odb::dbNet_create $block "scan_in_buffered_$k"]
                    [$buffer findITerm X] connect $previous_net
                    set previous_point [scan::centre [$buffer findITerm X]]
                    lappend lines [list $k in $name - {*}$point]
                }
                flop {
                    set inst [lindex [dict get $flops $name] 0]
                    set scd [$inst findITerm SCD]
                    scan::release $scd
                    $scd connect $previous_net
                    set point [scan::centre $scd]
                    set wire [expr {$wire + [scan::distance $previous_point $point]}]
                    set previous_net [scan::output_net [$inst findITerm Q] "scan_q_${k}_$count"]
                    set previous_point [scan::centre [$inst findITerm Q]]
                    set previous_clock_net [[$inst findITerm CLK] getNet]
                    incr count
                    lappend lines [list $k flop $name $clock {*}$point]
                }
                block {
                    set inst [$block findInst $name]
                    set input [$inst findITerm "scan_in\[$k\]"]
                    scan::release $input
                    $input connect $previous_net
                    set point [scan::centre $input]
                    set wire [expr {$wire + [scan::distance $previous_point $point]}]
                    set previous_net [scan::output_net [$inst findITerm "scan_out\[$k\]"] "scan_block_${k}_$count"]
                    set previous_point [scan::centre [$inst findITerm "scan_out\[$k\]"]]
                    incr count [dict get $block_lengths $k]
                    lappend lines [list $k block $name $clock {*}$point]
                }
                lockup {
                    # Open while the launching clock is low, so the next clock's first edge takes the old bit
                    set latch [scan::add_cell [dict get $options -lockup_cell] $name $previous_point]
                    [$latch findITerm D] connect $previous_net
                    [$latch findITerm GATE_N] connect $previous_clock_net
                    set tie [scan::add_cell [dict get $options -tie_cell] "${name}_tie" $previous_point]
                    set tie_net [odb::dbNet_create $block "${name}_reset_b"]
                    [$tie findITerm L_HI] connect $tie_net
                    [$latch findITerm RESET_B] connect $tie_net
                    set point [scan::centre $latch]
                    set previous_net [odb::dbNet_create $block "${name}_q"]
                    [$latch findITerm Q] connect $previous_net
                    lappend lines [list $k lockup $name $clock {*}$point]
                }
                out {
                    # Drop the constant that held the port, and drive it through a buffer at the pin
                    set bterm [dict get $ports out $k]
                    set net [$bterm getNet]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block $name]
                        $bterm connect $net
                    }
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set driver [$iterm getInst]
                            $iterm disconnect
                            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                                odb::dbInst_destroy $driver
                                incr scan::ties_removed
                            }
                        }
                    }
                    set point [scan::centre $bterm]
                    set buffer [scan::add_cell [dict get $options -port_buffer] "scan_out_buffer_$k" $point]
                    [$buffer findITerm A] connect $previous_net
                    [$buffer findITerm X] connect $net
                    set wire [expr {$wire + [scan::distance $previous_point $point]}]
                    lappend lines [list $k out $name - {*}$point]
                }
            }
        }
        dict set lengths $k $count
    }

    # Write the chain file
    set handle [open $chain_file w]
    puts $handle "# chain kind name clock x_um y_um"
    foreach line $lines {
        lassign $line k kind name clock x y
        puts $handle [format "%d %s %s %s %.2f %.2f" $k $kind [string map {\\ {}} $name] $clock $x $y]
    }
    close $handle

    # Connect new supply pins
    global_connect

    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    puts "scan: chain lengths [dict values $lengths]"
    puts "scan: [format %.0f $wire] um of scan wire from pin to pin, $scan::ties_removed ties removed, [format %.1f $seconds] s"
    puts "scan: wrote $chain_file"
    return [dict create lengths $lengths wire $wire]
}
