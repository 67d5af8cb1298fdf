name,figure,value
iocaste_mra,bench_completion_latency_cycles,10
iocaste_mra,bench_cycles,169218
iocaste_mra,bench_updates_per_cycle,4.928
iocaste_mra,bench_workload_end_ns,76961.5
iocaste_mra,bench_workload_start_ns,66961.5
iocaste_mra,cell_area_um2,9702.55
iocaste_mra,core_area_um2,32673.9
iocaste_mra,die_area_um2,33199.8
iocaste_mra,excepted_endpoints,356
iocaste_mra,exceptions,8
iocaste_mra,hold_slack_ns,0.00768
iocaste_mra,max_delays_ns,1
iocaste_mra,period_ns,1
iocaste_mra,power_mw,55.6179
iocaste_mra,setup_slack_ns,0.013587
iocaste_mra,synth_cells,49242
iocaste_mra,timed_endpoints,41930
iocaste_mra,wire_length_um,460118
