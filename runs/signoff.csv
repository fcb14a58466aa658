name,figure,value
mwt,bench_parents_per_kcycle,332
mwt,cell_area_um2,11272.6
mwt,core_area_um2,43627.1
mwt,die_area_um2,45450.4
mwt,excepted_endpoints,16
mwt,exceptions,10
mwt,hold_slack_ns,0.00012
mwt,max_delays_ns,13.5294
mwt,period_ns,1.17647
mwt,power_mw,126.847
mwt,setup_slack_ns,0.022828
mwt,synth_cells,62000
mwt,timed_endpoints,63366
mwt,wire_length_um,712558
