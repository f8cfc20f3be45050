name,figure,value
caf,bench_dwell_cycles,39847
caf,cell_area_um2,1.16835e+06
caf,core_area_um2,2.64441e+06
caf,die_area_um2,2.77034e+06
caf,excepted_endpoints,2481
caf,exceptions,16
caf,hold_slack_ns,0.03844
caf,max_delays_ns,7.5
caf,period_ns,7.5
caf,power_mw,99.1312
caf,setup_slack_ns,-0.393871
caf,synth_cells,59023
caf,timed_endpoints,44867
caf,wire_length_um,4.17955e+06
