name,figure,value
rxe_cluster,bench_cycles,67817
rxe_cluster,bench_nine_flows_bytes_per_cycle,3.232
rxe_cluster,bench_one_flow_bytes_per_cycle,0.475
rxe_cluster,bench_scan_gbps,25.6
rxe_cluster,bench_window_end_ns,84485
rxe_cluster,bench_window_start_ns,79477.5
rxe_cluster,cell_area_um2,4134.33
rxe_cluster,core_area_um2,93344.9
rxe_cluster,die_area_um2,94688.9
rxe_cluster,excepted_endpoints,20
rxe_cluster,exceptions,14
rxe_cluster,hold_slack_ns,0.007039
rxe_cluster,max_delays_ns,1.25
rxe_cluster,multicycles,3
rxe_cluster,period_ns,1.25
rxe_cluster,power_mw,123.505
rxe_cluster,setup_slack_ns,0.002949
rxe_cluster,synth_cells,18098
rxe_cluster,timed_endpoints,18010
rxe_cluster,wire_length_um,350198
rxe_cluster_b0,b0_changed_pct,1.43426
rxe_cluster_b0,b0_moved_pct,0.419481
rxe_cluster_b0,bench_cycles,67817
rxe_cluster_b0,bench_nine_flows_bytes_per_cycle,3.232
rxe_cluster_b0,bench_one_flow_bytes_per_cycle,0.475
rxe_cluster_b0,bench_scan_gbps,25.6
rxe_cluster_b0,bench_window_end_ns,84485
rxe_cluster_b0,bench_window_start_ns,79477.5
rxe_cluster_b0,cell_area_um2,4196.84
rxe_cluster_b0,core_area_um2,93344.9
rxe_cluster_b0,die_area_um2,94688.9
rxe_cluster_b0,excepted_endpoints,20
rxe_cluster_b0,exceptions,14
rxe_cluster_b0,hold_slack_ns,0.007016
rxe_cluster_b0,max_delays_ns,1.25
rxe_cluster_b0,multicycles,3
rxe_cluster_b0,period_ns,1.25
rxe_cluster_b0,power_mw,123.545
rxe_cluster_b0,setup_slack_ns,0.002385
rxe_cluster_b0,synth_cells,18098
rxe_cluster_b0,timed_endpoints,18010
rxe_cluster_b0,wire_length_um,350752
rxe_context_store,bench_cycles,67817
rxe_context_store,bench_nine_flows_bytes_per_cycle,3.232
rxe_context_store,bench_one_flow_bytes_per_cycle,0.475
rxe_context_store,bench_scan_gbps,25.6
rxe_context_store,bench_window_end_ns,84485
rxe_context_store,bench_window_start_ns,79477.5
rxe_context_store,cell_area_um2,2820.43
rxe_context_store,core_area_um2,15627.5
rxe_context_store,die_area_um2,16172.2
rxe_context_store,excepted_endpoints,0
rxe_context_store,exceptions,4
rxe_context_store,hold_slack_ns,0.0091
rxe_context_store,period_ns,1.25
rxe_context_store,power_mw,36.4726
rxe_context_store,setup_slack_ns,0.022145
rxe_context_store,synth_cells,13516
rxe_context_store,timed_endpoints,12510
rxe_context_store,wire_length_um,200943
rxe_context_store_b0,b0_changed_pct,0.804222
rxe_context_store_b0,b0_moved_pct,0.321689
rxe_context_store_b0,bench_cycles,67817
rxe_context_store_b0,bench_nine_flows_bytes_per_cycle,3.232
rxe_context_store_b0,bench_one_flow_bytes_per_cycle,0.475
rxe_context_store_b0,bench_scan_gbps,25.6
rxe_context_store_b0,bench_window_end_ns,84485
rxe_context_store_b0,bench_window_start_ns,79477.5
rxe_context_store_b0,cell_area_um2,2851.91
rxe_context_store_b0,core_area_um2,15627.5
rxe_context_store_b0,die_area_um2,16172.2
rxe_context_store_b0,excepted_endpoints,0
rxe_context_store_b0,exceptions,4
rxe_context_store_b0,hold_slack_ns,0.004161
rxe_context_store_b0,period_ns,1.25
rxe_context_store_b0,power_mw,36.4845
rxe_context_store_b0,setup_slack_ns,0.0227
rxe_context_store_b0,synth_cells,13516
rxe_context_store_b0,timed_endpoints,12510
rxe_context_store_b0,wire_length_um,201055
rxe_lane,bench_cycles,67817
rxe_lane,bench_nine_flows_bytes_per_cycle,3.232
rxe_lane,bench_one_flow_bytes_per_cycle,0.475
rxe_lane,bench_scan_gbps,25.6
rxe_lane,bench_window_end_ns,84485
rxe_lane,bench_window_start_ns,79477.5
rxe_lane,cell_area_um2,2995.33
rxe_lane,core_area_um2,10164.2
rxe_lane,die_area_um2,10604.4
rxe_lane,excepted_endpoints,0
rxe_lane,exceptions,4
rxe_lane,hold_slack_ns,0.006313
rxe_lane,period_ns,1.25
rxe_lane,power_mw,20.1608
rxe_lane,setup_slack_ns,0.092159
rxe_lane,synth_cells,14877
rxe_lane,timed_endpoints,17222
rxe_lane,wire_length_um,120695
rxe_lane_b0,b0_changed_pct,0.178672
rxe_lane_b0,b0_moved_pct,0.0663638
rxe_lane_b0,bench_cycles,67817
rxe_lane_b0,bench_nine_flows_bytes_per_cycle,3.232
rxe_lane_b0,bench_one_flow_bytes_per_cycle,0.475
rxe_lane_b0,bench_scan_gbps,25.6
rxe_lane_b0,bench_window_end_ns,84485
rxe_lane_b0,bench_window_start_ns,79477.5
rxe_lane_b0,cell_area_um2,3001.99
rxe_lane_b0,core_area_um2,10164.2
rxe_lane_b0,die_area_um2,10604.4
rxe_lane_b0,excepted_endpoints,0
rxe_lane_b0,exceptions,4
rxe_lane_b0,hold_slack_ns,0.003256
rxe_lane_b0,period_ns,1.25
rxe_lane_b0,power_mw,20.1628
rxe_lane_b0,setup_slack_ns,0.089398
rxe_lane_b0,synth_cells,14877
rxe_lane_b0,timed_endpoints,17222
rxe_lane_b0,wire_length_um,120775
