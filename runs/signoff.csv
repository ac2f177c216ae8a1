name,figure,value
lce,bench_full_store_latency_cycles,7
lce,bench_read_return_latency_cycles,3
lce,bench_return_cycles_per_line,4
lce,bench_store_cycles_per_line,4.02
lce,bench_workload_end_ns,8900.1
lce,bench_workload_start_ns,1379.7
lce,cell_area_um2,22153.2
lce,core_area_um2,46579.5
lce,die_area_um2,48502.8
lce,excepted_endpoints,13476
lce,exceptions,19
lce,hold_slack_ns,0.004932
lce,max_delays_ns,32.829
lce,period_ns,0.943
lce,power_mw,104.75
lce,setup_slack_ns,0.005257
lce,synth_cells,123598
lce,timed_endpoints,222369
lce,wire_length_um,1.22599e+06
