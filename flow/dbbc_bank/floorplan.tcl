# dbbc_bank floorplan

source [file join [file dirname [info script]] setup.tcl]

read_kit $blocks
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_func
set_approved_cells

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set row_height 3.78
set site_width 0.48

proc dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc size_of {inst} {
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Find the partitions and the SRAMs by their masters
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dbbc_if"} {
        regexp {u_if(\d+)} [$inst getName] -> index
        dict set partitions $index $inst
    } elseif {$master eq $sram_name} {
        regexp {gen_part\[(\d+)\]\.gen_tuner\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> part tuner
        dict set srams $part $tuner $inst
    }
}
if {[dict size $partitions] != 4 || [dict size $srams] != 4} {
    utl::error FLOW 10 "found [dict size $partitions] partitions and SRAMs for [dict size $srams] partitions, expected 4 of each"
}
lassign [size_of [dict get $partitions 0]] partition_width partition_height
lassign [size_of [dict get $srams 0 0]] sram_width sram_height
set tuners [dict size [dict get $srams 0]]

# Each band holds one partition and its channel. The partitions stack at a pitch on the 0.42 um
# track grid, so that their side pins land on the top's tracks; that keeps every channel just
# under the 30 um limit.
set band_pitch [expr {$partition_height + $partition_channel}]
set partition_pitch [snap $band_pitch 0.42]

# Outline: four SRAM bands and the north strip set the height, unless the partition column
# and the SRAM field need more width than that height allows at the aspect ratio
set field_x [expr {ceil(($west_strip + $partition_width + $spine_strip) / $site_width) * $site_width}]
set needed_width [expr {$field_x + 2 * $sram_width + $sram_gap + $min_east_strip}]
set band_height [expr {$south_margin + 4 * $band_pitch + $north_strip}]
set die_height [expr {ceil(max($band_height, $needed_width / $aspect) / $row_height) * $row_height}]
set die_width [expr {ceil($aspect * $die_height / $site_width) * $site_width}]
set east_strip [expr {$die_width - $field_x - 2 * $sram_width - $sram_gap}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, partition [format %.2f $partition_width] x [format %.2f $partition_height] um, east strip [format %.1f $east_strip] um, north strip [format %.1f [expr {$die_height - $band_height + $north_strip}]] um"
# Keep the rails 0.96 um off the east and west edges, so that only the TopMetal1 straps are supply
# pins, and one row off the north and south edges, so that the edge rails' via stacks keep the
# straps inside the outline: with rows up to the edges the straps ended 0.63 um past both
set core_inset $row_height
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_inset [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_inset}]]
make_cell_tracks {Metal1 Metal2 Metal3 Metal4 Metal5}
make_tracks TopMetal1

# Place a macro with its lower-left corner at x y, on the row grid
proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# Stack the partitions on the west, u_if0 north, each centred on its band, with the origin on the
# site and row grid so that their pins fall on the top's tracks
set partition_x [expr {ceil($west_strip / $site_width) * $site_width}]
set partition_y [snap [expr {$south_margin + ($band_pitch - $partition_height) / 2}] 0.42]
dict for {index inst} $partitions {
    place_at $inst $partition_x [expr {$partition_y + (3 - $index) * $partition_pitch}] R0
}
puts "floorplan: band pitch [format %.2f $band_pitch] um, partition pitch [format %.2f $partition_pitch] um, channel [format %.2f [expr {$partition_pitch - $partition_height}]] um"

# Place each band's SRAMs east of its partition: the upper pair pins south, the lower pair pins north
set keepouts {}
dict for {part row} $srams {
    set band_y [expr {$south_margin + (3 - $part) * $band_pitch}]
    dict for {tuner inst} $row {
        set x [expr {$field_x + ($tuner % 2) * ($sram_width + $sram_gap)}]
        if {$tuner < 2} {
            set y [expr {$band_y + $band_pitch - $sram_back_gap / 2 - $sram_height}]
            place_at $inst $x $y R0
            lappend keepouts [list $x [expr {$y - $sram_pin_keepout}] [expr {$x + $sram_width}] [expr {$y + $sram_height + $sram_halo}]]
        } else {
            set y [expr {$band_y + $sram_back_gap / 2}]
            place_at $inst $x $y MX
            lappend keepouts [list $x [expr {$y - $sram_halo}] [expr {$x + $sram_width}] [expr {$y + $sram_height + $sram_pin_keepout}]]
        }
    }
}

# Keep cells off the SRAMs' halos and the strips along their pin rows
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [dbu [expr {$x0 - $sram_halo}]] [dbu $y0] [dbu [expr {$x1 + $sram_halo}]] [dbu $y1]
}

# Remove the rows under the macros
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# No rows in the gap between the two SRAM columns. In R8, 924 cells stood there (detour, repair
# and hold buffers, field logic) with their pins in global-route cells that the SRAMs' edges
# leave without horizontal capacity, and the TopMetal1 straps at 2,985 and 3,005 um met the
# rails there in via stacks: the whole global-route overflow (1,688) lay at x = 2,900 to
# 3,100 um, and detailed route left its shorts there. Without rows the gap is a clear vertical
# channel for Metal2 and Metal4.
set gap_x0 [dbu [expr {$field_x + $sram_width}]]
set gap_x1 [dbu [expr {$field_x + $sram_width + $sram_gap}]]
set gap_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1} {
        odb::dbRow_destroy $row
        incr gap_rows
    }
}
puts "floorplan: removed $gap_rows row pieces from the gap between the SRAM columns"

# Keep cells out of the east end of each channel between partitions, where the channel meets the
# partitions' east pins and the spine. In the first top on the inset floorplan (R11), 277 cells
# stood in the last 470 um of the channel between u_if3 and u_if2, against 4 in R9, and all of
# global route's overflow (205 cells) and every short that detailed route left, through the
# corners of u_if3 and u_if2, lay there.
set channel_mouth 300.0
set partition_boxes [lsort -integer -index 1 [lmap inst [dict values $partitions] {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
for {set k 1} {$k < [llength $partition_boxes]} {incr k} {
    lassign [lindex $partition_boxes [expr {$k - 1}]] x0 y0 x1 y1
    set upper_y0 [lindex $partition_boxes $k 1]
    odb::dbBlockage_create $block [expr {$x1 - [dbu $channel_mouth]}] $y1 [expr {$x1 + [dbu $partition_halo]}] $upper_y0
}
puts "floorplan: placement blockages over the last [format %.0f $channel_mouth] um of the [expr {[llength $partition_boxes] - 1}] channels"

# Give each constant load its own tie cell
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Clock pin on the west edge, level with the channel between u_if1 and u_if2
set clock_y [expr {round(($partition_y + 2 * $partition_pitch - $partition_channel / 2) / 0.42) * 0.42}]
place_pin -pin_name smp_clk -layer $pin_layer_sides -location [list 0 $clock_y] -pin_size {0.60 0.20} -force_to_die_boundary

# IF inputs on the west edge, each beside its own partition
dict for {index inst} $partitions {
    set box [$inst getBBox]
    set_io_pin_constraint -pin_names [ports_matching [list if${index}_*]] \
        -region left:[expr {double([$box yMin]) / $dbu}]-[expr {double([$box yMax]) / $dbu}]
}
set_io_pin_constraint -pin_names [ports_matching {smp_rst_n test_mode scan_en}] \
    -region left:[expr {$clock_y - 20}]-[expr {$clock_y + 20}]

# Output stream on the east edge, configuration link on the north
set_io_pin_constraint -pin_names [ports_matching {m_axis_*}] -region right:*
set_io_pin_constraint -pin_names [ports_matching {cfg_* lnk_clk lnk_rst_n}] \
    -region top:[expr {$field_x}]-[expr {$field_x + 2 * $sram_width + $sram_gap}]

# The TopMetal1 straps, 4 um wide, are centred 4 um off the core's west edge and every 20 um
# after it, and each meets the top and bottom rows' rails in a via stack whose Metal2 pad reaches
# 1.945 um either side of the strap's centre (ten cuts and their enclosure). A pin on the north or
# south edge less than 2.26 um from a strap's centre (the pad, the pin's half width and the
# 0.21 um Metal2 space) touches or crowds that stack: in the first routed top four configuration
# pins shorted to it.
set strap_first [expr {$core_margin_x + 4.0}]
set strap_step 20.0
set strap_keepout 2.26
proc off_strap {x} {
    set k [expr {round(($x - $::strap_first) / $::strap_step)}]
    set centre [expr {$::strap_first + $k * $::strap_step}]
    if {abs($x - $centre) >= $::strap_keepout} { return $x }
    if {$x >= $centre} { return [expr {ceil(($centre + $::strap_keepout) / 0.48) * 0.48}] }
    return [expr {floor(($centre - $::strap_keepout) / 0.48) * 0.48}]
}
set strap_exclusions {}
for {set centre $strap_first} {$centre < $die_width} {set centre [expr {$centre + $strap_step}]} {
    foreach edge {top bottom} {
        lappend strap_exclusions -exclude $edge:[format %.2f [expr {max(0.0, $centre - $strap_keepout)}]]-[format %.2f [expr {min($die_width, $centre + $strap_keepout)}]]
    }
}

# Scan inputs above u_if0's scan inputs. Scan outputs on the south edge under the SRAM
# field, where the chains end among the top's own flops: under u_if3 they left a wire from the
# east field to each pin that had to pass round the partition column.
set inst [dict get $partitions 0]
foreach bterm [[$inst getMaster] getMTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} continue
    set pin_x [expr {double([[[$inst findITerm [$bterm getName]] getBBox] xCenter]) / $dbu}]
    # A pin that would crowd a strap's via stack moves one track aside
    set pin_x [off_strap $pin_x]
    place_pin -pin_name "scan_in\[$k\]" -layer $pin_layer_ends -location [list $pin_x $die_height] -pin_size {0.20 0.72} -force_to_die_boundary
}
set scan_outputs [llength [ports_matching {scan_out*}]]
set out_pitch [expr {($die_width - $field_x) / $scan_outputs}]
for {set k 0} {$k < $scan_outputs} {incr k} {
    set pin_x [off_strap [expr {round(($field_x + ($k + 0.5) * $out_pitch) / 0.48) * 0.48}]]
    place_pin -pin_name "scan_out\[$k\]" -layer $pin_layer_ends -location [list $pin_x 0] -pin_size {0.20 0.72} -force_to_die_boundary
}

place_pins -hor_layers $pin_layer_sides -ver_layers $pin_layer_ends -min_distance 2 -min_distance_in_tracks {*}$strap_exclusions

save_stage $build_dir/2_floorplan.odb
