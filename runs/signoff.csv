name,figure,value
rxe_lane,bench_cycles,67827
rxe_lane,bench_nine_flows_bytes_per_cycle,3.192
rxe_lane,bench_one_flow_bytes_per_cycle,0.459
rxe_lane,bench_scan_gbps,25.6
rxe_lane,bench_window_end_ns,84485
rxe_lane,bench_window_start_ns,79477.5
rxe_lane,cell_area_um2,2991.45
rxe_lane,core_area_um2,10164.2
rxe_lane,die_area_um2,10604.4
rxe_lane,excepted_endpoints,0
rxe_lane,exceptions,4
rxe_lane,hold_slack_ns,0.000568
rxe_lane,period_ns,1.25
rxe_lane,power_mw,20.1026
rxe_lane,setup_slack_ns,0.074366
rxe_lane,synth_cells,14877
rxe_lane,timed_endpoints,17222
rxe_lane,wire_length_um,119199
