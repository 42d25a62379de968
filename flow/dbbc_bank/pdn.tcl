# dbbc_bank power grid

source [file join [file dirname [info script]] setup.tcl]

read_kit $blocks
read_db $build_dir/2_floorplan.odb

# Connect cells, partitions and SRAM arrays to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_sram.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap sizes in um
set strap_width 4.0
set strap_pitch 40.0
set row_height 3.78
set metal5_width 1.6
set metal5_pitch [expr {26 * $row_height}]
set metal5_clearance 4.0

# Top grid: Metal1 rails in the top's rows, joined by via stacks to TopMetal1 straps across the
# whole die, which are the supply pins; TopMetal2 stays free for the chip. The straps pair every
# 40 um, so that both supplies cross the 30 um west strip, and end before the east edge.
define_pdn_grid -name top -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
set core_width [expr {double([[[ord::get_db_block] getCoreArea] dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set strap_offset 4.0
set strap_pairs [expr {int(($core_width - $strap_offset - $strap_pitch / 2 - $strap_width) / $strap_pitch) + 1}]
puts "pdn: $strap_pairs TopMetal1 strap pairs from $strap_offset um off the core's west edge, $strap_pitch um apart"
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -number_of_straps $strap_pairs -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Partitions: their Metal5 supply pins join the TopMetal1 straps that cross them
define_pdn_grid -name partition -macro -cells dbbc_if
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells $sram_name -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0 -spacing 7.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Draw the horizontal Metal5 straps outside the macros once the grid is built, and join them to
# TopMetal1 in a second pass over the existing shapes. Drawn first, or as core-grid straps, they
# block the rails' via stacks to TopMetal1, and pdngen stops on the channels (PDN-0178, PDN-0179).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set core [$block getCoreArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set clearance [expr {round($metal5_clearance * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
# A strap serves the rows under it: where no row lies, as in the gap between the SRAM columns,
# none is drawn, since nothing there would join it to the grid (PSM-0069)
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc over_rows {x0 y0 x1 y1} {
    foreach box $::row_boxes {
        lassign $box rx0 ry0 rx1 ry1
        if {$rx1 > $x0 && $rx0 < $x1 && $ry1 > $y0 && $ry0 < $y1} { return 1 }
    }
    return 0
}
set drawn 0
set rowless 0
# Each strap lies over a rail of its own net, counted from the first row: the via stacks from the
# rails to TopMetal1 put a Metal5 pad on every rail under a strap. Counted from the die's edge
# instead, the rows' inset by one row put the VDD straps over VSS rails (a short at 4.96, 18.90 um).
set metal5_offset [expr {[$core yMin] / double($dbu) + 5 * $row_height - $metal5_width / 2}]
foreach {net_name offset} [list VDD $metal5_offset VSS [expr {$metal5_offset + $metal5_pitch / 2}]] {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set first_strap [expr {[$core xMin] / double($dbu) + $strap_offset + ($net_name eq "VDD" ? 0.0 : $strap_pitch / 2)}]
    for {set y $offset} {$y + $metal5_width < [$core yMax] / $dbu} {set y [expr {$y + $metal5_pitch}]} {
        set y0 [expr {round($y * $dbu)}]
        set y1 [expr {round(($y + $metal5_width) * $dbu)}]
        set free [list [list [$core xMin] [$core xMax]]]
        foreach box $macro_boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1} continue
            set cut {}
            foreach span $free {
                lassign $span x0 x1
                if {$bx1 <= $x0 || $bx0 >= $x1} { lappend cut $span; continue }
                if {$bx0 > $x0} { lappend cut [list $x0 $bx0] }
                if {$bx1 < $x1} { lappend cut [list $bx1 $x1] }
            }
            set free $cut
        }
        foreach span $free {
            lassign $span x0 x1
            # Keep a piece only if it crosses a TopMetal1 strap of its own net
            set first [expr {ceil(($x0 / double($dbu) - $first_strap) / $strap_pitch) * $strap_pitch + $first_strap}]
            if {$first + $strap_width > $x1 / double($dbu)} continue
            if {![over_rows $x0 $y0 $x1 $y1]} { incr rowless; continue }
            odb::dbSBox_create $wire $metal5 $x0 $y0 $x1 $y1 STRIPE
            incr drawn
        }
    }
}
puts "pdn: $drawn Metal5 straps outside the macros, $rowless left out where no row lies"
pdngen -reset
define_pdn_grid -name metal5 -existing
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}
pdngen


save_stage $build_dir/3_pdn.odb
