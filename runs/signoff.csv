name,figure,value
lce,bench_full_store_latency_cycles,7
lce,bench_read_return_latency_cycles,3
lce,bench_return_cycles_per_line,4
lce,bench_store_cycles_per_line,4.03
lce,bench_workload_end_ns,8919
lce,bench_workload_start_ns,1379.7
lce,cell_area_um2,21999
lce,core_area_um2,46294.4
lce,die_area_um2,48212
lce,excepted_endpoints,13404
lce,exceptions,19
lce,hold_slack_ns,0.005192
lce,max_delays_ns,32.829
lce,period_ns,0.943
lce,power_mw,104.883
lce,setup_slack_ns,0.006891
lce,synth_cells,122423
lce,timed_endpoints,222621
lce,wire_length_um,1.2113e+06
