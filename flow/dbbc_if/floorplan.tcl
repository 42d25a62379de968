# dbbc_if floorplan

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_func
set_approved_cells

# Size the core: the planned rows, and the width from the cell area at the target utilization
set core_height [expr {$rows * $row_height}]
set area [cell_area]
set core_width [expr {ceil($area / $utilization / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height $core_height
puts "floorplan: cell area [format %.0f $area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um, $rows rows"

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x 0 [expr {$die_width - $core_margin_x}] $die_height]

# Lay the rows one track in from the south edge, one row fewer. With rows up to the north and
# south edges, the edge rows' rails, wells and via stacks reached up to 0.39 um past the outline.
# initialize_floorplan moves a core inset to the row grid (IFP-0028), which cost two rows and put
# the floorplan utilization at 58.8%; one track keeps 143 rows and 58.4%.
set core_inset 0.42
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set sites [[lindex [$block getRows] 0] getSiteCount]
foreach row [$block getRows] { odb::dbRow_destroy $row }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set index 0} {$index < $rows - 1} {incr index} {
    set y [expr {round(($core_inset + $index * $row_height) * $dbu)}]
    odb::dbRow_create $block ROW_$index $site [expr {round($core_margin_x * $dbu)}] $y \
        [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $sites [expr {round($site_width * $dbu)}]
}
set core [odb::Rect]
$core init [expr {round($core_margin_x * $dbu)}] [expr {round($core_inset * $dbu)}] \
    [expr {round($core_margin_x * $dbu) + $sites * round($site_width * $dbu)}] [expr {$y + round($row_height * $dbu)}]
$block setCoreArea $core
puts "floorplan: [expr {$rows - 1}] rows from [format %.2f $core_inset] um"
make_cell_tracks {Metal1 Metal2 Metal3 Metal4 Metal5}

# Give each constant load its own tie cell
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Place the clock pin at the middle of the east edge
set clock_y [snap [expr {$die_height / 2}] 0.42]
place_pin -pin_name smp_clk -layer $pin_layer_sides -location [list $die_width $clock_y] -pin_size {0.60 0.20} -force_to_die_boundary

# Place each chain's ends at one x, scan_in on the north edge and scan_out on the south, so that
# the links between stacked partitions run straight across the channel
for {set k 0} {$k < 8} {incr k} {
    set scan_x [snap [expr {($k + 0.5) * $die_width / 8}] $site_width]
    place_pin -pin_name "scan_in\[$k\]" -layer $pin_layer_ends -location [list $scan_x $die_height] -pin_size {0.20 0.60} -force_to_die_boundary
    place_pin -pin_name "scan_out\[$k\]" -layer $pin_layer_ends -location [list $scan_x 0] -pin_size {0.20 0.60} -force_to_die_boundary
}

# Constrain the other pins to their sides
set_io_pin_constraint -pin_names [ports_matching {if_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {ch_* reg_* stat_* smp_rst_n test_mode scan_en}] -region right:*
place_pins -hor_layers $pin_layer_sides -ver_layers $pin_layer_ends -min_distance 2 -min_distance_in_tracks

save_stage $build_dir/2_floorplan.odb
