name,figure,value
dbbc_if,bench_latency_cycles,44
dbbc_if,cell_area_um2,874243
dbbc_if,core_area_um2,1.32649e+06
dbbc_if,die_area_um2,1.32753e+06
dbbc_if,excepted_endpoints,14770
dbbc_if,exceptions,6
dbbc_if,hold_slack_ns,0.069366
dbbc_if,max_delays_ns,48.333
dbbc_if,period_ns,8.333
dbbc_if,power_mw,64.3558
dbbc_if,setup_slack_ns,0.23789
dbbc_if,synth_cells,28902
dbbc_if,timed_endpoints,43985
dbbc_if,wire_length_um,1.71709e+06
