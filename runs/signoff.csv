name,figure,value
dap,bench_lookups_per_kcycle,1000
dap,bench_move_cycles,1349
dap,bench_move_other_lookups_per_kcycle,920
dap,bench_move_retries,59
dap,bench_retries_per_kcycle,0
dap,bench_snoop_latency_cycles,5
dap,bench_victims,0
dap,cell_area_um2,7369.61
dap,core_area_um2,24651.2
dap,die_area_um2,26112.4
dap,excepted_endpoints,1128
dap,exceptions,20
dap,hold_slack_ns,0.007643
dap,max_delays_ns,16.25
dap,period_ns,1.25
dap,power_mw,57.4367
dap,setup_slack_ns,0.077792
dap,synth_cells,42384
dap,timed_endpoints,42946
dap,wire_length_um,427458
