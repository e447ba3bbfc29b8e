name,figure,value
seamark_tl,bench_alt_peer_out_beats_per_kcycle,900
seamark_tl,bench_atomic_issues_per_kcycle,939
seamark_tl,bench_cycles,9113
seamark_tl,bench_in_beats_per_kcycle,805
seamark_tl,bench_out_beats_per_kcycle,805
seamark_tl,bench_read_release_max_cycles,10
seamark_tl,cell_area_um2,26617.3
seamark_tl,core_area_um2,67604.5
seamark_tl,die_area_um2,69890.7
seamark_tl,excepted_endpoints,37479
seamark_tl,exceptions,33
seamark_tl,hold_slack_ns,0.002548
seamark_tl,max_delays_ns,4.8889
seamark_tl,period_ns,1
seamark_tl,power_mw,107.081
seamark_tl,setup_slack_ns,0.005625
seamark_tl,synth_cells,136392
seamark_tl,timed_endpoints,224655
seamark_tl,wire_length_um,1.12097e+06
