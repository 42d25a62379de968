# dbbc_bank derates, ports and exceptions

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
set lnk_outside [at_mean_arrival lnk_clk]

# IF samples into the west strip registers
set if_inputs [get_ports {if*_i[*] if*_q[*] if*_epoch}]
set_input_delay {*}$smp_outside -max 3.3 $if_inputs
set_input_delay {*}$smp_outside -min 0.0 $if_inputs

# Output stream from the east strip
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$smp_outside -max 3.75 $stream_outputs
set_output_delay {*}$smp_outside -min 0.0 $stream_outputs
set_input_delay {*}$smp_outside -max 3.75 [get_ports m_axis_tready]
set_input_delay {*}$smp_outside -min 0.0 [get_ports m_axis_tready]

# Configuration link into the north strip
set link_inputs [get_ports {cfg_data[*] cfg_first cfg_valid}]
set_input_delay {*}$lnk_outside -max 8.0 $link_inputs
set_input_delay {*}$lnk_outside -min 0.0 $link_inputs
set_output_delay {*}$lnk_outside -max 8.0 [get_ports cfg_ready]
set_output_delay {*}$lnk_outside -min 0.0 [get_ports cfg_ready]

# Scan chains from and to the tester, registered at the top
set_input_delay {*}$smp_outside -max 3.3 [get_ports {scan_in[*]}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {scan_in[*]}]
# Each scan output leaves the last flop of its chain. Chain 7 carries the link clock's flops
# after its lockup latch, so scan_out[7] is timed against lnk_clk; against smp_clk its hold
# read -1.6 ns in shift, where the link tree is about 3 ns shorter.
set smp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$smp_outside -max 3.75 $smp_scan_outputs
set_output_delay {*}$smp_outside -min 0.0 $smp_scan_outputs
set_output_delay {*}$lnk_outside -max 3.75 [get_ports {scan_out[7]}]
set_output_delay {*}$lnk_outside -min 0.0 [get_ports {scan_out[7]}]

# The raw resets are asynchronous and reach only their reset_sync in functional mode. Bound
# each to one sample period of the mode, and drop hold, which has no meaning for an unclocked input.
set reset_bound [get_property [get_clocks smp_clk] period]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {smp_rst_n lnk_rst_n}]
set_false_path -hold -from [get_ports {smp_rst_n lnk_rst_n}]
