name,figure,value
dsync,bench_cycles,18379
dsync,bench_pair_rate_mps,74.252
dsync,bench_payload_words_per_cycle,1
dsync,bench_window_end_ns,95013.6
dsync,bench_window_start_ns,43405.6
dsync,cell_area_um2,2.28047e+06
dsync,core_area_um2,7.95883e+06
dsync,die_area_um2,8.08015e+06
dsync,excepted_endpoints,44709
dsync,exceptions,13
dsync,hold_slack_ns,0.081719
dsync,max_delays_ns,6.4
dsync,period_ns,6.451
dsync,power_mw,116.296
dsync,setup_slack_ns,0.442506
dsync,synth_cells,70933
dsync,timed_endpoints,217016
dsync,wire_length_um,9.39535e+06
