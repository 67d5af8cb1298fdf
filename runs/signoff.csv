name,figure,value
iocaste_mra,bench_completion_latency_cycles,10
iocaste_mra,bench_cycles,204168
iocaste_mra,bench_hot_bank_updates_per_cycle,2
iocaste_mra,bench_updates_per_cycle,4.904
iocaste_mra,bench_workload_end_ns,91436.5
iocaste_mra,bench_workload_start_ns,81436.5
iocaste_mra,cell_area_um2,9403.02
iocaste_mra,core_area_um2,32673.9
iocaste_mra,die_area_um2,33199.8
iocaste_mra,excepted_endpoints,360
iocaste_mra,exceptions,8
iocaste_mra,hold_slack_ns,0.00698
iocaste_mra,max_delays_ns,1
iocaste_mra,period_ns,1
iocaste_mra,power_mw,39.8797
iocaste_mra,setup_slack_ns,0.0163
iocaste_mra,synth_cells,43939
iocaste_mra,timed_endpoints,42954
iocaste_mra,wire_length_um,448974
