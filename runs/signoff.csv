name,figure,value
eqm-eco,bench_accepted_per_cell_time,4
eqm-eco,bench_clamp_two_flow_ratio,15.95
eqm-eco,bench_egress_room_ready_share,0.972
eqm-eco,bench_empty_latency_cycles,15
eqm-eco,bench_initial_credit_cycles,67
eqm-eco,bench_late_credit_accepted_per_cell_time,4
eqm-eco,bench_queue_stall_accepted_per_cell_time,4
eqm-eco,bench_sent_per_cell_time,1
eqm-eco,bench_short_cells_full_rate,1
eqm-eco,cell_area_um2,13519.6
eqm-eco,core_area_um2,46969.5
eqm-eco,die_area_um2,48043.1
eqm-eco,excepted_endpoints,6082
eqm-eco,exceptions,10
eqm-eco,hold_slack_ns,0.002593
eqm-eco,max_delays_ns,11
eqm-eco,period_ns,1
eqm-eco,power_mw,81.9285
eqm-eco,setup_slack_ns,0.030487
eqm-eco,synth_cells,84204
eqm-eco,timed_endpoints,73870
eqm-eco,wire_length_um,844177
eqm-frozen,bench_accepted_per_cell_time,4
eqm-frozen,bench_clamp_two_flow_ratio,15.95
eqm-frozen,bench_egress_room_ready_share,0.972
eqm-frozen,bench_empty_latency_cycles,15
eqm-frozen,bench_initial_credit_cycles,67
eqm-frozen,bench_late_credit_accepted_per_cell_time,4
eqm-frozen,bench_queue_stall_accepted_per_cell_time,4
eqm-frozen,bench_sent_per_cell_time,1
eqm-frozen,bench_short_cells_full_rate,1
eqm-frozen,cell_area_um2,12491.8
eqm-frozen,core_area_um2,46969.5
eqm-frozen,die_area_um2,48043.1
eqm-frozen,excepted_endpoints,6082
eqm-frozen,exceptions,10
eqm-frozen,hold_slack_ns,0.004191
eqm-frozen,max_delays_ns,11
eqm-frozen,period_ns,1
eqm-frozen,power_mw,81.1119
eqm-frozen,setup_slack_ns,0.049179
eqm-frozen,synth_cells,70363
eqm-frozen,timed_endpoints,73870
eqm-frozen,wire_length_um,821174
eqm_1100,bench_accepted_per_cell_time,4
eqm_1100,bench_clamp_two_flow_ratio,15.95
eqm_1100,bench_egress_room_ready_share,0.972
eqm_1100,bench_empty_latency_cycles,15
eqm_1100,bench_initial_credit_cycles,67
eqm_1100,bench_late_credit_accepted_per_cell_time,4
eqm_1100,bench_queue_stall_accepted_per_cell_time,4
eqm_1100,bench_sent_per_cell_time,1
eqm_1100,bench_short_cells_full_rate,1
eqm_1100,cell_area_um2,13080.2
eqm_1100,core_area_um2,46969.5
eqm_1100,die_area_um2,48043.1
eqm_1100,excepted_endpoints,6084
eqm_1100,exceptions,10
eqm_1100,hold_slack_ns,0.008962
eqm_1100,max_delays_ns,10.909
eqm_1100,period_ns,0.909
eqm_1100,power_mw,89.6655
eqm_1100,setup_slack_ns,0.027837
eqm_1100,synth_cells,80902
eqm_1100,timed_endpoints,73871
eqm_1100,wire_length_um,860746
eqm_compact,bench_accepted_per_cell_time,4
eqm_compact,bench_clamp_two_flow_ratio,15.95
eqm_compact,bench_egress_room_ready_share,0.972
eqm_compact,bench_empty_latency_cycles,15
eqm_compact,bench_initial_credit_cycles,67
eqm_compact,bench_late_credit_accepted_per_cell_time,4
eqm_compact,bench_queue_stall_accepted_per_cell_time,4
eqm_compact,bench_sent_per_cell_time,1
eqm_compact,bench_short_cells_full_rate,1
eqm_compact,cell_area_um2,12981.3
eqm_compact,core_area_um2,38817.8
eqm_compact,die_area_um2,39794.3
eqm_compact,excepted_endpoints,6082
eqm_compact,exceptions,10
eqm_compact,hold_slack_ns,0.009987
eqm_compact,max_delays_ns,11
eqm_compact,period_ns,1
eqm_compact,power_mw,82.167
eqm_compact,setup_slack_ns,0.053418
eqm_compact,synth_cells,80694
eqm_compact,timed_endpoints,73870
eqm_compact,wire_length_um,831757
