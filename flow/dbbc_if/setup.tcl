# dbbc_if settings

source [file join [file dirname [info script]] .. lib flow.tcl]

set design dbbc_if
set blocks {}
set build_dir $root_dir/build/dbbc_if

# Constraints by mode
set sdc_func {flow/constraints/dbbc_if_func.sdc flow/constraints/dbbc_if_common.sdc}
set sdc_shift {flow/constraints/dbbc_if_shift.sdc flow/constraints/dbbc_if_common.sdc}

# Floorplan
# 144 rows of 3.78 um (544.32 um) and a 30 um channel make a band pitch of 574.32 um. The
# partition column, not the SRAM bands, sets the die width, so this taller and narrower partition
# brings the 1.6:1 outline to about 3,750 x 2,345 um, from 4,107 x 2,567 um at 125 rows in a
# 500 um pitch; the die is smallest near 143 to 144 rows.
set utilization 0.58
set rows 144
set row_height 3.78
set site_width 0.48
set max_channel 30.0
set band_pitch [expr {$rows * $row_height + $max_channel}]
set core_margin_x 0.96

# Layers
set signal_layers {Metal1 Metal2 Metal3 Metal4}
set min_signal_layer Metal2
set max_signal_layer Metal4
set pin_layer_sides Metal3
set pin_layer_ends Metal2

# Setup margin of the repairs after the tree, in ns. At the top the partition's clock pin sees the
# top's tree, so a path that meets by a few picoseconds alone can fail in one instance and pass in
# another under flat timing; the margin keeps every internal path positive in all four instances
# with either cell Liberty.
set setup_margin 0.1

# Placement
set place_density 0.70
