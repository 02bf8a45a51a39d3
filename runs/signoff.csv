name,figure,value
kilkee_lane,bench_cycles,8499
kilkee_lane,bench_dwell_end_ns,75548
kilkee_lane,bench_dwell_start_ns,14848
kilkee_lane,cell_area_um2,517735
kilkee_lane,core_area_um2,1.40321e+06
kilkee_lane,die_area_um2,1.42365e+06
kilkee_lane,excepted_endpoints,8
kilkee_lane,exceptions,7
kilkee_lane,hold_slack_ns,0.032116
kilkee_lane,max_delays_ns,2.5
kilkee_lane,period_ns,7.142
kilkee_lane,power_mw,74.9524
kilkee_lane,setup_slack_ns,0.073241
kilkee_lane,synth_cells,24799
kilkee_lane,timed_endpoints,18523
kilkee_lane,wire_length_um,1.02486e+06
kilkee_lane-160,bench_cycles,8499
kilkee_lane-160,bench_dwell_end_ns,66113
kilkee_lane-160,bench_dwell_start_ns,12994
kilkee_lane-160,cell_area_um2,540515
kilkee_lane-160,core_area_um2,1.40321e+06
kilkee_lane-160,die_area_um2,1.42365e+06
kilkee_lane-160,excepted_endpoints,8
kilkee_lane-160,exceptions,7
kilkee_lane-160,hold_slack_ns,0.047543
kilkee_lane-160,max_delays_ns,2.5
kilkee_lane-160,period_ns,6.25
kilkee_lane-160,power_mw,74.7725
kilkee_lane-160,setup_slack_ns,0.001817
kilkee_lane-160,synth_cells,25966
kilkee_lane-160,timed_endpoints,18664
kilkee_lane-160,wire_length_um,1.19916e+06
kilkee_lane-low_power,bench_cycles,8499
kilkee_lane-low_power,bench_dwell_end_ns,75548
kilkee_lane-low_power,bench_dwell_start_ns,14848
kilkee_lane-low_power,cell_area_um2,533374
kilkee_lane-low_power,core_area_um2,1.40321e+06
kilkee_lane-low_power,die_area_um2,1.42365e+06
kilkee_lane-low_power,excepted_endpoints,8
kilkee_lane-low_power,exceptions,7
kilkee_lane-low_power,hold_slack_ns,0.030618
kilkee_lane-low_power,max_delays_ns,2.5
kilkee_lane-low_power,period_ns,7.142
kilkee_lane-low_power,power_mw,64.6832
kilkee_lane-low_power,setup_slack_ns,0.073909
kilkee_lane-low_power,synth_cells,25466
kilkee_lane-low_power,timed_endpoints,18664
kilkee_lane-low_power,wire_length_um,1.15239e+06
kilkee_pc,bench_burst_latency_cycles,1103
kilkee_pc,bench_cycles,9291
kilkee_pc,bench_dwell_end_ns,381783
kilkee_pc,bench_dwell_start_ns,315251
kilkee_pc,bench_latency_cycles,1103
kilkee_pc,bench_readback_ack_cycles,9
kilkee_pc,bench_register_ack_cycles,6
kilkee_pc,bench_window_cycles,512
kilkee_pc,cell_area_um2,442051
kilkee_pc,core_area_um2,4.48287e+06
kilkee_pc,die_area_um2,7.45825e+06
kilkee_pc,excepted_endpoints,184
kilkee_pc,exceptions,14
kilkee_pc,hold_slack_ns,0.063193
kilkee_pc,max_delays_ns,5
kilkee_pc,period_ns,7.142
kilkee_pc,power_mw,354.1
kilkee_pc,setup_slack_ns,0.661199
kilkee_pc,synth_cells,20194
kilkee_pc,timed_endpoints,24941
kilkee_pc,wire_length_um,1.53678e+06
kilkee_pc-compact,bench_burst_latency_cycles,1103
kilkee_pc-compact,bench_cycles,9291
kilkee_pc-compact,bench_dwell_end_ns,381783
kilkee_pc-compact,bench_dwell_start_ns,315251
kilkee_pc-compact,bench_latency_cycles,1103
kilkee_pc-compact,bench_readback_ack_cycles,9
kilkee_pc-compact,bench_register_ack_cycles,6
kilkee_pc-compact,bench_window_cycles,512
kilkee_pc-compact,cell_area_um2,443526
kilkee_pc-compact,core_area_um2,5.29332e+06
kilkee_pc-compact,die_area_um2,7.4222e+06
kilkee_pc-compact,excepted_endpoints,184
kilkee_pc-compact,exceptions,14
kilkee_pc-compact,hold_slack_ns,0.070326
kilkee_pc-compact,max_delays_ns,5
kilkee_pc-compact,period_ns,7.142
kilkee_pc-compact,power_mw,359.374
kilkee_pc-compact,setup_slack_ns,0.399733
kilkee_pc-compact,synth_cells,20155
kilkee_pc-compact,timed_endpoints,25132
kilkee_pc-compact,wire_length_um,1.23577e+06
kilkee_pc-compact-160,bench_burst_latency_cycles,1103
kilkee_pc-compact-160,bench_cycles,9291
kilkee_pc-compact-160,bench_dwell_end_ns,372825
kilkee_pc-compact-160,bench_dwell_start_ns,314601
kilkee_pc-compact-160,bench_latency_cycles,1103
kilkee_pc-compact-160,bench_readback_ack_cycles,8
kilkee_pc-compact-160,bench_register_ack_cycles,5
kilkee_pc-compact-160,bench_window_cycles,512
kilkee_pc-compact-160,cell_area_um2,468415
kilkee_pc-compact-160,core_area_um2,5.29332e+06
kilkee_pc-compact-160,die_area_um2,7.4222e+06
kilkee_pc-compact-160,excepted_endpoints,184
kilkee_pc-compact-160,exceptions,14
kilkee_pc-compact-160,hold_slack_ns,0.04982
kilkee_pc-compact-160,max_delays_ns,5
kilkee_pc-compact-160,period_ns,6.25
kilkee_pc-compact-160,power_mw,350.691
kilkee_pc-compact-160,setup_slack_ns,0.102578
kilkee_pc-compact-160,synth_cells,21155
kilkee_pc-compact-160,timed_endpoints,25346
kilkee_pc-compact-160,wire_length_um,1.40745e+06
kilkee_pc-compact-low_power,bench_burst_latency_cycles,1103
kilkee_pc-compact-low_power,bench_cycles,9291
kilkee_pc-compact-low_power,bench_dwell_end_ns,381783
kilkee_pc-compact-low_power,bench_dwell_start_ns,315251
kilkee_pc-compact-low_power,bench_latency_cycles,1103
kilkee_pc-compact-low_power,bench_readback_ack_cycles,9
kilkee_pc-compact-low_power,bench_register_ack_cycles,6
kilkee_pc-compact-low_power,bench_window_cycles,512
kilkee_pc-compact-low_power,cell_area_um2,460342
kilkee_pc-compact-low_power,core_area_um2,5.29332e+06
kilkee_pc-compact-low_power,die_area_um2,7.4222e+06
kilkee_pc-compact-low_power,excepted_endpoints,184
kilkee_pc-compact-low_power,exceptions,14
kilkee_pc-compact-low_power,hold_slack_ns,0.064218
kilkee_pc-compact-low_power,max_delays_ns,5
kilkee_pc-compact-low_power,period_ns,7.142
kilkee_pc-compact-low_power,power_mw,304.038
kilkee_pc-compact-low_power,setup_slack_ns,0.61331
kilkee_pc-compact-low_power,synth_cells,20783
kilkee_pc-compact-low_power,timed_endpoints,25346
kilkee_pc-compact-low_power,wire_length_um,1.37851e+06
kilkee_pc-compact-v3,bench_burst_latency_cycles,1103
kilkee_pc-compact-v3,bench_cycles,9291
kilkee_pc-compact-v3,bench_dwell_end_ns,381783
kilkee_pc-compact-v3,bench_dwell_start_ns,315251
kilkee_pc-compact-v3,bench_latency_cycles,1103
kilkee_pc-compact-v3,bench_readback_ack_cycles,9
kilkee_pc-compact-v3,bench_register_ack_cycles,6
kilkee_pc-compact-v3,bench_window_cycles,512
kilkee_pc-compact-v3,cell_area_um2,453504
kilkee_pc-compact-v3,core_area_um2,5.29332e+06
kilkee_pc-compact-v3,die_area_um2,7.4222e+06
kilkee_pc-compact-v3,excepted_endpoints,184
kilkee_pc-compact-v3,exceptions,14
kilkee_pc-compact-v3,hold_slack_ns,0.056329
kilkee_pc-compact-v3,max_delays_ns,5
kilkee_pc-compact-v3,period_ns,7.142
kilkee_pc-compact-v3,power_mw,359.375
kilkee_pc-compact-v3,setup_slack_ns,0.334311
kilkee_pc-compact-v3,synth_cells,20152
kilkee_pc-compact-v3,timed_endpoints,25135
kilkee_pc-compact-v3,wire_length_um,1.26521e+06
kilkee_pc-done,bench_burst_latency_cycles,1103
kilkee_pc-done,bench_cycles,9291
kilkee_pc-done,bench_dwell_end_ns,381783
kilkee_pc-done,bench_dwell_start_ns,315251
kilkee_pc-done,bench_latency_cycles,1103
kilkee_pc-done,bench_readback_ack_cycles,9
kilkee_pc-done,bench_register_ack_cycles,6
kilkee_pc-done,bench_window_cycles,512
kilkee_pc-done,cell_area_um2,443906
kilkee_pc-done,core_area_um2,4.48287e+06
kilkee_pc-done,die_area_um2,7.45825e+06
kilkee_pc-done,excepted_endpoints,184
kilkee_pc-done,exceptions,14
kilkee_pc-done,hold_slack_ns,0.039895
kilkee_pc-done,max_delays_ns,5
kilkee_pc-done,period_ns,7.142
kilkee_pc-done,power_mw,354.443
kilkee_pc-done,setup_slack_ns,0.813918
kilkee_pc-done,synth_cells,20091
kilkee_pc-done,timed_endpoints,24948
kilkee_pc-done,wire_length_um,1.5422e+06
