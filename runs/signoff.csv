name,figure,value
txr_slice,bench_log_rate_milli,1000
txr_slice,bench_replay_rate_milli,1000
txr_slice,cell_area_um2,3974.46
txr_slice,core_area_um2,8298.62
txr_slice,die_area_um2,8698.34
txr_slice,excepted_endpoints,0
txr_slice,exceptions,2
txr_slice,hold_slack_ns,0.008392
txr_slice,period_ns,1
txr_slice,power_mw,39.1134
txr_slice,setup_slack_ns,0.066833
txr_slice,synth_cells,24041
txr_slice,timed_endpoints,20366
txr_slice,wire_length_um,186612
txr_slice-b,bench_log_rate_milli,1000
txr_slice-b,bench_replay_rate_milli,1000
txr_slice-b,cell_area_um2,3944.3
txr_slice-b,core_area_um2,8298.62
txr_slice-b,die_area_um2,8698.34
txr_slice-b,excepted_endpoints,0
txr_slice-b,exceptions,2
txr_slice-b,hold_slack_ns,0.011403
txr_slice-b,period_ns,1
txr_slice-b,power_mw,22.8851
txr_slice-b,setup_slack_ns,0.048184
txr_slice-b,synth_cells,23781
txr_slice-b,timed_endpoints,20382
txr_slice-b,wire_length_um,183121
txr_slice-eco,bench_hold_per_1000,270
txr_slice-eco,bench_log_rate_milli,1000
txr_slice-eco,bench_replay_rate_milli,1000
txr_slice-eco,cell_area_um2,3974.51
txr_slice-eco,core_area_um2,8298.62
txr_slice-eco,die_area_um2,8698.34
txr_slice-eco,eco_instances,1
txr_slice-eco,excepted_endpoints,0
txr_slice-eco,exceptions,2
txr_slice-eco,hold_slack_ns,0.008392
txr_slice-eco,period_ns,1
txr_slice-eco,power_mw,39.0151
txr_slice-eco,setup_slack_ns,0.066833
txr_slice-eco,synth_cells,23962
txr_slice-eco,timed_endpoints,20366
txr_slice-eco,wire_length_um,186613
txr_slice_g11,bench_log_rate_milli,1000
txr_slice_g11,bench_replay_rate_milli,1000
txr_slice_g11,cell_area_um2,3990.6
txr_slice_g11,core_area_um2,8298.62
txr_slice_g11,die_area_um2,8698.34
txr_slice_g11,excepted_endpoints,0
txr_slice_g11,exceptions,2
txr_slice_g11,hold_slack_ns,0.011044
txr_slice_g11,period_ns,0.909
txr_slice_g11,power_mw,43.0308
txr_slice_g11,setup_slack_ns,0.046305
txr_slice_g11,synth_cells,23682
txr_slice_g11,timed_endpoints,20366
txr_slice_g11,wire_length_um,186661
txr_top,bench_busy_end_ns,5106
txr_top,bench_busy_start_ns,4106
txr_top,bench_cpl_latency_cycles,12
txr_top,bench_cycles,6525
txr_top,bench_refetch_rate_milli,2000
txr_top,cell_area_um2,3190.06
txr_top,core_area_um2,90871
txr_top,die_area_um2,92280.9
txr_top,excepted_endpoints,24
txr_top,exceptions,10
txr_top,hold_slack_ns,0.007267
txr_top,max_delays_ns,1
txr_top,period_ns,1
txr_top,power_mw,318.074
txr_top,setup_slack_ns,0.160605
txr_top,synth_cells,11093
txr_top,timed_endpoints,17243
txr_top,wire_length_um,210294
txr_top-b,bench_busy_end_ns,5106
txr_top-b,bench_busy_start_ns,4106
txr_top-b,bench_cpl_latency_cycles,12
txr_top-b,bench_cycles,6525
txr_top-b,bench_refetch_rate_milli,2000
txr_top-b,cell_area_um2,3054.66
txr_top-b,core_area_um2,90871
txr_top-b,die_area_um2,92280.9
txr_top-b,excepted_endpoints,24
txr_top-b,exceptions,10
txr_top-b,hold_slack_ns,0.010539
txr_top-b,max_delays_ns,1
txr_top-b,period_ns,1
txr_top-b,power_mw,188.296
txr_top-b,setup_slack_ns,0.085377
txr_top-b,synth_cells,11293
txr_top-b,timed_endpoints,17255
txr_top-b,wire_length_um,220202
txr_top-eco,bench_busy_end_ns,5106
txr_top-eco,bench_busy_start_ns,4106
txr_top-eco,bench_cpl_latency_cycles,12
txr_top-eco,bench_cycles,6525
txr_top-eco,bench_hold_per_1000,0
txr_top-eco,bench_refetch_rate_milli,2000
txr_top-eco,cell_area_um2,3190.06
txr_top-eco,core_area_um2,90871
txr_top-eco,die_area_um2,92280.9
txr_top-eco,excepted_endpoints,24
txr_top-eco,exceptions,10
txr_top-eco,hold_slack_ns,0.007267
txr_top-eco,max_delays_ns,1
txr_top-eco,period_ns,1
txr_top-eco,power_mw,317.285
txr_top-eco,setup_slack_ns,0.160605
txr_top-eco,synth_cells,11093
txr_top-eco,timed_endpoints,17243
txr_top-eco,wire_length_um,210294
txr_top-eco-metal,bench_busy_end_ns,5106
txr_top-eco-metal,bench_busy_start_ns,4106
txr_top-eco-metal,bench_cpl_latency_cycles,12
txr_top-eco-metal,bench_cycles,6525
txr_top-eco-metal,bench_hold_per_1000,0
txr_top-eco-metal,bench_refetch_rate_milli,2000
txr_top-eco-metal,cell_area_um2,3190.06
txr_top-eco-metal,core_area_um2,90871
txr_top-eco-metal,die_area_um2,92280.9
txr_top-eco-metal,excepted_endpoints,24
txr_top-eco-metal,exceptions,10
txr_top-eco-metal,hold_slack_ns,0.007356
txr_top-eco-metal,max_delays_ns,1
txr_top-eco-metal,period_ns,1
txr_top-eco-metal,power_mw,317.287
txr_top-eco-metal,setup_slack_ns,0.151171
txr_top-eco-metal,synth_cells,11297
txr_top-eco-metal,timed_endpoints,17249
txr_top-eco-metal,wire_length_um,212048
txr_top-metal,bench_busy_end_ns,5106
txr_top-metal,bench_busy_start_ns,4106
txr_top-metal,bench_cpl_latency_cycles,12
txr_top-metal,bench_cycles,6525
txr_top-metal,bench_refetch_rate_milli,2000
txr_top-metal,cell_area_um2,3190.06
txr_top-metal,core_area_um2,90871
txr_top-metal,die_area_um2,92280.9
txr_top-metal,excepted_endpoints,24
txr_top-metal,exceptions,10
txr_top-metal,hold_slack_ns,0.007356
txr_top-metal,max_delays_ns,1
txr_top-metal,period_ns,1
txr_top-metal,power_mw,318.076
txr_top-metal,setup_slack_ns,0.151171
txr_top-metal,synth_cells,11297
txr_top-metal,timed_endpoints,17249
txr_top-metal,wire_length_um,212048
txr_top_g11,bench_busy_end_ns,4641
txr_top_g11,bench_busy_start_ns,3732
txr_top_g11,bench_cpl_latency_cycles,12
txr_top_g11,bench_cycles,6525
txr_top_g11,bench_refetch_rate_milli,2000
txr_top_g11,cell_area_um2,3028.86
txr_top_g11,core_area_um2,90871
txr_top_g11,die_area_um2,92280.9
txr_top_g11,excepted_endpoints,24
txr_top_g11,exceptions,10
txr_top_g11,hold_slack_ns,0.005734
txr_top_g11,max_delays_ns,1.909
txr_top_g11,period_ns,0.909
txr_top_g11,power_mw,349.871
txr_top_g11,setup_slack_ns,0.063777
txr_top_g11,synth_cells,11069
txr_top_g11,timed_endpoints,17243
txr_top_g11,wire_length_um,198545
