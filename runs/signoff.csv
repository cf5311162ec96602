name,figure,value
beaumaris,bench_calendar_latency_cycles,5
beaumaris,bench_host_rate_pct,99.79
beaumaris,bench_workload_from_ns,171806
beaumaris,bench_workload_to_ns,354066
beaumaris,cell_area_um2,1.33433e+06
beaumaris,core_area_um2,4.62822e+06
beaumaris,die_area_um2,8.24838e+06
beaumaris,excepted_endpoints,14781
beaumaris,exceptions,11
beaumaris,hold_slack_ns,0.069111
beaumaris,max_delays_ns,26.085
beaumaris,period_ns,8.695
beaumaris,power_mw,230.818
beaumaris,setup_slack_ns,0.064523
beaumaris,synth_cells,52553
beaumaris,timed_endpoints,47051
beaumaris,wire_length_um,5.04324e+06
