name,figure,value
clct,bench_anode_latency_cycles,3
clct,bench_bx_per_kcycle,500
clct,bench_cycles,9895
clct,bench_trigger_latency_cycles,20
clct,bench_workload_end_ns,108878
clct,bench_workload_start_ns,71076
clct,cell_area_um2,332733
clct,core_area_um2,4.83135e+06
clct,die_area_um2,4.9114e+06
clct,excepted_endpoints,9302
clct,exceptions,16
clct,hold_slack_ns,0.082357
clct,max_delays_ns,12
clct,period_ns,12.475
clct,power_mw,176.333
clct,setup_slack_ns,0.716872
clct,synth_cells,14649
clct,timed_endpoints,36354
clct,wire_length_um,2.56968e+06
clct-eco,bench_anode_latency_cycles,3
clct-eco,bench_bx_per_kcycle,500
clct-eco,bench_cycles,9895
clct-eco,bench_trigger_latency_cycles,20
clct-eco,bench_workload_end_ns,108878
clct-eco,bench_workload_start_ns,71076
clct-eco,cell_area_um2,335666
clct-eco,core_area_um2,4.83135e+06
clct-eco,die_area_um2,4.9114e+06
clct-eco,excepted_endpoints,9334
clct-eco,exceptions,16
clct-eco,hold_slack_ns,0.087276
clct-eco,max_delays_ns,12
clct-eco,period_ns,12.475
clct-eco,power_mw,176.583
clct-eco,setup_slack_ns,0.547182
clct-eco,synth_cells,14805
clct-eco,timed_endpoints,36450
clct-eco,wire_length_um,2.60664e+06
clct_sector,bench_bx_per_kcycle,494
clct_sector,bench_cycles,2053
clct_sector,bench_segments_per_kcycle,400
clct_sector,bench_truncated_per_kcycle,169
clct_sector,bench_workload_end_ns,25364
clct_sector,bench_workload_start_ns,137
clct_sector,cell_area_um2,218257
clct_sector,core_area_um2,448167
clct_sector,die_area_um2,464783
clct_sector,excepted_endpoints,112
clct_sector,exceptions,6
clct_sector,hold_slack_ns,0.13151
clct_sector,max_delays_ns,6
clct_sector,period_ns,12.475
clct_sector,power_mw,26.6875
clct_sector,setup_slack_ns,0.385775
clct_sector,synth_cells,19437
clct_sector,timed_endpoints,10011
clct_sector,wire_length_um,988557
