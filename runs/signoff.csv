name,figure,value
caf,bench_dwell_cycles,39847
caf,cell_area_um2,1.11585e+06
caf,core_area_um2,2.64441e+06
caf,die_area_um2,2.77034e+06
caf,excepted_endpoints,2479
caf,exceptions,16
caf,hold_slack_ns,-0.01241
caf,max_delays_ns,7.5
caf,period_ns,7.5
caf,power_mw,99.8095
caf,setup_slack_ns,-1.63531
caf,synth_cells,58969
caf,timed_endpoints,44596
caf,wire_length_um,4.18619e+06
