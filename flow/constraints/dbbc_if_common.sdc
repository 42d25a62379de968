# dbbc_if derates, ports and exceptions

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival smp_clk]

# Every port below is registered next to its pin on both sides of the edge, so one period,
# 8.333 ns less 0.25 ns uncertainty, leaves 8.08 ns to split between the levels. The partition's
# side (port buffer, at most 30 um of wire and the register's setup, or clock to output and the
# output buffer) takes about 1 ns at the slow corner, and it keeps 4.08 ns. The top gets 4.0 ns
# for its side: clock to output of its register, the buffered wire from the west strip, the
# spine or the east strip (up to 3 mm for the statistics port), and the 0.7 ns skew window
# between the levels. That is more than the top's own pad-facing ports get (3.3 ns in,
# 3.75 ns out), because its longest wires lie on these paths.
set partition_in 4.0
set partition_out 4.0

# IF samples from the west strip
set if_inputs [get_ports {if_i[*] if_q[*] if_epoch}]
set_input_delay {*}$smp_outside -max $partition_in $if_inputs
set_input_delay {*}$smp_outside -min 0.0 $if_inputs

# Channel samples to the packers in the spine
set ch_outputs [get_ports {ch_data[*] ch_valid ch_epoch ch_restart}]
set_output_delay {*}$smp_outside -max $partition_out $ch_outputs
set_output_delay {*}$smp_outside -min 0.0 $ch_outputs

# Register bus from the configuration link
set reg_inputs [get_ports {reg_wr reg_addr[*] reg_wdata[*] reg_apply}]
set_input_delay {*}$smp_outside -max $partition_in $reg_inputs
set_input_delay {*}$smp_outside -min 0.0 $reg_inputs
set_output_delay {*}$smp_outside -max $partition_out [get_ports {reg_status[*]}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {reg_status[*]}]

# Statistics port to the east strip
set stat_inputs [get_ports {stat_addr[*] stat_done}]
set stat_outputs [get_ports {stat_rdata[*] stat_valid}]
set_input_delay {*}$smp_outside -max $partition_in $stat_inputs
set_input_delay {*}$smp_outside -min 0.0 $stat_inputs
set_output_delay {*}$smp_outside -max $partition_out $stat_outputs
set_output_delay {*}$smp_outside -min 0.0 $stat_outputs

# Scan chains from and to the neighbouring partitions over the 30 um channels
set_input_delay {*}$smp_outside -max $partition_in [get_ports {scan_in[*]}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$smp_outside -max $partition_out [get_ports {scan_out[*]}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {scan_out[*]}]

# The raw reset is asynchronous and reaches only reset_sync in functional mode. Bound it to
# one period of the mode's clock, and drop hold, which has no meaning for an unclocked input.
set reset_bound [get_property [get_clocks smp_clk] period]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]
