name,figure,value
prse,bench_cycles,40790
prse,bench_ingress_stall_cycles,5887
prse,bench_lanes,2
prse,bench_steady_from_ns,17598
prse,bench_steady_to_ns,34942
prse,bench_tones_per_kcycle,83.333
prse,bench_virus_cycles,34095
prse,bench_virus_estimate_reads,512
prse,bench_virus_estimate_writes,341
prse,bench_virus_from_ns,16460
prse,bench_virus_grid_reads,2728
prse,bench_virus_grid_writes,4091
prse,bench_virus_ingress_share,1
prse,bench_virus_lane_busy_share,1
prse,bench_virus_profile_readouts,48
prse,bench_virus_profile_reads,2044
prse,bench_virus_profile_writes,1994
prse,bench_virus_taps,1998
prse,bench_virus_to_ns,20311
prse,bench_virus_window_cycles,4092
prse,bench_workload_obs,8
prse,cell_area_um2,13438.8
prse,core_area_um2,63857.8
prse,die_area_um2,66322.7
prse,excepted_endpoints,4558
prse,exceptions,17
prse,hold_slack_ns,0.004924
prse,lane_rate_ratio,0.999996
prse,max_delays_ns,0.941
prse,period_ns,0.941
prse,power_mw,74.6756
prse,setup_slack_ns,0.001857
prse,synth_cells,94535
prse,timed_endpoints,50397
prse,wire_length_um,574256
prse_ir_eco,bench_cycles,40790
prse_ir_eco,bench_ingress_stall_cycles,5887
prse_ir_eco,bench_lanes,2
prse_ir_eco,bench_steady_from_ns,17598
prse_ir_eco,bench_steady_to_ns,34942
prse_ir_eco,bench_tones_per_kcycle,83.333
prse_ir_eco,bench_workload_obs,8
prse_ir_eco,cell_area_um2,13674.6
prse_ir_eco,core_area_um2,63857.8
prse_ir_eco,die_area_um2,66322.7
prse_ir_eco,excepted_endpoints,4558
prse_ir_eco,exceptions,17
prse_ir_eco,hold_slack_ns,0.003588
prse_ir_eco,lane_rate_ratio,0.999996
prse_ir_eco,max_delays_ns,0.941
prse_ir_eco,period_ns,0.941
prse_ir_eco,power_mw,69.4746
prse_ir_eco,setup_slack_ns,0.004309
prse_ir_eco,synth_cells,96604
prse_ir_eco,timed_endpoints,50653
prse_ir_eco,wire_length_um,590677
