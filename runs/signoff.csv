name,figure,value
beaumaris,bench_calendar_latency_cycles,5
beaumaris,bench_host_rate_pct,99.79
beaumaris,bench_workload_from_ns,171876
beaumaris,bench_workload_to_ns,354136
beaumaris,cell_area_um2,1.24297e+06
beaumaris,core_area_um2,4.2854e+06
beaumaris,die_area_um2,7.90734e+06
beaumaris,excepted_endpoints,14013
beaumaris,exceptions,10
beaumaris,hold_slack_ns,-0.098424
beaumaris,max_delays_ns,26.085
beaumaris,period_ns,8.695
beaumaris,power_mw,231.958
beaumaris,setup_slack_ns,-1.14144
beaumaris,synth_cells,59504
beaumaris,timed_endpoints,44219
beaumaris,wire_length_um,4.4808e+06
