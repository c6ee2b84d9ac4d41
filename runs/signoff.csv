name,figure,value
book_engine,bench_levels,25
book_engine,bench_replay_cycles,134
book_engine,bench_update_cycles,34
book_engine,bench_verdict_latency_cycles,38
book_engine,bench_workload_start_ns,2059
book_engine,cell_area_um2,14241.1
book_engine,core_area_um2,35195
book_engine,die_area_um2,36869.9
book_engine,excepted_endpoints,39881
book_engine,exceptions,21
book_engine,hold_slack_ns,0.005728
book_engine,max_delays_ns,1.25
book_engine,period_ns,1.25
book_engine,power_mw,47.9271
book_engine,setup_slack_ns,-0.036253
book_engine,synth_cells,99837
book_engine,timed_endpoints,104720
book_engine,wire_length_um,1.0284e+06
