# dbbc_if abstract for the top, written from the routed database so that its arcs carry the insertion

source [file join [file dirname [info script]] setup.tcl]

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
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

write_timing_model -library_name dbbc_if_$corner -cell_name dbbc_if $build_dir/dbbc_if_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/dbbc_if.lef
}
puts "flow: wrote the $corner view"
