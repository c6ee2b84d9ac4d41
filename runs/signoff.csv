name,figure,value
book_engine,bench_levels,25
book_engine,bench_replay_cycles,134
book_engine,bench_update_cycles,34
book_engine,bench_verdict_latency_cycles,38
book_engine,bench_workload_start_ns,2059
book_engine,cell_area_um2,14225.8
book_engine,core_area_um2,35195
book_engine,die_area_um2,36869.9
book_engine,excepted_endpoints,6899
book_engine,exceptions,20
book_engine,hold_slack_ns,0.009967
book_engine,max_delays_ns,1.25
book_engine,period_ns,1.25
book_engine,power_mw,47.9665
book_engine,setup_slack_ns,-0.003044
book_engine,synth_cells,100232
book_engine,timed_endpoints,93726
book_engine,wire_length_um,1.02915e+06
