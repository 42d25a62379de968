# dbbc_if abstract for the top, written from the routed database so that its arcs carry the insertion

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib parasitics.tcl]

# Load one corner only, so that the view gets that corner's delays
set corner $::env(CORNER)
read_kit {} [list $corner]
read_db $build_dir/6_final.odb

# Clocks without drivers or derates: a driving cell on the clock port would be counted into every
# arc, and the top derates the view's arcs itself
read_constraints [lindex $sdc_func 0]

# Free the test controls, so that the view has the scan arcs for the top's shift mode too
unset_case_analysis [get_ports {test_mode scan_en}]

# The raw reset enters the partition's own reset_sync and is asynchronous at the top, so the
# view carries no check on it; the top bounds the port itself
set_false_path -from [get_ports smp_rst_n]
set_propagated_clock [all_clocks]

# Extract with the kit's deck and read the result back, since extract_parasitics alone leaves the
# timer's nets bare: the first views were written so, and their clock-tree arcs read 1.16 to
# 1.45 ns where flat timing over both levels read 1.7 to 2.1 ns
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/abstract_$corner.spef
# Sign-off extracts once with the nominal deck and times the slow corner with the capacitance
# times 1.12 and the fast corner with it times 0.88. The view takes its delays the same way, so
# that the top's sign-off and flat timing over both levels see the same partition: written from
# nominal wires, the slow view's clock arcs were about 0.19 ns shorter than flat timing read
# from the partition's pin to its flops. The hand-off takes each corner's scaled SPEF.
set cap_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
exec python3 $root_dir/flow/checks/scale_spef.py $build_dir/abstract_$corner.spef $build_dir/abstract_${corner}_scaled.spef $cap_factor
read_spef $build_dir/abstract_${corner}_scaled.spef
require_parasitics

write_timing_model -library_name dbbc_if_$corner -cell_name dbbc_if $build_dir/dbbc_if_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/dbbc_if_raw.lef
}
puts "flow: wrote the $corner view"
