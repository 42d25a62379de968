# dbbc_bank: wires past the partition column
#
# A scan chain leaves u_if3 on its south edge and goes on to the top's flops elsewhere, and a
# head flop may lie on the far side of u_if0 from its scan input. Repair buffers a long wire
# along the straight line from driver to load, so two buffers stood on either side of u_if3,
# and the wire between them could only cross it (36 shorts in detailed route). The procedures
# here put buffers along a clear path instead: either L if one is clear, else past an end of the
# column or along a channel or margin, every step and at each corner.

# The partitions' outlines, less an inset, so that a pin on an edge lies outside
proc partition_boxes {inset} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "dbbc_if"} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
    return $boxes
}

# Whether an axis-parallel segment enters a box's interior
proc segment_blocked {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} { return 1 }
    }
    return 0
}

proc path_blocked {points boxes} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        if {[segment_blocked {*}$a {*}$b $boxes]} { return 1 }
    }
    return 0
}

# A point on or inside an outline moved out past its nearest edge: a pin on a partition's edge,
# or a cell that global placement left over a partition and legalisation will move out
proc push_out {x y outlines clearance} {
    foreach box $outlines {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} continue
        set edges [list [list [expr {$x - $bx0}] [expr {$bx0 - $clearance}] $y] [list [expr {$bx1 - $x}] [expr {$bx1 + $clearance}] $y] \
            [list [expr {$y - $by0}] $x [expr {$by0 - $clearance}]] [list [expr {$by1 - $y}] $x [expr {$by1 + $clearance}]]]
        return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
    }
    return [list $x $y]
}

# A clear path from one point to another: either L if one is clear, else the shortest of the
# paths past either end of the column, level with the points pushed out of any outline, or
# along any channel or margin between the partitions. Returns its corners, or {} if none is clear.
proc plan_path {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
        set candidate [list $from $corner $to]
        if {![path_blocked $candidate $::detour_boxes]} { return $candidate }
    }
    set clearance $::detour_clearance
    lassign [push_out $x0 $y0 $::detour_outlines $clearance] ax ay
    lassign [push_out $x1 $y1 $::detour_outlines $clearance] bx by
    set candidates {}
    foreach side [list [expr {$::detour_east + $clearance}] [expr {$::detour_west - $clearance}]] {
        lappend candidates [list [list $ax $ay] [list $side $ay] [list $side $by] [list $bx $by]]
    }
    foreach cy $::detour_channels {
        lappend candidates [list [list $ax $ay] [list $ax $cy] [list $bx $cy] [list $bx $by]]
    }
    set best {}
    set shortest Inf
    foreach candidate $candidates {
        if {[path_blocked $candidate $::detour_boxes]} continue
        set length 0
        foreach a [lrange $candidate 0 end-1] b [lrange $candidate 1 end] {
            set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        }
        if {$length < $shortest} {
            set best $candidate
            set shortest $length
        }
    }
    return $best
}

proc setup_detours {prefix} {
    set ::detour_prefix $prefix
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set ::detour_outlines [partition_boxes 0]
    set ::detour_boxes [partition_boxes [expr {round(1.5 * $dbu)}]]
    set ::detour_west [tcl::mathfunc::min {*}[lmap box $::detour_outlines {lindex $box 0}]]
    set ::detour_east [tcl::mathfunc::max {*}[lmap box $::detour_outlines {lindex $box 2}]]
    set ::detour_clearance [expr {round(8.0 * $dbu)}]
    # Levels of the channels between the partitions and of the margins beyond the outer ones
    set by_height [lsort -integer -index 1 $::detour_outlines]
    set ::detour_channels [list [expr {[lindex $by_height 0 1] - $::detour_clearance}] [expr {[lindex $by_height end 3] + $::detour_clearance}]]
    foreach lower [lrange $by_height 0 end-1] upper [lrange $by_height 1 end] {
        lappend ::detour_channels [expr {([lindex $lower 3] + [lindex $upper 1]) / 2}]
    }
    set ::detour_count 0
    set ::detour_shapeless 0
}

# Put a load behind buffers along a path, one at each corner and every step between
proc buffer_path {net load corners step master} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set points {}
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        lassign $a px py
        lassign $b qx qy
        set length [expr {abs($qx - $px) + abs($qy - $py)}]
        if {$length == 0} continue
        set pieces [expr {max(1, int(ceil($length / ($step * $dbu))))}]
        for {set i 0} {$i < $pieces} {incr i} {
            lappend points [list [expr {round($px + ($qx - $px) * $i / double($pieces))}] [expr {round($py + ($qy - $py) * $i / double($pieces))}]]
        }
    }
    # The first point is the driver's own place, so the first buffer goes one step on
    set points [lrange $points 1 end]
    if {![llength $points]} { return 0 }
    set lib_master [[ord::get_db] findMaster $master]
    $load disconnect
    set current $net
    foreach point $points {
        set name "${::detour_prefix}_$::detour_count"
        set inst [odb::dbInst_create $block $lib_master $name]
        if {$inst eq "NULL"} { utl::error FLOW 81 "detour: could not create $name" }
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $current
        set current [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm X] connect $current
        incr ::detour_count
    }
    $load connect $current
    return [llength $points]
}

# Each driver-to-load connection of the nets that a filter accepts, that is longer than a step
# (when asked) or whose two L-shaped paths both cross a partition, gets buffers along a clear path
proc detour_wires {filter step master long} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set connections 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || ![$filter $net]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                # An antenna diode stays on the net that it protects
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
        }
        if {$driver eq ""} continue
        set box [$driver getBBox]
        if {$box eq "NULL"} { incr ::detour_shapeless; continue }
        set from [list [$box xCenter] [$box yCenter]]
        foreach load $loads {
            set box [$load getBBox]
            # A pin with no shape, such as a port not yet placed, has no place to route from
            if {$box eq "NULL"} { incr ::detour_shapeless; continue }
            set to [list [$box xCenter] [$box yCenter]]
            set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            lassign $from x0 y0
            lassign $to x1 y1
            set blocked [expr {[path_blocked [list $from [list $x1 $y0] $to] $::detour_boxes] && [path_blocked [list $from [list $x0 $y1] $to] $::detour_boxes]}]
            if {!$blocked && !($long && $length > $step * $dbu)} continue
            set corners [plan_path $from $to]
            if {![llength $corners]} {
                utl::error FLOW 80 "detour: no clear path past the partitions for [$net getName] from $from to $to"
            }
            incr buffers [buffer_path $net $load $corners $step $master]
            incr connections
        }
    }
    return [list $connections $buffers]
}

# Scan connections: a partition's scan pin, or a flop's scan input
proc is_scan_net {net} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} { return 1 }
        if {[string match scan_* $pin] && [[[$iterm getInst] getMaster] getName] eq "dbbc_if"} { return 1 }
    }
    return 0
}
proc any_net {net} { return 1 }

# Any net but a clock port's or a clock gate's output, which the clock tree stage buffers. Before
# the tree is built these are signal nets, and a detour buffer on the sample clock's port net
# stayed inside the final tree (place_detour_1116).
proc data_net {net} {
    if {![info exists ::clock_ports]} {
        set ::clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] { lappend ::clock_ports [get_full_name $source] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::clock_ports} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} { return 0 }
    }
    return 1
}
