name,figure,value
clct,bench_anode_latency_cycles,3
clct,bench_bx_per_kcycle,500
clct,bench_cycles,9895
clct,bench_trigger_latency_cycles,20
clct,bench_workload_end_ns,108878
clct,bench_workload_start_ns,71076
clct,cell_area_um2,343411
clct,core_area_um2,4.83135e+06
clct,die_area_um2,4.9114e+06
clct,excepted_endpoints,9368
clct,exceptions,16
clct,hold_slack_ns,0.135116
clct,max_delays_ns,12
clct,period_ns,12.475
clct,power_mw,143.074
clct,setup_slack_ns,0.494932
clct,synth_cells,14767
clct,timed_endpoints,36616
clct,wire_length_um,2.53743e+06
clct_sector,bench_bx_per_kcycle,494
clct_sector,bench_cycles,2053
clct_sector,bench_segments_per_kcycle,400
clct_sector,bench_truncated_per_kcycle,169
clct_sector,bench_workload_end_ns,25364
clct_sector,bench_workload_start_ns,137
clct_sector,cell_area_um2,224887
clct_sector,core_area_um2,448167
clct_sector,die_area_um2,464783
clct_sector,excepted_endpoints,116
clct_sector,exceptions,6
clct_sector,hold_slack_ns,0.13841
clct_sector,max_delays_ns,6
clct_sector,period_ns,12.475
clct_sector,power_mw,23.153
clct_sector,setup_slack_ns,0.251482
clct_sector,synth_cells,19495
clct_sector,timed_endpoints,10269
clct_sector,wire_length_um,1.0411e+06
