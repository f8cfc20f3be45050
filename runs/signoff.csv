name,figure,value
caf,bench_dwell_cycles,39847
caf,cell_area_um2,1.11617e+06
caf,core_area_um2,2.64441e+06
caf,die_area_um2,2.77034e+06
caf,excepted_endpoints,2483
caf,exceptions,16
caf,hold_slack_ns,-0.119096
caf,max_delays_ns,7.5
caf,period_ns,7.5
caf,power_mw,98.2927
caf,setup_slack_ns,-1.35576
caf,synth_cells,58969
caf,timed_endpoints,44598
caf,wire_length_um,3.95135e+06
