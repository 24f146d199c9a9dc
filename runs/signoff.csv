name,figure,value
dsync,bench_cycles,18379
dsync,bench_pair_rate_mps,74.252
dsync,bench_payload_words_per_cycle,1
dsync,bench_window_end_ns,95013.6
dsync,bench_window_start_ns,43405.6
dsync,cell_area_um2,2.47267e+06
dsync,core_area_um2,7.95883e+06
dsync,die_area_um2,8.08015e+06
dsync,excepted_endpoints,44115
dsync,exceptions,13
dsync,hold_slack_ns,0.054127
dsync,max_delays_ns,6.4
dsync,period_ns,6.451
dsync,power_mw,227.494
dsync,setup_slack_ns,0.385297
dsync,synth_cells,103030
dsync,timed_endpoints,219532
dsync,wire_length_um,1.02681e+07
dsync_eco,bench_cycles,18379
dsync_eco,bench_pair_rate_mps,74.252
dsync_eco,bench_payload_words_per_cycle,1
dsync_eco,bench_window_end_ns,95013.6
dsync_eco,bench_window_start_ns,43405.6
dsync_eco,cell_area_um2,2.47427e+06
dsync_eco,core_area_um2,7.95883e+06
dsync_eco,die_area_um2,8.08015e+06
dsync_eco,excepted_endpoints,44160
dsync_eco,exceptions,13
dsync_eco,hold_slack_ns,0.052402
dsync_eco,max_delays_ns,6.4
dsync_eco,period_ns,6.451
dsync_eco,power_mw,227.745
dsync_eco,setup_slack_ns,0.362861
dsync_eco,synth_cells,103182
dsync_eco,timed_endpoints,219710
dsync_eco,wire_length_um,1.02857e+07
