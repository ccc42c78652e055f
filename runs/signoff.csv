name,figure,value
idu_tile,bench_copy_latency_cycles,8
idu_tile,bench_copy_uops_per_kilocycle,8000
idu_tile,bench_instructions_per_kilocycle,8000
idu_tile,bench_latency_cycles,8
idu_tile,bench_uops_per_kilocycle,8000
idu_tile,bench_workload_end_ns,1496
idu_tile,bench_workload_latency_cycles,6
idu_tile,bench_workload_start_ns,320
idu_tile,cell_area_um2,1625.82
idu_tile,core_area_um2,2569.77
idu_tile,die_area_um2,2682.79
idu_tile,excepted_endpoints,0
idu_tile,exceptions,3
idu_tile,hold_slack_ns,0.008626
idu_tile,period_ns,1.176
idu_tile,power_mw,3.00486
idu_tile,setup_slack_ns,0.0157
idu_tile,synth_cells,7102
idu_tile,timed_endpoints,13982
idu_tile,wire_length_um,56413.8
idu_tile_eco,bench_copy_latency_cycles,8
idu_tile_eco,bench_copy_uops_per_kilocycle,8000
idu_tile_eco,bench_instructions_per_kilocycle,8000
idu_tile_eco,bench_latency_cycles,8
idu_tile_eco,bench_uops_per_kilocycle,8000
idu_tile_eco,bench_workload_end_ns,1496
idu_tile_eco,bench_workload_latency_cycles,6
idu_tile_eco,bench_workload_start_ns,320
idu_tile_eco,cell_area_um2,1629.17
idu_tile_eco,core_area_um2,2569.77
idu_tile_eco,die_area_um2,2682.79
idu_tile_eco,excepted_endpoints,0
idu_tile_eco,exceptions,3
idu_tile_eco,hold_slack_ns,0.008639
idu_tile_eco,period_ns,1.176
idu_tile_eco,power_mw,2.92429
idu_tile_eco,setup_slack_ns,0.017445
idu_tile_eco,synth_cells,7130
idu_tile_eco,timed_endpoints,13982
idu_tile_eco,wire_length_um,56564.3
idu_tile_metal,bench_copy_latency_cycles,8
idu_tile_metal,bench_copy_uops_per_kilocycle,8000
idu_tile_metal,bench_instructions_per_kilocycle,8000
idu_tile_metal,bench_latency_cycles,8
idu_tile_metal,bench_uops_per_kilocycle,8000
idu_tile_metal,bench_workload_end_ns,1496
idu_tile_metal,bench_workload_latency_cycles,6
idu_tile_metal,bench_workload_start_ns,320
idu_tile_metal,cell_area_um2,1626.92
idu_tile_metal,core_area_um2,2569.77
idu_tile_metal,die_area_um2,2682.79
idu_tile_metal,excepted_endpoints,0
idu_tile_metal,exceptions,3
idu_tile_metal,hold_slack_ns,0.008962
idu_tile_metal,period_ns,1.176
idu_tile_metal,power_mw,2.90054
idu_tile_metal,setup_slack_ns,0.013474
idu_tile_metal,synth_cells,7123
idu_tile_metal,timed_endpoints,13982
idu_tile_metal,wire_length_um,57098.6
idu_tile_r12,bench_copy_latency_cycles,8
idu_tile_r12,bench_copy_uops_per_kilocycle,8000
idu_tile_r12,bench_instructions_per_kilocycle,8000
idu_tile_r12,bench_latency_cycles,8
idu_tile_r12,bench_uops_per_kilocycle,8000
idu_tile_r12,bench_workload_end_ns,1496
idu_tile_r12,bench_workload_latency_cycles,6
idu_tile_r12,bench_workload_start_ns,320
idu_tile_r12,cell_area_um2,1625.82
idu_tile_r12,core_area_um2,2569.77
idu_tile_r12,die_area_um2,2682.79
idu_tile_r12,excepted_endpoints,0
idu_tile_r12,exceptions,3
idu_tile_r12,hold_slack_ns,0.008626
idu_tile_r12,period_ns,1.176
idu_tile_r12,power_mw,2.92125
idu_tile_r12,setup_slack_ns,0.0157
idu_tile_r12,synth_cells,7102
idu_tile_r12,timed_endpoints,13982
idu_tile_r12,wire_length_um,56413.8
idu_tile_r16,bench_copy_latency_cycles,8
idu_tile_r16,bench_copy_uops_per_kilocycle,8000
idu_tile_r16,bench_instructions_per_kilocycle,8000
idu_tile_r16,bench_latency_cycles,8
idu_tile_r16,bench_uops_per_kilocycle,8000
idu_tile_r16,bench_workload_end_ns,1496
idu_tile_r16,bench_workload_latency_cycles,6
idu_tile_r16,bench_workload_start_ns,320
idu_tile_r16,cell_area_um2,1626.92
idu_tile_r16,core_area_um2,2569.77
idu_tile_r16,die_area_um2,2682.79
idu_tile_r16,excepted_endpoints,0
idu_tile_r16,exceptions,3
idu_tile_r16,hold_slack_ns,0.008962
idu_tile_r16,period_ns,1.176
idu_tile_r16,power_mw,3.00703
idu_tile_r16,setup_slack_ns,0.013474
idu_tile_r16,synth_cells,7123
idu_tile_r16,timed_endpoints,13982
idu_tile_r16,wire_length_um,57098.6
idu_top,bench_copy_latency_cycles,8
idu_top,bench_copy_uops_per_kilocycle,8000
idu_top,bench_instructions_per_kilocycle,8000
idu_top,bench_latency_cycles,8
idu_top,bench_uops_per_kilocycle,8000
idu_top,bench_workload_end_ns,1496
idu_top,bench_workload_latency_cycles,6
idu_top,bench_workload_start_ns,320
idu_top,cell_area_um2,6466.45
idu_top,core_area_um2,47102.1
idu_top,die_area_um2,47597.3
idu_top,excepted_endpoints,142
idu_top,exceptions,9
idu_top,hold_slack_ns,0.015656
idu_top,max_delays_ns,1.176
idu_top,period_ns,1.176
idu_top,power_mw,36.5532
idu_top,setup_slack_ns,0.046694
idu_top,synth_cells,31825
idu_top,timed_endpoints,13856
idu_top,wire_length_um,930701
idu_top_eco,bench_copy_latency_cycles,8
idu_top_eco,bench_copy_uops_per_kilocycle,8000
idu_top_eco,bench_instructions_per_kilocycle,8000
idu_top_eco,bench_latency_cycles,8
idu_top_eco,bench_uops_per_kilocycle,8000
idu_top_eco,bench_workload_end_ns,1496
idu_top_eco,bench_workload_latency_cycles,6
idu_top_eco,bench_workload_start_ns,320
idu_top_eco,cell_area_um2,6255.55
idu_top_eco,core_area_um2,47102.1
idu_top_eco,die_area_um2,47597.3
idu_top_eco,excepted_endpoints,166
idu_top_eco,exceptions,9
idu_top_eco,hold_slack_ns,0.015656
idu_top_eco,max_delays_ns,1.176
idu_top_eco,period_ns,1.176
idu_top_eco,power_mw,36.5837
idu_top_eco,setup_slack_ns,0.046616
idu_top_eco,synth_cells,31960
idu_top_eco,timed_endpoints,13856
idu_top_eco,wire_length_um,931396
idu_top_metal,bench_copy_latency_cycles,8
idu_top_metal,bench_copy_uops_per_kilocycle,8000
idu_top_metal,bench_instructions_per_kilocycle,8000
idu_top_metal,bench_latency_cycles,8
idu_top_metal,bench_uops_per_kilocycle,8000
idu_top_metal,bench_workload_end_ns,1496
idu_top_metal,bench_workload_latency_cycles,6
idu_top_metal,bench_workload_start_ns,320
idu_top_metal,cell_area_um2,6341.53
idu_top_metal,core_area_um2,47102.1
idu_top_metal,die_area_um2,47597.3
idu_top_metal,excepted_endpoints,142
idu_top_metal,exceptions,9
idu_top_metal,hold_slack_ns,0.01292
idu_top_metal,max_delays_ns,1.176
idu_top_metal,period_ns,1.176
idu_top_metal,power_mw,36.5188
idu_top_metal,setup_slack_ns,0.029059
idu_top_metal,synth_cells,31965
idu_top_metal,timed_endpoints,13856
idu_top_metal,wire_length_um,918518
idu_top_r12,bench_copy_latency_cycles,8
idu_top_r12,bench_copy_uops_per_kilocycle,8000
idu_top_r12,bench_instructions_per_kilocycle,8000
idu_top_r12,bench_latency_cycles,8
idu_top_r12,bench_uops_per_kilocycle,8000
idu_top_r12,bench_workload_end_ns,1496
idu_top_r12,bench_workload_latency_cycles,6
idu_top_r12,bench_workload_start_ns,320
idu_top_r12,cell_area_um2,6245.82
idu_top_r12,core_area_um2,47102.1
idu_top_r12,die_area_um2,47597.3
idu_top_r12,excepted_endpoints,166
idu_top_r12,exceptions,9
idu_top_r12,hold_slack_ns,0.015656
idu_top_r12,max_delays_ns,1.176
idu_top_r12,period_ns,1.176
idu_top_r12,power_mw,36.5532
idu_top_r12,setup_slack_ns,0.046694
idu_top_r12,synth_cells,31980
idu_top_r12,timed_endpoints,13856
idu_top_r12,wire_length_um,930701
idu_top_r16,bench_copy_latency_cycles,8
idu_top_r16,bench_copy_uops_per_kilocycle,8000
idu_top_r16,bench_instructions_per_kilocycle,8000
idu_top_r16,bench_latency_cycles,8
idu_top_r16,bench_uops_per_kilocycle,8000
idu_top_r16,bench_workload_end_ns,1496
idu_top_r16,bench_workload_latency_cycles,6
idu_top_r16,bench_workload_start_ns,320
idu_top_r16,cell_area_um2,6295.94
idu_top_r16,core_area_um2,47102.1
idu_top_r16,die_area_um2,47597.3
idu_top_r16,excepted_endpoints,150
idu_top_r16,exceptions,9
idu_top_r16,hold_slack_ns,0.01328
idu_top_r16,max_delays_ns,1.176
idu_top_r16,period_ns,1.176
idu_top_r16,power_mw,38.4318
idu_top_r16,setup_slack_ns,0.044693
idu_top_r16,synth_cells,32097
idu_top_r16,timed_endpoints,13856
idu_top_r16,wire_length_um,940723
