name,figure,value
mwt,bench_parents_per_kcycle,335
mwt,cell_area_um2,10311
mwt,core_area_um2,43627.1
mwt,die_area_um2,45450.4
mwt,excepted_endpoints,16
mwt,exceptions,10
mwt,hold_slack_ns,0.010605
mwt,max_delays_ns,13.5294
mwt,period_ns,1.17647
mwt,power_mw,68.6087
mwt,setup_slack_ns,0.042821
mwt,synth_cells,61255
mwt,timed_endpoints,63534
mwt,wire_length_um,722107
mwt_eco,bench_parents_per_kcycle,332
mwt_eco,cell_area_um2,10437.1
mwt_eco,core_area_um2,43627.1
mwt_eco,die_area_um2,45450.4
mwt_eco,excepted_endpoints,16
mwt_eco,exceptions,10
mwt_eco,hold_slack_ns,0.008355
mwt_eco,max_delays_ns,13.5294
mwt_eco,period_ns,1.17647
mwt_eco,power_mw,125.713
mwt_eco,setup_slack_ns,0.066185
mwt_eco,synth_cells,60889
mwt_eco,timed_endpoints,63370
mwt_eco,wire_length_um,715852
