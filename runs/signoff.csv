name,figure,value
iocaste_mra,bench_completion_latency_cycles,10
iocaste_mra,bench_cycles,174338
iocaste_mra,bench_hot_bank_updates_per_cycle,2
iocaste_mra,bench_updates_per_cycle,4.943
iocaste_mra,bench_workload_end_ns,82078.5
iocaste_mra,bench_workload_start_ns,72078.5
iocaste_mra,cell_area_um2,9410.06
iocaste_mra,core_area_um2,32673.9
iocaste_mra,die_area_um2,33199.8
iocaste_mra,excepted_endpoints,356
iocaste_mra,exceptions,8
iocaste_mra,hold_slack_ns,0.006075
iocaste_mra,max_delays_ns,1
iocaste_mra,period_ns,1
iocaste_mra,power_mw,40.3633
iocaste_mra,setup_slack_ns,0.007644
iocaste_mra,synth_cells,43568
iocaste_mra,timed_endpoints,42954
iocaste_mra,wire_length_um,452171
