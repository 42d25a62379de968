name,figure,value
dbbc_bank,bench_cycles,105525
dbbc_bank,bench_cycles_per_payload_word,8
dbbc_bank,bench_window_end_ns,826587
dbbc_bank,bench_window_start_ns,280410
dbbc_bank,cell_area_um2,775876
dbbc_bank,core_area_um2,8.78387e+06
dbbc_bank,die_area_um2,8.81676e+06
dbbc_bank,excepted_endpoints,12761
dbbc_bank,exceptions,11
dbbc_bank,hold_slack_ns,0.046839
dbbc_bank,max_delays_ns,48.333
dbbc_bank,period_ns,8.333
dbbc_bank,power_mw,317.768
dbbc_bank,setup_slack_ns,0.578916
dbbc_bank,synth_cells,17005
dbbc_bank,timed_endpoints,40293
dbbc_bank,wire_length_um,2.6868e+06
dbbc_bank_eco1,bench_cycles,105525
dbbc_bank_eco1,bench_cycles_per_payload_word,8
dbbc_bank_eco1,bench_window_end_ns,826587
dbbc_bank_eco1,bench_window_start_ns,280410
dbbc_bank_eco1,cell_area_um2,747663
dbbc_bank_eco1,core_area_um2,8.78387e+06
dbbc_bank_eco1,die_area_um2,8.81676e+06
dbbc_bank_eco1,excepted_endpoints,12987
dbbc_bank_eco1,exceptions,11
dbbc_bank_eco1,hold_slack_ns,0.06257
dbbc_bank_eco1,max_delays_ns,48.333
dbbc_bank_eco1,period_ns,8.333
dbbc_bank_eco1,power_mw,316.94
dbbc_bank_eco1,setup_slack_ns,0.467058
dbbc_bank_eco1,synth_cells,17106
dbbc_bank_eco1,timed_endpoints,40509
dbbc_bank_eco1,wire_length_um,2.68852e+06
dbbc_if,bench_latency_cycles,44
dbbc_if,cell_area_um2,896295
dbbc_if,core_area_um2,1.31727e+06
dbbc_if,die_area_um2,1.32753e+06
dbbc_if,excepted_endpoints,14768
dbbc_if,exceptions,6
dbbc_if,hold_slack_ns,0.066871
dbbc_if,max_delays_ns,48.333
dbbc_if,period_ns,8.333
dbbc_if,power_mw,67.8886
dbbc_if,setup_slack_ns,0.260002
dbbc_if,synth_cells,28902
dbbc_if,timed_endpoints,43984
dbbc_if,wire_length_um,1.75644e+06
