name,figure,value
asu,bench_cycles,20543
asu,bench_latency_cycles,18
asu,bench_lookups_per_cycle,4
asu,bench_workload_end_ns,15609.4
asu,bench_workload_start_ns,13830.5
asu,cell_area_um2,1401.05
asu,core_area_um2,81478.1
asu,die_area_um2,81982.4
asu,excepted_endpoints,358
asu,exceptions,12
asu,hold_slack_ns,0.008914
asu,max_delays_ns,0.889
asu,period_ns,0.889
asu,power_mw,266.51
asu,setup_slack_ns,0.06869
asu,synth_cells,4734
asu,timed_endpoints,12653
asu,wire_length_um,147435
asu_lane,bench_cycles,20543
asu_lane,bench_latency_cycles,18
asu_lane,bench_lookups_per_cycle,4
asu_lane,bench_workload_end_ns,15609.4
asu_lane,bench_workload_start_ns,13830.5
asu_lane,cell_area_um2,1012.22
asu_lane,core_area_um2,8011.94
asu_lane,die_area_um2,8189.41
asu_lane,excepted_endpoints,0
asu_lane,exceptions,1
asu_lane,hold_slack_ns,0.010142
asu_lane,period_ns,0.889
asu_lane,power_mw,50.7325
asu_lane,setup_slack_ns,0.030193
asu_lane,synth_cells,4760
asu_lane,timed_endpoints,8722
asu_lane,wire_length_um,68559.8
asu_lane_revb,bench_cycles,20543
asu_lane_revb,bench_latency_cycles,18
asu_lane_revb,bench_lookups_per_cycle,4
asu_lane_revb,bench_workload_end_ns,15609.4
asu_lane_revb,bench_workload_start_ns,13830.5
asu_lane_revb,cell_area_um2,1019.3
asu_lane_revb,core_area_um2,8011.94
asu_lane_revb,die_area_um2,8189.41
asu_lane_revb,eco_cells,86
asu_lane_revb,excepted_endpoints,0
asu_lane_revb,exceptions,1
asu_lane_revb,hold_slack_ns,0.010142
asu_lane_revb,period_ns,0.889
asu_lane_revb,power_mw,50.7355
asu_lane_revb,setup_slack_ns,0.030112
asu_lane_revb,synth_cells,4729
asu_lane_revb,timed_endpoints,8722
asu_lane_revb,wire_length_um,69008.4
asu_lane_revc,bench_cycles,20543
asu_lane_revc,bench_latency_cycles,18
asu_lane_revc,bench_lookups_per_cycle,4
asu_lane_revc,bench_workload_end_ns,15609.4
asu_lane_revc,bench_workload_start_ns,13830.5
asu_lane_revc,cell_area_um2,1019.3
asu_lane_revc,core_area_um2,8011.94
asu_lane_revc,die_area_um2,8189.41
asu_lane_revc,eco_cells,0
asu_lane_revc,excepted_endpoints,0
asu_lane_revc,exceptions,1
asu_lane_revc,hold_slack_ns,0.010179
asu_lane_revc,period_ns,0.889
asu_lane_revc,power_mw,50.7362
asu_lane_revc,setup_slack_ns,0.022843
asu_lane_revc,synth_cells,4798
asu_lane_revc,timed_endpoints,8724
asu_lane_revc,wire_length_um,69715.9
asu_pool,bench_cycles,20543
asu_pool,bench_latency_cycles,18
asu_pool,bench_lookups_per_cycle,4
asu_pool,bench_workload_end_ns,15609.4
asu_pool,bench_workload_start_ns,13830.5
asu_pool,cell_area_um2,2922.81
asu_pool,core_area_um2,30908.3
asu_pool,die_area_um2,31274.9
asu_pool,excepted_endpoints,0
asu_pool,exceptions,1
asu_pool,hold_slack_ns,0.010166
asu_pool,period_ns,0.889
asu_pool,power_mw,60.8015
asu_pool,setup_slack_ns,0.059444
asu_pool,synth_cells,14182
asu_pool,timed_endpoints,25303
asu_pool,wire_length_um,297946
asu_pool_revb,bench_cycles,20543
asu_pool_revb,bench_latency_cycles,18
asu_pool_revb,bench_lookups_per_cycle,4
asu_pool_revb,bench_workload_end_ns,15609.4
asu_pool_revb,bench_workload_start_ns,13830.5
asu_pool_revb,cell_area_um2,2922.81
asu_pool_revb,core_area_um2,30908.3
asu_pool_revb,die_area_um2,31274.9
asu_pool_revb,excepted_endpoints,0
asu_pool_revb,exceptions,1
asu_pool_revb,hold_slack_ns,0.010166
asu_pool_revb,period_ns,0.889
asu_pool_revb,power_mw,60.8015
asu_pool_revb,setup_slack_ns,0.059444
asu_pool_revb,synth_cells,14182
asu_pool_revb,timed_endpoints,25303
asu_pool_revb,wire_length_um,297946
asu_pool_revc,bench_cycles,20543
asu_pool_revc,bench_latency_cycles,18
asu_pool_revc,bench_lookups_per_cycle,4
asu_pool_revc,bench_workload_end_ns,15609.4
asu_pool_revc,bench_workload_start_ns,13830.5
asu_pool_revc,cell_area_um2,2922.81
asu_pool_revc,core_area_um2,30908.3
asu_pool_revc,die_area_um2,31274.9
asu_pool_revc,excepted_endpoints,0
asu_pool_revc,exceptions,1
asu_pool_revc,hold_slack_ns,0.010166
asu_pool_revc,period_ns,0.889
asu_pool_revc,power_mw,60.8015
asu_pool_revc,setup_slack_ns,0.059444
asu_pool_revc,synth_cells,14182
asu_pool_revc,timed_endpoints,25303
asu_pool_revc,wire_length_um,297946
asu_revb,bench_cycles,20543
asu_revb,bench_latency_cycles,18
asu_revb,bench_lookups_per_cycle,4
asu_revb,bench_workload_end_ns,15609.4
asu_revb,bench_workload_start_ns,13830.5
asu_revb,cell_area_um2,1401.05
asu_revb,core_area_um2,81478.1
asu_revb,die_area_um2,81982.4
asu_revb,excepted_endpoints,358
asu_revb,exceptions,12
asu_revb,hold_slack_ns,0.008914
asu_revb,max_delays_ns,0.889
asu_revb,period_ns,0.889
asu_revb,power_mw,266.51
asu_revb,setup_slack_ns,0.06869
asu_revb,synth_cells,4734
asu_revb,timed_endpoints,12653
asu_revb,wire_length_um,147435
asu_revc,bench_cycles,20543
asu_revc,bench_latency_cycles,18
asu_revc,bench_lookups_per_cycle,4
asu_revc,bench_workload_end_ns,15609.4
asu_revc,bench_workload_start_ns,13830.5
asu_revc,cell_area_um2,1401.05
asu_revc,core_area_um2,81478.1
asu_revc,die_area_um2,81982.4
asu_revc,excepted_endpoints,358
asu_revc,exceptions,12
asu_revc,hold_slack_ns,0.008914
asu_revc,max_delays_ns,0.889
asu_revc,period_ns,0.889
asu_revc,power_mw,266.51
asu_revc,setup_slack_ns,0.06869
asu_revc,synth_cells,4734
asu_revc,timed_endpoints,12653
asu_revc,wire_length_um,147435
