# dbbc_if functional mode

# Sample clock
create_clock -name smp_clk -period 8.333 [get_ports smp_clk]
set_clock_uncertainty -setup 0.25 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# Hold scan test off: test_mode selects the synchronised reset, scan_en the functional data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
