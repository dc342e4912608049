name,figure,value
pow_slice,bench_free_lock_latency_cycles,6
pow_slice,bench_saturated_descriptors_per_cycle,0.5
pow_slice,cell_area_um2,9243.44
pow_slice,core_area_um2,23095.3
pow_slice,die_area_um2,23796.3
pow_slice,excepted_endpoints,0
pow_slice,exceptions,1
pow_slice,hold_slack_ns,0.011548
pow_slice,period_ns,1.111
pow_slice,power_mw,24.1557
pow_slice,setup_slack_ns,0.054706
pow_slice,synth_cells,39461
pow_slice,timed_endpoints,56294
pow_slice,wire_length_um,456084
pow_top,bench_cycles,5695
pow_top,bench_descriptors_per_cycle,2
pow_top,bench_storm_window_end_ns,3795.7
pow_top,bench_storm_window_start_ns,462.7
pow_top,cell_area_um2,13241.3
pow_top,core_area_um2,297223
pow_top,die_area_um2,300004
pow_top,excepted_endpoints,32
pow_top,exceptions,5
pow_top,hold_slack_ns,0.009503
pow_top,max_delays_ns,13.333
pow_top,period_ns,1.111
pow_top,power_mw,223.381
pow_top,setup_slack_ns,0.033898
pow_top,synth_cells,45477
pow_top,timed_endpoints,95726
pow_top,wire_length_um,1.7551e+06
