name,figure,value
rebuild_engine,bench_alternation_interval_cycles,9.79
rebuild_engine,bench_alternation_near_64_cycles,10
rebuild_engine,bench_alternation_steady_interval_cycles,10
rebuild_engine,bench_full_interval_cycles,17.55
rebuild_engine,bench_full_steady_interval_cycles,17.993
rebuild_engine,bench_interval_cycles,9.96
rebuild_engine,bench_latency_cycles,38
rebuild_engine,bench_link_accesses_per_update,0.18
rebuild_engine,bench_measure_end_ns,14345.4
rebuild_engine,bench_measure_start_ns,10688.5
rebuild_engine,bench_rotation_interval_cycles,9.9
rebuild_engine,bench_rotation_steady_interval_cycles,10
rebuild_engine,bench_steady_interval_cycles,10
rebuild_engine,bench_sustained_interval_cycles,10
rebuild_engine,cell_area_um2,20915
rebuild_engine,core_area_um2,84214.1
rebuild_engine,die_area_um2,87797.3
rebuild_engine,excepted_endpoints,1804
rebuild_engine,exceptions,8
rebuild_engine,hold_slack_ns,0.0052
rebuild_engine,max_delays_ns,10.909
rebuild_engine,period_ns,0.909
rebuild_engine,power_mw,104.041
rebuild_engine,setup_slack_ns,0.013157
rebuild_engine,synth_cells,109535
rebuild_engine,timed_endpoints,115168
rebuild_engine,wire_length_um,1.12246e+06
