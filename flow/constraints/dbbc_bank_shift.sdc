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

# In shift, scan_en holds every flop on its scan input, so no flop captures on its D pin. The
# two clocks meet on D pins only in the configuration link, where link-clock registers feed the
# sample-clock synchronisers' first stages and the FIFO's read word. Timed in phase in this mode
# those paths read a hold miss of about 2.9 ns, since the link tree is about 3 ns shorter than
# the sample tree, yet no D pin captures while scan_en is 1. Drop hold on the link-to-sample
# paths through a D pin there; their setup stays timed, hold between flops of one clock stays,
# and the chains' own crossings, which end on SCD pins and lockup latches, keep both checks.
set_false_path -hold -from [get_clocks lnk_clk] -through [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" u_cfg_link.*] -filter "lib_pin_name == D"] -to [get_clocks smp_clk]
