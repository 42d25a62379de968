# dbbc_bank scan shift mode

# Both clocks come from the tester at the shift rate, in phase, so chains may pass from one
# to the other through their lockup latches with setup and hold timed
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name lnk_clk -period 40.0 [get_ports lnk_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {smp_clk lnk_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {smp_clk lnk_clk}]

# Hold scan shift on: the raw resets bypass their synchronisers, every flop takes SCD, clock gates open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
