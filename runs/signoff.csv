name,figure,value
tagmatch,bench_latency_cycles,11
tagmatch,bench_matches_per_kcycle,572
tagmatch,bench_posts_per_kcycle,125
tagmatch,bench_window_end_ns,4871
tagmatch,bench_window_start_ns,2649
tagmatch,cell_area_um2,13411.6
tagmatch,core_area_um2,32860.8
tagmatch,die_area_um2,34528.2
tagmatch,excepted_endpoints,28766
tagmatch,exceptions,23
tagmatch,hold_slack_ns,0.004405
tagmatch,max_delays_ns,12.777
tagmatch,period_ns,1.111
tagmatch,power_mw,61.1238
tagmatch,setup_slack_ns,-0.009553
tagmatch,synth_cells,84280
tagmatch,timed_endpoints,62286
tagmatch,wire_length_um,633265
