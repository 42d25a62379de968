# Worst paths through the channel enable ECO

# Read the ECO top as its sign-off run left it, with the partition's timing views
set root_dir [file normalize [file join [file dirname [info script]] .. .. ..]]
set run_dir [file normalize $::env(ECO_OUT)]
set corner $::env(CORNER)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib dbbc_if_slow.lib}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib dbbc_if_fast.lib}
}
lassign [dict get $libs $corner] cells sram partition
foreach path [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells $kit_dir/sg13g2_sram/lib/$sram \
        $root_dir/build/dbbc_if/$partition $run_dir/layout/final.odb $run_dir/parasitics/$corner.spef] {
    if {![file exists $path]} {
        puts "eco_paths: FAIL: missing $path"
        exit 1
    }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells
read_liberty $kit_dir/sg13g2_sram/lib/$sram
read_liberty $root_dir/build/dbbc_if/$partition
read_db $run_dir/layout/final.odb
read_spef $run_dir/parasitics/$corner.spef
set ::clock_tree_built 1
foreach file {flow/constraints/dbbc_bank_func.sdc flow/constraints/dbbc_bank_common.sdc} {
    read_sdc $root_dir/$file
}
set_propagated_clock [all_clocks]

# New flops and gates, by the names that the ECO gave them
set flops [get_cells -quiet {u_block_path.gen_part*.gen_tuner*.active_reg u_block_path.gen_part*.gen_tuner*.u_packer.enable_reg}]
set gates [get_cells -quiet eco_ce_*]
if {[llength $flops] != 32 || [llength $gates] < 88} {
    puts "eco_paths: FAIL: found [llength $flops] new flops and [llength $gates] new gates"
    exit 1
}
set kind [expr {[string match slow* $corner] ? "max" : "min"}]
puts "eco_paths: $corner, [llength $flops] new flops and [llength $gates] new gates, $kind paths"

# Report the worst paths into and through the new cells
report_checks -path_delay $kind -to [get_pins -of_objects $flops -filter "direction == input"] \
    -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay $kind -through [get_pins -of_objects $gates -filter "direction == output"] \
    -group_path_count 3 -digits 3
