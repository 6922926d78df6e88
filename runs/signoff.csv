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
