name,figure,value
caf,bench_dwell_cycles,39848
caf,cell_area_um2,1.19925e+06
caf,core_area_um2,2.64441e+06
caf,die_area_um2,2.77034e+06
caf,excepted_endpoints,2479
caf,exceptions,16
caf,hold_slack_ns,0.063611
caf,max_delays_ns,7.5
caf,period_ns,7.5
caf,power_mw,99.7173
caf,setup_slack_ns,0.027014
caf,synth_cells,59231
caf,timed_endpoints,45384
caf,wire_length_um,4.14554e+06
