name,figure,value
lce,bench_full_store_latency_cycles,7
lce,bench_read_return_latency_cycles,3
lce,bench_return_cycles_per_line,4.012
lce,bench_store_cycles_per_line,4.074
lce,bench_workload_end_ns,8963.3
lce,bench_workload_start_ns,1095.8
lce,cell_area_um2,18824.2
lce,core_area_um2,42123.8
lce,die_area_um2,43953.9
lce,excepted_endpoints,13612
lce,exceptions,19
lce,hold_slack_ns,-0.01709
lce,max_delays_ns,32.829
lce,period_ns,0.943
lce,power_mw,76.7462
lce,setup_slack_ns,-0.018608
lce,synth_cells,111210
lce,timed_endpoints,191321
lce,wire_length_um,1.06218e+06
