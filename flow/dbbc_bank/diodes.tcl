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
# $::diode_reach um of its pin. Diodes in front of an SRAM stand in the rows of the placement
# keepout along its pin edge, FIRM, since the keepout is kept clear for the pins' wires and
# legalisation would push them 40 um away; the others are PLACED at their gate and left to the
# next detailed_placement.

set diode_master_name sg13g2_antennanp
set diode_reach 25.0
# The SRAM grid's halo: the Metal1 rails of rows nearer to the SRAM than this are not drawn
set diode_rail_clearance 2.5
# How far a diode in front of an SRAM may stand from its pin's x, in um, and in how many rows
set diode_sram_slide 6.0
set diode_sram_rows 6

proc diode_um {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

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

proc diode_create {net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_master_name]
    if {$master eq "NULL"} { utl::error FLOW 42 "diodes: no master $::diode_master_name" }
    while {[$block findInst edge_diode_$::diode_count] ne "NULL"} { incr ::diode_count }
    set inst [odb::dbInst_create $block $master edge_diode_$::diode_count]
    incr ::diode_count
    [$inst findITerm A] connect $net
    return $inst
}

# The x spans of the standard cells in the strips along the SRAMs' pin edges, keyed by each
# cell's lower and upper y; read once per call of edge_diodes
proc diode_strip_cells {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set strips {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_name} continue
        set box [$inst getBBox]
        set reach [expr {round(60.0 * $dbu)}]
        lappend strips [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set ::diode_strip_spans {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set ibox [$inst getBBox]
        foreach strip $strips {
            lassign $strip x0 y0 x1 y1
            if {[$ibox xMax] <= $x0 || [$ibox xMin] >= $x1 || [$ibox yMax] <= $y0 || [$ibox yMin] >= $y1} continue
            lappend ::diode_strip_spans [list [$ibox xMin] [$ibox xMax] [$ibox yMin] [$ibox yMax]]
            break
        }
    }
}

proc diode_row_spans {y0 y1} {
    set spans {}
    foreach span $::diode_strip_spans {
        lassign $span x0 x1 cy0 cy1
        if {$cy1 <= $y0 || $cy0 >= $y1} continue
        lappend spans [list $x0 $x1]
    }
    return $spans
}

# Free stretches of the rows in front of one SRAM's pin edge, nearest row first: a list of
# {row y orient x0 x1 site occupied}, with the row's occupied spans in dbu
proc diode_sram_rows {sram} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$sram getBBox]
    set south [expr {[$sram getOrient] eq "R0"}]
    set clearance [expr {round($::diode_rail_clearance * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
        if {$south} {
            set distance [expr {[$box yMin] - [$rbox yMax]}]
        } else {
            set distance [expr {[$rbox yMin] - [$box yMax]}]
        }
        if {$distance < $clearance} continue
        lappend rows [list $distance $row]
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$::diode_sram_rows - 1}]]
    set result {}
    foreach pair $rows {
        set row [lindex $pair 1]
        set rbox [$row getBBox]
        set occupied {}
        foreach span [diode_row_spans [$rbox yMin] [$rbox yMax]] {
            if {[lindex $span 1] <= [$box xMin] - 20 * $dbu || [lindex $span 0] >= [$box xMax] + 20 * $dbu} continue
            lappend occupied $span
        }
        lappend result [list $row [$rbox yMin] [$row getOrient] [$rbox xMin] [$rbox xMax] [[$row getSite] getWidth] $occupied]
    }
    return $result
}

# Place a diode for an SRAM pin in the first row where a free spot lies within the slide of the
# pin's x; returns the updated rows, or an error when none has room
proc diode_place_sram {inst iterm rows} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    lassign [diode_pin_centre $iterm] px py
    set slide [expr {round($::diode_sram_slide * $dbu)}]
    set index 0
    foreach entry $rows {
        lassign $entry row y orient x0 x1 site occupied
        set ideal [expr {$x0 + round(double($px - $width / 2 - $x0) / $site) * $site}]
        for {set step 0} {$step * $site <= $slide} {incr step} {
            foreach x [list [expr {$ideal - $step * $site}] [expr {$ideal + $step * $site}]] {
                if {$x < $x0 || $x + $width > $x1} continue
                set free 1
                foreach span $occupied {
                    if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} { set free 0; break }
                }
                if {!$free} continue
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend occupied [list $x [expr {$x + $width}]]
                lset rows $index [list $row $y $orient $x0 $x1 $site $occupied]
                return $rows
            }
        }
        incr index
    }
    utl::error FLOW 43 [format "diodes: no room within %.1f um of %s/%s in %d rows" $::diode_sram_slide \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [llength $rows]]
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

# A diode for a partition input stands just outside the partition's edge, in front of the pin;
# one for a gate stands on the gate. detailed_placement puts either on the nearest free sites.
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
            west  { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$py - $height / 2}] }
            east  { set x [expr {[$box xMax] + $gap}];          set y [expr {$py - $height / 2}] }
            south { set x [expr {$px - $width / 2}];            set y [expr {[$box yMin] - $gap - $height}] }
            north { set x [expr {$px - $width / 2}];            set y [expr {[$box yMax] + $gap}] }
        }
    } else {
        set x [expr {$px - $width / 2}]
        set y [expr {$py - $height / 2}]
    }
    # In front of a pin that a hard placement blockage covers, legalisation would take the diode
    # out of the blockage, 150 um away for the scan inputs at the channels' mouths: it stands on
    # the nearest free site instead, FIRM, and the blockage is opened for it
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width && [$box yMax] > $y && [$box yMin] < $y + $height} {
            diode_place_firm $inst [expr {$x + $width / 2}] [expr {$y + $height / 2}]
            return
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Put a diode FIRM on the free site nearest to a point, within three rows and the slide
proc diode_place_firm {inst px py} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set slide [expr {round($::diode_sram_slide * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] < $px - $slide || [$rbox xMin] > $px + $slide} continue
        set distance [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $py)}]
        if {$distance > 3 * [$rbox dy]} continue
        lappend rows [list $distance $row]
    }
    set occupied {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set status [$other getPlacementStatus]
        if {$status ni {PLACED LOCKED FIRM FIXED COVER}} continue
        set box [$other getBBox]
        if {[$box xMax] < $px - 2 * $slide || [$box xMin] > $px + 2 * $slide} continue
        if {[$box yMax] < $py - 20 * $dbu || [$box yMin] > $py + 20 * $dbu} continue
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach pair [lsort -integer -index 0 $rows] {
        set row [lindex $pair 1]
        set rbox [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [$rbox yMin]
        set ideal [expr {[$rbox xMin] + round(double($px - $width / 2 - [$rbox xMin]) / $site) * $site}]
        for {set step 0} {$step * $site <= $slide} {incr step} {
            foreach x [list [expr {$ideal - $step * $site}] [expr {$ideal + $step * $site}]] {
                if {$x < [$rbox xMin] || $x + $width > [$rbox xMax]} continue
                set free 1
                foreach box $occupied {
                    lassign $box x0 y0 x1 y1
                    if {$x1 > $x && $x0 < $x + $width && $y1 > $y && $y0 < $y + [$rbox dy]} { set free 0; break }
                }
                if {!$free} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    utl::error FLOW 44 [format "diodes: no free site for %s within %.1f um and three rows" [$inst getName] $::diode_sram_slide]
}

# Add the diodes that are missing; returns {targets added_sram added_partition added_gate}
proc edge_diodes {} {
    if {![info exists ::diode_count]} { set ::diode_count 0 }
    set targets [diode_targets]
    set added [dict create sram 0 partition 0 gate 0]
    set sram_rows [dict create]
    set seen [dict create]
    foreach target $targets {
        lassign $target iterm kind
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        if {[diode_served $iterm]} continue
        set inst [diode_create [$iterm getNet]]
        if {$kind eq "sram"} {
            set sram [$iterm getInst]
            set name [$sram getName]
            if {![info exists ::diode_strip_spans] || ![dict size $sram_rows]} { diode_strip_cells }
            if {![dict exists $sram_rows $name]} { dict set sram_rows $name [diode_sram_rows $sram] }
            dict set sram_rows $name [diode_place_sram $inst $iterm [dict get $sram_rows $name]]
        } else {
            diode_place_near $inst $iterm $kind
        }
        dict incr added $kind
    }
    if {[dict get $added sram] || [dict get $added partition]} {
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
