# dbbc_bank settings

source [file join [file dirname [info script]] .. lib flow.tcl]

set design dbbc_bank
set build_dir $root_dir/build/dbbc_bank
set partition_dir $root_dir/build/dbbc_if

# The partition's abstract, with its edge pins opened, and its timing views
set partition_lef $build_dir/dbbc_if.lef
set blocks [list dbbc_if $partition_lef \
    [dict create slow $partition_dir/dbbc_if_slow.lib fast $partition_dir/dbbc_if_fast.lib]]

# The partition's scan chains, one line per element
set partition_chain_file $partition_dir/scan_chains.txt

# Constraints by mode
set sdc_func {flow/constraints/dbbc_bank_func.sdc flow/constraints/dbbc_bank_common.sdc}
set sdc_shift {flow/constraints/dbbc_bank_shift.sdc flow/constraints/dbbc_bank_common.sdc}

# Floorplan, west to east and south to north, in um
set aspect 1.6
set core_margin_x 0.96
set west_strip 30.0
set spine_strip 100.0
set north_strip 40.0
set min_east_strip 300.0
set south_margin 7.56
set partition_channel 30.0
set sram_gap 30.0
set sram_back_gap 1.0
set sram_pin_keepout 40.0
set sram_halo 2.0
set partition_halo 1.0

# Layers
set min_signal_layer Metal2
set max_signal_layer Metal5
set pin_layer_sides Metal3
set pin_layer_ends Metal2

# Placement
set place_density 0.60
