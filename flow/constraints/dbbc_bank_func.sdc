# dbbc_bank functional mode

# Sample clock
create_clock -name smp_clk -period 8.333 [get_ports smp_clk]
set_clock_uncertainty -setup 0.25 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# Link clock
create_clock -name lnk_clk -period 16.0 [get_ports lnk_clk]
set_clock_uncertainty -setup 0.25 [get_clocks lnk_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lnk_clk]

# The clocks are asynchronous and meet only in the configuration FIFO, whose Gray pointers
# pass two-flop synchronisers. Bound every crossing to one sample period, so that a pointer
# or the FIFO word it guards arrives within one synchroniser cycle, and drop hold between
# the clocks, which have no fixed phase.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks smp_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks lnk_clk]

# Hold scan test off: test_mode selects the synchronised resets, scan_en the functional data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
