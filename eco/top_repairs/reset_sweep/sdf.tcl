# Link delays for the reset sweep

read_liberty $::env(LIB_SLOW)
read_verilog $::env(OUT_DIR)/cfg_link.v
link_design cfg_link

# Time the clear arcs, which the reset sweep depends on
set sta_preset_clear_arcs_enabled 1

# Clocks of the functional mode, ideal and without a tree
create_clock -name smp_clk -period 8.333 [get_ports smp_clk]
create_clock -name lnk_clk -period 16.0 [get_ports lnk_clk]
set_clock_groups -asynchronous -group smp_clk -group lnk_clk
set_input_transition 0.15 [get_ports {smp_clk lnk_clk}]

# Drive and load the ports as the bank's pins are
set_wire_load_model -name 0_1k
set_driving_cell -lib_cell sg13g2_buf_4 [delete_from_list [all_inputs] [get_ports {smp_clk lnk_clk}]]
set_load 0.020 [all_outputs]
set_input_delay 8.0 -clock lnk_clk [get_ports {cfg_data* cfg_first cfg_valid}]
set_output_delay 8.0 -clock lnk_clk [get_ports cfg_ready]

# Report the worst paths in each clock, then write the delays
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_sdf -no_timestamp -include_typ -digits 4 $::env(OUT_DIR)/cfg_link.sdf
