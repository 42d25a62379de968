# dbbc_bank views for chip integration

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib parasitics.tcl]

# Read and write in the build folder, or in BANK_VIEWS_DIR when it is set
if {[info exists ::env(BANK_VIEWS_DIR)]} {
    set build_dir [file normalize $::env(BANK_VIEWS_DIR)]
    set partition_lef $build_dir/dbbc_if.lef
}

# Load one corner only, with the partition's view of the same corner
set corner $::env(CORNER)
set blocks [list dbbc_if $partition_lef [dict create $corner $partition_dir/dbbc_if_$corner.lib]]
read_kit $blocks [list $corner]
read_db $build_dir/7_eco.odb

# The functional mode's clocks and exceptions only, as in the partition's views: the common
# constraints put an sg13g2_buf_4 driver on every input, clocks included, whose delay would be
# counted into every arc, and the chip derates the view's arcs itself
set ::clock_tree_built 1
read_constraints [lindex $sdc_func 0]
set_propagated_clock [all_clocks]

# Free the test controls, so that the view has the scan arcs for the chip's shift mode too
unset_case_analysis [get_ports {test_mode scan_en}]

# The raw resets enter their own reset_sync and are asynchronous to both clocks, so the view
# carries no check on them
set_false_path -from [get_ports {smp_rst_n lnk_rst_n}]

# Extract with the kit's deck and read the result back, since extract_parasitics alone leaves
# the timer's nets bare. The database is not written after this: extraction drops the router's
# patches from the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/dbbc_bank_$corner.spef
# The view takes its delays at sign-off's capacitance scale for the corner, as the partition's
# views do, and the hand-off takes the scaled SPEF
set cap_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
exec python3 $root_dir/flow/checks/scale_spef.py $build_dir/dbbc_bank_$corner.spef $build_dir/dbbc_bank_${corner}_scaled.spef $cap_factor
read_spef $build_dir/dbbc_bank_${corner}_scaled.spef
require_parasitics

write_timing_model -library_name dbbc_bank_$corner -cell_name dbbc_bank $build_dir/dbbc_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/dbbc_bank_raw.lef
}
puts "flow: wrote the $corner view"
