name,figure,value
dap,bench_lookups_per_kcycle,1000
dap,bench_move_cycles,1120
dap,bench_move_other_lookups_per_kcycle,908
dap,bench_move_retries,80
dap,bench_retries_per_kcycle,0
dap,bench_snoop_latency_cycles,5
dap,bench_victims,0
dap,cell_area_um2,8374.96
dap,core_area_um2,26756.3
dap,die_area_um2,28269.8
dap,excepted_endpoints,1128
dap,exceptions,20
dap,hold_slack_ns,0.004897
dap,max_delays_ns,16.25
dap,period_ns,1.25
dap,power_mw,58.921
dap,setup_slack_ns,0.05728
dap,synth_cells,50491
dap,timed_endpoints,49820
dap,wire_length_um,522291
dap_1g,bench_lookups_per_kcycle,1000
dap_1g,bench_move_cycles,1080
dap_1g,bench_move_other_lookups_per_kcycle,924
dap_1g,bench_move_retries,64
dap_1g,bench_retries_per_kcycle,0
dap_1g,bench_snoop_latency_cycles,6
dap_1g,bench_victims,0
dap_1g,cell_area_um2,8767.1
dap_1g,core_area_um2,26756.3
dap_1g,die_area_um2,28269.8
dap_1g,excepted_endpoints,1128
dap_1g,exceptions,20
dap_1g,hold_slack_ns,0.001537
dap_1g,max_delays_ns,16
dap_1g,period_ns,1
dap_1g,power_mw,74.2811
dap_1g,setup_slack_ns,0.006504
dap_1g,synth_cells,52727
dap_1g,timed_endpoints,52170
dap_1g,wire_length_um,519369
dap_eco,bench_lookups_per_kcycle,1000
dap_eco,bench_move_cycles,1056
dap_eco,bench_move_other_lookups_per_kcycle,905
dap_eco,bench_move_retries,68
dap_eco,bench_retries_per_kcycle,0
dap_eco,bench_snoop_latency_cycles,5
dap_eco,bench_victims,0
dap_eco,bench_walk_slots_per_kslot,250
dap_eco,cell_area_um2,8443.38
dap_eco,core_area_um2,26756.3
dap_eco,die_area_um2,28269.8
dap_eco,excepted_endpoints,1128
dap_eco,exceptions,20
dap_eco,hold_slack_ns,0.005615
dap_eco,max_delays_ns,16.25
dap_eco,period_ns,1.25
dap_eco,power_mw,59.0707
dap_eco,setup_slack_ns,0.068515
dap_eco,synth_cells,50372
dap_eco,timed_endpoints,49820
dap_eco,wire_length_um,567361
dap_eco2,bench_lookups_per_kcycle,1000
dap_eco2,bench_move_cycles,1120
dap_eco2,bench_move_other_lookups_per_kcycle,911
dap_eco2,bench_move_retries,68
dap_eco2,bench_retries_per_kcycle,0
dap_eco2,bench_ring_filter_wait_cycles,36
dap_eco2,bench_snoop_latency_cycles,5
dap_eco2,bench_update_slots_per_kslot_updates,125
dap_eco2,bench_victims,0
dap_eco2,bench_walk_slots_per_kslot,250
dap_eco2,bench_walk_slots_per_kslot_updates,250
dap_eco2,cell_area_um2,8528.7
dap_eco2,core_area_um2,26756.3
dap_eco2,die_area_um2,28269.8
dap_eco2,excepted_endpoints,1128
dap_eco2,exceptions,20
dap_eco2,hold_slack_ns,0.006256
dap_eco2,max_delays_ns,16.25
dap_eco2,period_ns,1.25
dap_eco2,power_mw,59.2726
dap_eco2,setup_slack_ns,0.026186
dap_eco2,synth_cells,51209
dap_eco2,timed_endpoints,49852
dap_eco2,wire_length_um,592016
dap_eco3,bench_lookups_per_kcycle,1000
dap_eco3,bench_move_cycles,1120
dap_eco3,bench_move_other_lookups_per_kcycle,911
dap_eco3,bench_move_retries,68
dap_eco3,bench_retries_per_kcycle,0
dap_eco3,bench_ring_filter_wait_cycles,40
dap_eco3,bench_snoop_latency_cycles,5
dap_eco3,bench_update_slots_per_kslot_updates,125
dap_eco3,bench_victims,0
dap_eco3,bench_walk_slots_per_kslot,250
dap_eco3,bench_walk_slots_per_kslot_updates,250
dap_eco3,cell_area_um2,8281.66
dap_eco3,core_area_um2,26756.3
dap_eco3,die_area_um2,28269.8
dap_eco3,excepted_endpoints,1128
dap_eco3,exceptions,20
dap_eco3,hold_slack_ns,0.00692
dap_eco3,max_delays_ns,16.25
dap_eco3,period_ns,1.25
dap_eco3,power_mw,58.6522
dap_eco3,setup_slack_ns,0.056314
dap_eco3,synth_cells,50914
dap_eco3,timed_endpoints,49986
dap_eco3,wire_length_um,492735
