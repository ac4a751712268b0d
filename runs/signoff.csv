name,figure,value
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
