name,figure,value
mwt,bench_parents_per_kcycle,332
mwt,cell_area_um2,10436.9
mwt,core_area_um2,43627.1
mwt,die_area_um2,45450.4
mwt,excepted_endpoints,16
mwt,exceptions,10
mwt,hold_slack_ns,0.004375
mwt,max_delays_ns,13.5294
mwt,period_ns,1.17647
mwt,power_mw,125.713
mwt,setup_slack_ns,0.066183
mwt,synth_cells,60956
mwt,timed_endpoints,63366
mwt,wire_length_um,714931
