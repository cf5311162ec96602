name,figure,value
beaumaris,bench_calendar_latency_cycles,5
beaumaris,bench_host_rate_pct,99.61
beaumaris,bench_workload_from_ns,171506
beaumaris,bench_workload_to_ns,354096
beaumaris,cell_area_um2,1.37925e+06
beaumaris,core_area_um2,4.70742e+06
beaumaris,die_area_um2,8.24838e+06
beaumaris,excepted_endpoints,16011
beaumaris,exceptions,11
beaumaris,hold_slack_ns,0.063627
beaumaris,max_delays_ns,26.085
beaumaris,period_ns,8.695
beaumaris,power_mw,232.307
beaumaris,setup_slack_ns,0.115432
beaumaris,synth_cells,55853
beaumaris,timed_endpoints,47556
beaumaris,wire_length_um,4.99533e+06
beaumaris_eco1,bench_calendar_latency_cycles,5
beaumaris_eco1,bench_host_rate_pct,99.79
beaumaris_eco1,bench_workload_from_ns,171806
beaumaris_eco1,bench_workload_to_ns,354066
beaumaris_eco1,cell_area_um2,1.33409e+06
beaumaris_eco1,core_area_um2,4.62822e+06
beaumaris_eco1,die_area_um2,8.24838e+06
beaumaris_eco1,excepted_endpoints,14795
beaumaris_eco1,exceptions,11
beaumaris_eco1,hold_slack_ns,0.033459
beaumaris_eco1,max_delays_ns,26.085
beaumaris_eco1,period_ns,8.695
beaumaris_eco1,power_mw,229.493
beaumaris_eco1,setup_slack_ns,-0.003227
beaumaris_eco1,synth_cells,53623
beaumaris_eco1,timed_endpoints,46338
beaumaris_eco1,wire_length_um,4.93538e+06
