name,figure,value
rstore,bench_idle_end_ns,4358
rstore,bench_idle_start_ns,2356
rstore,bench_ingress_cycles_1024,64
rstore,bench_partial_end_ns,6059
rstore,bench_partial_start_ns,4244
rstore,bench_workload_end_ns,5122
rstore,bench_workload_start_ns,4033
rstore,cell_area_um2,6056.37
rstore,core_area_um2,137501
rstore,die_area_um2,139662
rstore,excepted_endpoints,344
rstore,exceptions,11
rstore,hold_slack_ns,0.00216
rstore,max_delays_ns,2.8333
rstore,period_ns,0.8333
rstore,power_mw,370.84
rstore,setup_slack_ns,0.002755
rstore,synth_cells,25994
rstore,timed_endpoints,57250
rstore,wire_length_um,869679
rstore_slice,bench_group_latency_cycles,9
rstore_slice,cell_area_um2,5761.29
rstore_slice,core_area_um2,22061.1
rstore_slice,die_area_um2,22720.1
rstore_slice,excepted_endpoints,0
rstore_slice,exceptions,5
rstore_slice,hold_slack_ns,0.003773
rstore_slice,period_ns,0.8333
rstore_slice,power_mw,63.6695
rstore_slice,setup_slack_ns,0.003872
rstore_slice,synth_cells,38297
rstore_slice,timed_endpoints,41130
rstore_slice,wire_length_um,292318
