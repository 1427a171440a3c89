name,figure,value
lane,bench_latency_cycles,23
lane,bench_mpixels_per_s,432
lane,bench_pix_ready_edges,3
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
lane_eco,bench_latency_cycles,23
lane_eco,bench_mpixels_per_s,432
lane_eco,bench_pix_ready_edges,3
lane_eco,bench_table_load_us,164.1
lane_eco,cell_area_um2,586332
lane_eco,core_area_um2,979740
lane_eco,die_area_um2,1.47685e+06
lane_eco,excepted_endpoints,0
lane_eco,exceptions,3
lane_eco,hold_slack_ns,0.030593
lane_eco,period_ns,9.259
lane_eco,power_mw,7.5137
lane_eco,setup_slack_ns,0.596318
lane_eco,synth_cells,36452
lane_eco,timed_endpoints,16531
lane_eco,wire_length_um,1.78365e+06
top,bench_latency_cycles,23
top,bench_mpixels_per_s,432
top,bench_pix_ready_edges,3
top,bench_table_load_us,164.1
top,cell_area_um2,172141
top,core_area_um2,6.94288e+06
top,die_area_um2,6.99905e+06
top,excepted_endpoints,250
top,exceptions,16
top,hold_slack_ns,0.030087
top,max_delays_ns,9
top,period_ns,9.259
top,power_mw,35.264
top,setup_slack_ns,1.97445
top,synth_cells,3823
top,timed_endpoints,8991
top,wire_length_um,1.59721e+06
top_eco,bench_latency_cycles,23
top_eco,bench_mpixels_per_s,432
top_eco,bench_pix_ready_edges,3
top_eco,bench_table_load_us,164.1
top_eco,cell_area_um2,172783
top_eco,core_area_um2,6.94288e+06
top_eco,die_area_um2,6.99905e+06
top_eco,excepted_endpoints,250
top_eco,exceptions,16
top_eco,hold_slack_ns,0.032038
top_eco,max_delays_ns,9
top_eco,period_ns,9.259
top_eco,power_mw,36.3457
top_eco,setup_slack_ns,1.83863
top_eco,synth_cells,3823
top_eco,timed_endpoints,8991
top_eco,wire_length_um,1.58051e+06
