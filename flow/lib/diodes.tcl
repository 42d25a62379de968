# Antenna diodes on the nets that meet a hardened block at the top
#
# check_antennas and repair_antennas judge an SRAM input by the Metal2 stub that the SRAM's LEF
# gives it, and a partition pin by the figures of the partition's abstract
# (flow/lib/antenna_lef.py). Neither sees the rest of the metal inside the block: an SRAM input's
# own wire takes up to 41% of the ratio of 200, and a gate inside a block counts its driver only
# from the metal that joins it. So each such gate gets a diode of its own, whatever the route:
# one sg13g2_antennanp beside each SRAM input, beside each partition input, and beside each top
# gate that a partition output drives. make antenna-strict reads the result on the merged GDS.
#
# edge_diodes adds the diodes that are missing and may be called again after a repair that moves
# loads to new nets: a gate counts as served when a diode on its net stands within
# $::diode_reach um of its pin. Each diode stands FIRM on the free site nearest to its gate, so
# that no legalisation moves it away. Those in front of an SRAM stand in the rows of the
# placement keepout along its pin edge, which is kept clear for the pins' wires, and a hard
# blockage is cut open at each diode that it covers.

set diode_master_name sg13g2_antennanp
set diode_reach 25.0
# The SRAM grid's halo: the Metal1 rails of rows nearer to the SRAM than this are not drawn
set diode_rail_clearance 2.5
# How far a diode in front of an SRAM may stand from its pin's x, in um, and in how many rows
set diode_sram_slide 6.0
set diode_sram_rows 6

# The gates that need a diode of their own: a list of {iterm kind}
proc diode_targets {} {
    set block [ord::get_db_block]
    set targets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$master getName]
        if {$name eq $::sram_name} {
            set kind sram
        } elseif {$name eq "dbbc_if"} {
            set kind partition
        } else {
            utl::error FLOW 40 "diodes: hardened block [$inst getName] of unknown master $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend targets [list $iterm $kind]
            } elseif {$kind eq "partition" && [$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_master [[$load getInst] getMaster]
                    if {[$load_master isBlock] || [$load_master getName] eq $::diode_master_name} continue
                    if {[$load isInputSignal]} { lappend targets [list $load gate] }
                }
            }
        }
    }
    return $targets
}

proc diode_pin_centre {iterm} {
    set box [$iterm getBBox]
    if {$box eq "NULL"} {
        utl::error FLOW 41 "diodes: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list [$box xCenter] [$box yCenter]]
}

# Whether a diode on the pin's net stands within reach of the pin
proc diode_served {iterm} {
    lassign [diode_pin_centre $iterm] x y
    set reach [expr {$::diode_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ne $::diode_master_name} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($cx - $x) + abs($cy - $y) <= $reach} { return 1 }
    }
    return 0
}

proc diode_create {net {prefix edge_diode}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_master_name]
    if {$master eq "NULL"} { utl::error FLOW 42 "diodes: no master $::diode_master_name" }
    if {![info exists ::diode_count]} { set ::diode_count 0 }
    while {[$block findInst ${prefix}_$::diode_count] ne "NULL"} { incr ::diode_count }
    set inst [odb::dbInst_create $block $master ${prefix}_$::diode_count]
    incr ::diode_count
    [$inst findITerm A] connect $net
    return $inst
}

# The rows, and the x spans of the placed standard cells in each, keyed by the row's lower y:
# read once per call of edge_diodes and kept up to date as diodes are put down. With
# avoid_blockages, the hard placement blockages count as taken too, so that no diode stands in a
# keepout.
proc diode_index {{avoid_blockages 0}} {
    set block [ord::get_db_block]
    set ::diode_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::diode_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set ::diode_spans [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        dict lappend ::diode_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    if {$avoid_blockages} {
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set outline [$blockage getBBox]
            foreach row $::diode_rows {
                lassign $row x0 y0 x1 y1
                if {$y1 <= [$outline yMin] || $y0 >= [$outline yMax]} continue
                dict lappend ::diode_spans $y0 [list [$outline xMin] [$outline xMax]]
            }
        }
    }
}

# Put the diode on the first free site of the rows, in their order, within the slide of the
# point's x; returns whether it found one. The diode stands FIRM: legalisation moves the cells
# around it and never the diode, which would leave its pin behind.
proc diode_search {inst px rows slide} {
    set width [[$inst getMaster] getWidth]
    foreach row $rows {
        lassign $row x0 y0 x1 y1 site orient
        set spans [expr {[dict exists $::diode_spans $y0] ? [dict get $::diode_spans $y0] : {}}]
        set ideal [expr {$x0 + round(double($px - $width / 2 - $x0) / $site) * $site}]
        for {set step 0} {$step * $site <= $slide} {incr step} {
            foreach x [list [expr {$ideal - $step * $site}] [expr {$ideal + $step * $site}]] {
                if {$x < $x0 || $x + $width > $x1} continue
                set free 1
                foreach span $spans {
                    lassign $span left right
                    if {$right > $x && $left < $x + $width} { set free 0; break }
                    # No gap of one or two sites beside another cell: where no filler can stand,
                    # as in a keepout, the two cells' NWells, each 0.24 um past its cell, would
                    # stand 0 or 0.48 um apart, under the 0.62 um of NW.b
                    set gap [expr {$right <= $x ? $x - $right : $left - ($x + $width)}]
                    if {$gap > 0 && $gap < 3 * $site} { set free 0; break }
                }
                if {!$free} continue
                $inst setOrient $orient
                $inst setLocation $x $y0
                $inst setPlacementStatus FIRM
                dict lappend ::diode_spans $y0 [list $x [expr {$x + $width}]]
                return 1
            }
        }
    }
    return 0
}

# A diode for an SRAM input stands in one of the nearest rows in front of the SRAM's pin edge,
# clear of the SRAM grid's halo, within the slide of the pin's x
proc diode_place_sram {inst iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set sram [$iterm getInst]
    set box [$sram getBBox]
    lassign [diode_pin_centre $iterm] px py
    set south [expr {abs($py - [$box yMin]) < abs($py - [$box yMax])}]
    set clearance [expr {round($::diode_rail_clearance * $dbu)}]
    set rows {}
    foreach row $::diode_rows {
        lassign $row x0 y0 x1 y1
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
        set distance [expr {$south ? [$box yMin] - $y1 : $y0 - [$box yMax]}]
        if {$distance < $clearance} continue
        lappend rows [list $distance $row]
    }
    set rows [lmap pair [lrange [lsort -integer -index 0 $rows] 0 [expr {$::diode_sram_rows - 1}]] { lindex $pair 1 }]
    if {![diode_search $inst $px $rows [expr {round($::diode_sram_slide * $dbu)}]]} {
        utl::error FLOW 43 [format "diodes: no room within %.1f um of %s/%s in %d rows" $::diode_sram_slide \
            [$sram getName] [[$iterm getMTerm] getName] [llength $rows]]
    }
}

# A diode for a partition input stands just outside the partition's edge, in front of the pin;
# one for a gate stands on the gate; each on the nearest free site, within 10 um and four rows,
# else within 25 um and eight rows, else within 60 um and sixteen rows, where report_edge_diodes
# lists it as too far
proc diode_place_near {inst iterm kind} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [diode_pin_centre $iterm] px py
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$kind eq "partition"} {
        set box [[$iterm getInst] getBBox]
        set gap [expr {round(2.0 * $dbu)}]
        set sides [list [expr {$px - [$box xMin]}] west [expr {[$box xMax] - $px}] east \
            [expr {$py - [$box yMin]}] south [expr {[$box yMax] - $py}] north]
        set side [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
        switch $side {
            west  { set px [expr {[$box xMin] - $gap - $width / 2}] }
            east  { set px [expr {[$box xMax] + $gap + $width / 2}] }
            south { set py [expr {[$box yMin] - $gap - $height / 2}] }
            north { set py [expr {[$box yMax] + $gap + $height / 2}] }
        }
    }
    foreach {slide count} {10.0 4 25.0 8 60.0 16} {
        set reach [expr {round($slide * $dbu)}]
        set rows {}
        foreach row $::diode_rows {
            lassign $row x0 y0 x1 y1
            if {$x1 < $px - $reach || $x0 > $px + $reach} continue
            set distance [expr {abs(($y0 + $y1) / 2 - $py)}]
            if {$distance > $count * ($y1 - $y0)} continue
            lappend rows [list $distance $row]
        }
        set rows [lmap pair [lsort -integer -index 0 $rows] { lindex $pair 1 }]
        if {[diode_search $inst $px $rows $reach]} { return }
    }
    utl::error FLOW 44 [format "diodes: no free site within 60 um and sixteen rows of %s/%s" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Open each hard placement blockage exactly where a FIRM diode stands, so that legalisation and
# check_placement take the diode as placed in a row while the rest of the keepout stays closed.
# A blockage that a diode overlaps is replaced by the rectangles of its area outside the diodes.
proc diode_open_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] getName] ne $::diode_master_name} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set opened 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set outline [$blockage getBBox]
        lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] bx0 by0 bx1 by1
        set inside {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { lappend inside $box }
        }
        if {![llength $inside]} continue
        # Cut the blockage into bands at the diodes' lower and upper edges, and each band into
        # the stretches between the diodes that span it
        set cuts [list $by0 $by1]
        foreach box $inside {
            foreach y [list [lindex $box 1] [lindex $box 3]] {
                if {$y > $by0 && $y < $by1} { lappend cuts $y }
            }
        }
        set cuts [lsort -integer -unique $cuts]
        set pieces {}
        for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
            set ya [lindex $cuts $i]
            set yb [lindex $cuts [expr {$i + 1}]]
            set spans {}
            foreach box $inside {
                lassign $box x0 y0 x1 y1
                if {$y0 <= $ya && $y1 >= $yb} { lappend spans [list $x0 $x1] }
            }
            set x $bx0
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span x0 x1
                if {$x0 > $x} { lappend pieces [list $x $ya [expr {min($x0, $bx1)}] $yb] }
                set x [expr {max($x, $x1)}]
            }
            if {$x < $bx1} { lappend pieces [list $x $ya $bx1 $yb] }
        }
        odb::dbBlockage_destroy $blockage
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            odb::dbBlockage_create $block $x0 $y0 $x1 $y1
        }
        incr opened
    }
    return $opened
}

# Add the diodes that are missing; returns {targets added_sram added_partition added_gate}
proc edge_diodes {} {
    if {![info exists ::diode_count]} { set ::diode_count 0 }
    set targets [diode_targets]
    set added [dict create sram 0 partition 0 gate 0]
    diode_index
    set seen [dict create]
    foreach target $targets {
        lassign $target iterm kind
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        if {[diode_served $iterm]} continue
        set inst [diode_create [$iterm getNet]]
        if {$kind eq "sram"} {
            diode_place_sram $inst $iterm
        } else {
            diode_place_near $inst $iterm $kind
        }
        dict incr added $kind
    }
    if {[dict get $added sram] || [dict get $added partition] || [dict get $added gate]} {
        puts "diodes: [diode_open_keepouts] placement blockages opened at their diodes"
    }
    set result [list [dict size $seen] [dict get $added sram] [dict get $added partition] [dict get $added gate]]
    puts [format "diodes: %d gates at a hardened block's edge, diodes added: %d at SRAM inputs, %d at partition inputs, %d at gates that a partition drives" {*}$result]
    return $result
}

# The gates that no diode serves, written to a report; returns their number
proc report_edge_diodes {file} {
    set handle [open $file w]
    set seen [dict create]
    set missing 0
    foreach target [diode_targets] {
        lassign $target iterm kind
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        if {[diode_served $iterm]} continue
        puts $handle "$kind $key net [[$iterm getNet] getName]: no diode within $::diode_reach um"
        incr missing
    }
    puts $handle "# [dict size $seen] gates at a hardened block's edge, $missing without a diode within $::diode_reach um"
    close $handle
    puts "diodes: [dict size $seen] gates at a hardened block's edge, $missing without a diode within $::diode_reach um"
    return $missing
}
