# dbbc_bank: balance the clock tree's branches again on global-route parasitics
#
# The clock tree stage balances its branches on placement estimates. On the first routed top the
# deep register tree of the field came out later than the shallow one of the west strip, which
# carries delay buffers at its root instead of wire: at the slow corner with sign-off's
# capacitance the west strip's registers arrived at 3.66 to 3.82 ns, the partitions' flops at
# 3.91 to 4.30 ns and the field's registers at 4.10 to 4.79 ns, a skew of 1.13 ns against 0.7.
# The clock tree stage therefore ends with a global route, measures each branch's mean arrival
# on its parasitics and pads the early branches at their roots, as its own balancing does. The
# routing stage measures the branches again on its first global route.

namespace eval rebalance {
    # A buffer_4 pad at a branch's root added 0.145 to 0.147 ns on global-route parasitics at
    # the slow corner, into a tap as into the partitions' trunk
    variable step 0.145
}

proc rebalance::loads_of {net} {
    set loads {}
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Register clock pins below a net, through buffers, stopping at clock gates
proc rebalance::sinks_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [rebalance::loads_of $current] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sg13g2_buf* [$master getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[$master findMTerm GCLK] eq "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins [$iterm getName]]
            }
        }
    }
    return $pins
}

proc rebalance::mean_arrival {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Put a chain of buffers between a net's driver and some of its loads, beside the first load
proc rebalance::pad {loads count master prefix} {
    set block [ord::get_db_block]
    set lib_master [[ord::get_db] findMaster $master]
    set net [[lindex $loads 0] getNet]
    set box [[lindex $loads 0] getBBox]
    set x [expr {[$box xCenter] - 10000}]
    set y [$box yCenter]
    set output $net
    for {set i 0} {$i < $count} {incr i} {
        while {[$block findInst "${prefix}_$::rebalance::count"] ne "NULL"} { incr ::rebalance::count }
        set inst [odb::dbInst_create $block $lib_master "${prefix}_$::rebalance::count"]
        if {$inst eq "NULL"} { utl::error FLOW 74 "rebalance: could not create ${prefix}_$::rebalance::count" }
        incr ::rebalance::count
        $inst setLocation $x [expr {$y + 4000 * $i}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $output
        set output [odb::dbNet_create $block "[$inst getName]_net"]
        $output setSigType CLOCK
        [$inst findITerm X] connect $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
}

# The register tap above a clock gate's input, through buffers, or ""
proc rebalance::tap_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match register_tap_* [$driver getName]]} { return [$driver getName] }
        if {![string match sg13g2_buf* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Measure the branches, pad the early ones (unless apply is 0), and report the means before; the
# caller places, routes and measures again. Returns the number of pads.
proc rebalance_clock_branches {latency_mean report {apply 1}} {
    set block [ord::get_db_block]
    set ::rebalance::count 0
    # Branches: each register tap and each clock gate with the registers below it, and the
    # partitions' two trunk branches off the spine with the partitions' own mean insertion
    set groups {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[string match register_tap_* $name]} {
            dict set groups $name [list [list [$inst findITerm A]] [rebalance::sinks_below [[$inst findITerm X] getNet]] $::rebalance::step]
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set sinks [rebalance::sinks_below [[$inst findITerm GCLK] getNet]]
            if {[llength $sinks]} { dict set groups $name [list [list [$inst findITerm CLK]] $sinks $::rebalance::step] }
        }
    }
    set branch_tops {}
    set partition_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dbbc_if"} {
            lappend partition_pins [get_pins [[$inst findITerm smp_clk] getName]]
            continue
        }
        if {![string match partition_trunk_* [$inst getName]]} continue
        set input [$inst findITerm A]
        set top 1
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match partition_trunk_* [[$iterm getInst] getName]]} { set top 0 }
        }
        if {$top} { lappend branch_tops $input }
    }
    if {[llength $branch_tops] != 2 || [llength $partition_pins] != 4} {
        utl::error FLOW 70 "rebalance: found [llength $branch_tops] partition branches and [llength $partition_pins] partition clock pins, expected 2 and 4"
    }
    set means {}
    dict for {name group} $groups {
        set mean [rebalance::mean_arrival [lindex $group 1]]
        if {$mean eq ""} { utl::error FLOW 72 "rebalance: no arrival below $name" }
        dict set means $name $mean
    }
    dict set means partition [expr {[rebalance::mean_arrival $partition_pins] + $latency_mean}]
    dict set groups partition [list $branch_tops {} $::rebalance::step]
    # Global route reads every branch later than extraction, by about 5 to 15 ps per level of the
    # tree (clock_eco.tcl), so these means balance the branches only roughly: the routed stage
    # measures them again on the extracted wires.
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set handle [open $report w]
    puts $handle [format "# branch mean_ns pads, slow corner, global-route parasitics; target %.3f ns" $target]
    # Taps and the partitions first: a gate below a padded tap moves with it
    set order [concat [lsearch -all -inline -glob [dict keys $means] register_tap_*] partition]
    foreach name [dict keys $means] {
        if {$name ni $order} { lappend order $name }
    }
    # The latest gate below each tap: a tap's pads move its gates too, so they stop where that
    # gate would pass the target. In the first balanced run the spine tap's pad took the latest
    # gates 0.2 ns past the target.
    set latest_gate {}
    dict for {name mean} $means {
        if {[string match register_tap_* $name] || $name eq "partition"} continue
        set tap [rebalance::tap_above [lindex [dict get $groups $name] 0 0]]
        if {$tap eq ""} continue
        if {![dict exists $latest_gate $tap] || $mean > [dict get $latest_gate $tap]} { dict set latest_gate $tap $mean }
    }
    set shifts {}
    set added 0
    foreach name $order {
        set mean [dict get $means $name]
        lassign [dict get $groups $name] roots sinks step
        set shift 0.0
        if {![string match register_tap_* $name] && $name ne "partition"} {
            set tap [rebalance::tap_above [lindex $roots 0]]
            if {[dict exists $shifts $tap]} { set shift [dict get $shifts $tap] }
        }
        # Rounded down unless within 0.3 of a step, since a pad can't be taken back: the step
        # held at 0.145 to 0.147 ns in the first balanced runs
        set count [expr {int(($target - $mean - $shift) / $step + 0.3)}]
        if {[dict exists $latest_gate $name]} {
            set count [expr {min($count, int(($target - [dict get $latest_gate $name]) / $step + 0.3))}]
        }
        if {$count < 0} { set count 0 }
        dict set shifts $name [expr {$count * $step}]
        puts $handle [format "%s %.3f %d" $name $mean $count]
        puts [format "rebalance: %s mean %.3f ns, %d pads" $name $mean $count]
        if {$count < 1 || !$apply} continue
        # Pad each net that the branch's roots hang on
        set by_net {}
        foreach root $roots { dict lappend by_net [[$root getNet] getId] $root }
        dict for {id loads} $by_net {
            rebalance::pad $loads $count sg13g2_buf_4 clock_rebalance
            incr added $count
        }
    }
    close $handle
    puts [format "rebalance: target %.3f ns, %d pads" $target $added]
    return $added
}

proc read_latency_mean {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^mean\s+(\S+)} $text -> mean]} { utl::error FLOW 73 "rebalance: no mean insertion in $path" }
    return $mean
}

# Hang the latest branches of the register trees on earlier nets nearby. Within the field's tree
# the branches that reach round the SRAMs came 0.3 to 0.4 ns after the median register. Each
# buffer of the tree whose registers' mean arrival (through buffers, down to the registers) is
# more than `late` after the median of all the top's registers moves to the clock net within
# `reach` um, outside its own subtree and with room under the fanout limit, whose arrival brings
# that mean nearest the median, if that gains at least 0.1 ns. The buffers are taken from the
# root down, and one below a moved buffer is left alone, since its arrival is no longer known.
# R8 moved leaf buffers only: 33 of 87 late leaves found no earlier net nearby, since whole
# subtrees behind a wire buffer were late. Returns the number of buffers moved.
proc rehang_late_leaves {late reach report} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    # Register arrivals and their median
    set values {}
    foreach pin [all_registers -clock smp_clk -clock_pins] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set value [get_property $pin arrival_max_rise]
        if {$value ne ""} { lappend values $value }
    }
    set values [lsort -real $values]
    set median [lindex $values [expr {[llength $values] / 2}]]
    # Clock nets driven by a buffer, with their driver, registers below and place
    set nodes {}
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
        set name [$driver getName]
        set box [$driver getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set structural [expr {[string match clock_trunk* $name] || [string match partition_trunk* $name] \
            || [string match clock_delay* $name] || [string match clock_rebalance* $name] || [string match register_tap* $name]}]
        set direct 0
        foreach iterm $loads {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL" && [string match sg13g2_* [$master getName]]} {
                set direct 1
            }
        }
        # A leaf buffer, or a buffer of the tree above registers (not of the trunks and taps)
        if {$direct || !$structural} {
            set registers {}
            foreach pin [rebalance::sinks_below $net] {
                if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend registers $pin }
            }
            if {[llength $registers]} {
                set input_arrival [get_property [get_pins [string map {\\ {}} $name]/A] arrival_max_rise]
                if {$input_arrival ne ""} { lappend nodes [list $driver $registers $point $input_arrival [$driver getId]] }
            }
        }
        if {[llength $loads] < 8 && !$structural} {
            lappend candidates [list [$net getId] $net $driver $point [llength $loads]]
        }
    }
    set nodes [lsort -real -index 3 $nodes]
    set handle [open $report w]
    puts $handle [format "# buffer registers before_ns after_estimate_ns new_net; median %.3f ns, late beyond %.3f ns" $median [expr {$median + $late}]]
    set moved 0
    set added {}
    # Nets and buffers removed on the way, by id, so that no stale handle is used
    set gone {}
    set gone_insts {}
    # Buffers moved, by id, to leave their subtrees alone
    set moved_ids {}
    foreach node $nodes {
        lassign $node driver registers point input_arrival driver_id
        # A buffer removed on the way, by its id, so that no stale handle is used
        if {[dict exists $gone_insts $driver_id]} continue
        set mean [rebalance::mean_arrival $registers]
        if {$mean eq "" || $mean <= $median + $late} continue
        # Skip a buffer below one already moved
        set above 0
        set net [[$driver findITerm A] getNet]
        while {$net ne "NULL"} {
            set source ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
            }
            if {$source eq "" || [[$source getMaster] findMTerm A] eq "NULL"} break
            if {[dict exists $moved_ids [$source getId]]} { set above 1; break }
            set net [[$source findITerm A] getNet]
        }
        if {$above} continue
        # The nets of its own subtree
        set own_nets {}
        set pending [list [[$driver findITerm X] getNet]]
        while {[llength $pending]} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$current eq "NULL"} continue
            dict set own_nets [$current getId] 1
            foreach iterm [rebalance::loads_of $current] {
                set inst [$iterm getInst]
                if {[string match sg13g2_buf* [[$inst getMaster] getName]]} { lappend pending [[$inst findITerm X] getNet] }
            }
        }
        set input [$driver findITerm A]
        set own [expr {$mean - $input_arrival}]
        set current_net [$input getNet]
        set best ""
        set best_error [expr {abs($mean - $median)}]
        set best_estimate $mean
        foreach candidate $candidates {
            lassign $candidate id net candidate_driver candidate_point loads
            if {[dict exists $gone $id] || [dict exists $own_nets $id]} continue
            if {$net eq $current_net || $candidate_driver eq $driver} continue
            # A net whose driver moved has no known arrival
            if {[dict exists $moved_ids [$candidate_driver getId]]} continue
            if {$loads + ([dict exists $added $id] ? [dict get $added $id] : 0) >= 8} continue
            set distance [expr {(abs([lindex $candidate_point 0] - [lindex $point 0]) + abs([lindex $candidate_point 1] - [lindex $point 1])) / double($dbu)}]
            if {$distance > $reach} continue
            set arrival [get_property [get_pins [string map {\\ {}} [$candidate_driver getName]]/X] arrival_max_rise]
            if {$arrival eq ""} continue
            set estimate [expr {$arrival + 0.0003 * $distance + $own}]
            if {$estimate > $mean - 0.1} continue
            set error [expr {abs($estimate - $median)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
                set best_estimate $estimate
            }
        }
        if {$best eq ""} {
            puts $handle [format "%s %d %.3f - none" [$driver getName] [llength $registers] $mean]
            continue
        }
        $input disconnect
        $input connect $best
        dict incr added [$best getId]
        dict set moved_ids [$driver getId] 1
        incr moved
        puts $handle [format "%s %d %.3f %.3f %s" [$driver getName] [llength $registers] $mean $best_estimate [$best getName]]
        # Remove any buffer left driving nothing on the old path
        set net $current_net
        while {$net ne "NULL" && ![llength [rebalance::loads_of $net]]} {
            set source ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
            }
            if {$source eq "" || ![string match sg13g2_buf* [[$source getMaster] getName]]} break
            set upstream [[$source findITerm A] getNet]
            dict set gone [$net getId] 1
            dict set gone_insts [$source getId] 1
            odb::dbInst_destroy $source
            odb::dbNet_destroy $net
            set net $upstream
        }
    }
    close $handle
    puts [format "rebalance: median register arrival %.3f ns, %d late branches moved to earlier nets" $median $moved]
    return $moved
}
