name,figure,value
asu,bench_cycles,20886
asu,bench_latency_cycles,18
asu,bench_lookups_per_cycle,4
asu,bench_workload_end_ns,15926.7
asu,bench_workload_start_ns,14147.8
asu,cell_area_um2,1818.67
asu,core_area_um2,81478.1
asu,die_area_um2,81982.4
asu,excepted_endpoints,354
asu,exceptions,12
asu,hold_slack_ns,0.012185
asu,max_delays_ns,0.889
asu,period_ns,0.889
asu,power_mw,265.605
asu,setup_slack_ns,0.065114
asu,synth_cells,4734
asu,timed_endpoints,10750
asu,wire_length_um,154484
asu_lane,bench_cycles,20886
asu_lane,bench_latency_cycles,18
asu_lane,bench_lookups_per_cycle,4
asu_lane,bench_workload_end_ns,15926.7
asu_lane,bench_workload_start_ns,14147.8
asu_lane,cell_area_um2,1012.58
asu_lane,core_area_um2,8011.94
asu_lane,die_area_um2,8189.41
asu_lane,excepted_endpoints,0
asu_lane,exceptions,1
asu_lane,hold_slack_ns,0.014823
asu_lane,period_ns,0.889
asu_lane,power_mw,50.6336
asu_lane,setup_slack_ns,0.016857
asu_lane,synth_cells,4665
asu_lane,timed_endpoints,7180
asu_lane,wire_length_um,62335.7
asu_pool,bench_cycles,20886
asu_pool,bench_latency_cycles,18
asu_pool,bench_lookups_per_cycle,4
asu_pool,bench_workload_end_ns,15926.7
asu_pool,bench_workload_start_ns,14147.8
asu_pool,cell_area_um2,2917.92
asu_pool,core_area_um2,30908.3
asu_pool,die_area_um2,31274.9
asu_pool,excepted_endpoints,0
asu_pool,exceptions,1
asu_pool,hold_slack_ns,0.009364
asu_pool,period_ns,0.889
asu_pool,power_mw,60.4266
asu_pool,setup_slack_ns,0.074301
asu_pool,synth_cells,14182
asu_pool,timed_endpoints,21020
asu_pool,wire_length_um,294818
