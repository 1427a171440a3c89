name,figure,value
lane,bench_latency_cycles,23
lane,bench_mpixels_per_s,432.2
lane,bench_table_load_us,164.1
lane,cell_area_um2,586111
lane,core_area_um2,979740
lane,die_area_um2,1.47685e+06
lane,excepted_endpoints,0
lane,exceptions,3
lane,hold_slack_ns,0.030534
lane,period_ns,9.259
lane,power_mw,7.28685
lane,setup_slack_ns,1.0496
lane,synth_cells,36452
lane,timed_endpoints,16531
lane,wire_length_um,1.78335e+06
top,bench_latency_cycles,23
top,bench_mpixels_per_s,432.2
top,bench_table_load_us,164.1
top,cell_area_um2,167300
top,core_area_um2,6.94288e+06
top,die_area_um2,6.99905e+06
top,excepted_endpoints,254
top,exceptions,16
top,hold_slack_ns,0.03936
top,max_delays_ns,9
top,period_ns,9.259
top,power_mw,35.2945
top,setup_slack_ns,1.46408
top,synth_cells,3663
top,timed_endpoints,9152
top,wire_length_um,1.57626e+06
