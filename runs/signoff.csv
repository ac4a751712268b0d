name,figure,value
clct,bench_anode_latency_cycles,3
clct,bench_bx_per_kcycle,500
clct,bench_cycles,9895
clct,bench_trigger_latency_cycles,20
clct,bench_workload_end_ns,108878
clct,bench_workload_start_ns,71076
clct,cell_area_um2,333502
clct,core_area_um2,4.95133e+06
clct,die_area_um2,5.03217e+06
clct,excepted_endpoints,9298
clct,exceptions,16
clct,hold_slack_ns,0.1342
clct,max_delays_ns,12
clct,period_ns,12.475
clct,power_mw,136.148
clct,setup_slack_ns,0.879115
clct,synth_cells,14528
clct,timed_endpoints,36352
clct,wire_length_um,2.43123e+06
clct_sector,bench_anode_latency_cycles,3
clct_sector,bench_bx_per_kcycle,500
clct_sector,bench_cycles,9895
clct_sector,bench_trigger_latency_cycles,20
clct_sector,bench_workload_end_ns,108878
clct_sector,bench_workload_start_ns,71076
clct_sector,cell_area_um2,216209
clct_sector,core_area_um2,497352
clct_sector,die_area_um2,511666
clct_sector,excepted_endpoints,112
clct_sector,exceptions,6
clct_sector,hold_slack_ns,0.133079
clct_sector,max_delays_ns,6
clct_sector,period_ns,12.475
clct_sector,power_mw,17.034
clct_sector,setup_slack_ns,0.288863
clct_sector,synth_cells,18977
clct_sector,timed_endpoints,10011
clct_sector,wire_length_um,882335
