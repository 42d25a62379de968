# dbbc_if settings

source [file join [file dirname [info script]] .. lib flow.tcl]

set design dbbc_if
set blocks {}
set build_dir $root_dir/build/dbbc_if

# Constraints by mode
set sdc_func {flow/constraints/dbbc_if_func.sdc flow/constraints/dbbc_if_common.sdc}
set sdc_shift {flow/constraints/dbbc_if_shift.sdc flow/constraints/dbbc_if_common.sdc}

# Floorplan
set utilization 0.58
set band_pitch 500.0
set max_channel 30.0
set core_margin_x 0.96

# Layers
set signal_layers {Metal1 Metal2 Metal3 Metal4}
set min_signal_layer Metal2
set max_signal_layer Metal4
set pin_layer_sides Metal3
set pin_layer_ends Metal2

# Placement
set place_density 0.70
