name,figure,value
tagmatch,bench_latency_cycles,13
tagmatch,bench_matches_per_kcycle,581
tagmatch,bench_posts_per_kcycle,125
tagmatch,bench_window_end_ns,8461
tagmatch,bench_window_start_ns,1795
tagmatch,cell_area_um2,16533.4
tagmatch,core_area_um2,32860.8
tagmatch,die_area_um2,34528.2
tagmatch,excepted_endpoints,31600
tagmatch,exceptions,23
tagmatch,hold_slack_ns,0.005628
tagmatch,max_delays_ns,12.777
tagmatch,period_ns,1.111
tagmatch,power_mw,65.35
tagmatch,setup_slack_ns,0.000136
tagmatch,synth_cells,105634
tagmatch,timed_endpoints,68716
tagmatch,wire_length_um,869877
