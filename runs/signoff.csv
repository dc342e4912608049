name,figure,value
pow_slice,bench_free_lock_latency_cycles,6
pow_slice,bench_saturated_descriptors_per_cycle,0.5
pow_slice,cell_area_um2,9265.53
pow_slice,core_area_um2,23095.3
pow_slice,die_area_um2,23796.3
pow_slice,excepted_endpoints,0
pow_slice,exceptions,1
pow_slice,hold_slack_ns,0.011552
pow_slice,period_ns,1.111
pow_slice,power_mw,24.0389
pow_slice,setup_slack_ns,0.037747
pow_slice,synth_cells,39542
pow_slice,timed_endpoints,56540
pow_slice,wire_length_um,429973
pow_top,bench_cycles,5695
pow_top,bench_descriptors_per_cycle,2
pow_top,bench_storm_window_end_ns,3795.7
pow_top,bench_storm_window_start_ns,462.7
pow_top,cell_area_um2,12769.2
pow_top,core_area_um2,297223
pow_top,die_area_um2,300004
pow_top,excepted_endpoints,24
pow_top,exceptions,5
pow_top,hold_slack_ns,0.010123
pow_top,max_delays_ns,11.111
pow_top,period_ns,1.111
pow_top,power_mw,220.238
pow_top,setup_slack_ns,0.02993
pow_top,synth_cells,45497
pow_top,timed_endpoints,95888
pow_top,wire_length_um,1.66529e+06
