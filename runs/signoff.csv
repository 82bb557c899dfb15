name,figure,value
tagmatch,bench_latency_cycles,15
tagmatch,bench_matches_per_kcycle,562
tagmatch,bench_posts_per_kcycle,125
tagmatch,bench_window_end_ns,4897
tagmatch,bench_window_start_ns,2675
tagmatch,cell_area_um2,15625
tagmatch,core_area_um2,32860.8
tagmatch,die_area_um2,34528.2
tagmatch,excepted_endpoints,30838
tagmatch,exceptions,23
tagmatch,hold_slack_ns,0.008661
tagmatch,max_delays_ns,12.777
tagmatch,period_ns,1.111
tagmatch,power_mw,65.6641
tagmatch,setup_slack_ns,0.000434
tagmatch,synth_cells,98751
tagmatch,timed_endpoints,66903
tagmatch,wire_length_um,829175
