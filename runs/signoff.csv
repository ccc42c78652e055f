name,figure,value
idu_tile,bench_copy_latency_cycles,13
idu_tile,bench_copy_uops_per_kilocycle,3180
idu_tile,bench_instructions_per_kilocycle,8000
idu_tile,bench_latency_cycles,13
idu_tile,bench_uops_per_kilocycle,8000
idu_tile,bench_workload_end_ns,1436
idu_tile,bench_workload_start_ns,260
idu_tile,cell_area_um2,1278.02
idu_tile,core_area_um2,2077.36
idu_tile,die_area_um2,2179.13
idu_tile,excepted_endpoints,0
idu_tile,exceptions,3
idu_tile,hold_slack_ns,0.00872
idu_tile,period_ns,1.176
idu_tile,power_mw,2.58492
idu_tile,setup_slack_ns,0.017266
idu_tile,synth_cells,6443
idu_tile,timed_endpoints,8589
idu_tile,wire_length_um,45167.5
idu_top,bench_copy_latency_cycles,13
idu_top,bench_copy_uops_per_kilocycle,3180
idu_top,bench_instructions_per_kilocycle,8000
idu_top,bench_latency_cycles,13
idu_top,bench_uops_per_kilocycle,8000
idu_top,bench_workload_end_ns,1436
idu_top,bench_workload_start_ns,260
idu_top,cell_area_um2,3657.13
idu_top,core_area_um2,37542.9
idu_top,die_area_um2,37988.9
idu_top,excepted_endpoints,158
idu_top,exceptions,9
idu_top,hold_slack_ns,0.012314
idu_top,max_delays_ns,1.176
idu_top,period_ns,1.176
idu_top,power_mw,29.9963
idu_top,setup_slack_ns,0.010373
idu_top,synth_cells,14436
idu_top,timed_endpoints,13348
idu_top,wire_length_um,465647
