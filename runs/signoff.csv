name,figure,value
seamark_tl,bench_alt_peer_out_beats_per_kcycle,856
seamark_tl,bench_atomic_issues_per_kcycle,939
seamark_tl,bench_cycles,9040
seamark_tl,bench_in_beats_per_kcycle,801
seamark_tl,bench_out_beats_per_kcycle,801
seamark_tl,bench_read_release_max_cycles,10
seamark_tl,cell_area_um2,26569.6
seamark_tl,core_area_um2,67604.5
seamark_tl,die_area_um2,69890.7
seamark_tl,excepted_endpoints,37424
seamark_tl,exceptions,33
seamark_tl,hold_slack_ns,0.001116
seamark_tl,max_delays_ns,4.8889
seamark_tl,period_ns,1
seamark_tl,power_mw,107.092
seamark_tl,setup_slack_ns,0.000661
seamark_tl,synth_cells,136510
seamark_tl,timed_endpoints,224271
seamark_tl,wire_length_um,1.0937e+06
