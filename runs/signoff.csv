name,figure,value
lce,bench_full_store_latency_cycles,7
lce,bench_read_return_latency_cycles,3
lce,bench_return_cycles_per_line,4.012
lce,bench_store_cycles_per_line,4.074
lce,bench_workload_end_ns,8963.3
lce,bench_workload_start_ns,1095.8
lce,cell_area_um2,18496.3
lce,core_area_um2,41852.8
lce,die_area_um2,43677
lce,excepted_endpoints,13092
lce,exceptions,19
lce,hold_slack_ns,-0.08552
lce,max_delays_ns,32.829
lce,period_ns,0.943
lce,power_mw,76.0947
lce,setup_slack_ns,-0.541829
lce,synth_cells,111019
lce,timed_endpoints,190145
lce,wire_length_um,1.0681e+06
