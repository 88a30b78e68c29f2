name,figure,value
plu,bench_lookups_per_cycle,15.5
plu,bench_workload_from_ns,508.7
plu,bench_workload_to_ns,3526.3
plu,cell_area_um2,4606.58
plu,core_area_um2,32881.2
plu,die_area_um2,34473.1
plu,excepted_endpoints,564
plu,exceptions,8
plu,hold_slack_ns,0.006487
plu,max_delays_ns,0.943
plu,period_ns,0.943
plu,power_mw,94.1782
plu,setup_slack_ns,0.035549
plu,synth_cells,25075
plu,timed_endpoints,20768
plu,wire_length_um,546531
plu_1200,bench_lookups_per_cycle,15.5
plu_1200,bench_workload_from_ns,456.1
plu_1200,bench_workload_to_ns,3121.7
plu_1200,cell_area_um2,4641.89
plu_1200,core_area_um2,32881.2
plu_1200,die_area_um2,34473.1
plu_1200,excepted_endpoints,564
plu_1200,exceptions,8
plu_1200,hold_slack_ns,0.006925
plu_1200,max_delays_ns,1.776
plu_1200,period_ns,0.833
plu_1200,power_mw,106.522
plu_1200,setup_slack_ns,0.036348
plu_1200,synth_cells,25082
plu_1200,timed_endpoints,20768
plu_1200,wire_length_um,546543
plu_a1,bench_lookups_per_cycle,15.5
plu_a1,bench_workload_from_ns,508.7
plu_a1,bench_workload_to_ns,3526.3
plu_a1,cell_area_um2,4606.58
plu_a1,core_area_um2,32881.2
plu_a1,die_area_um2,34473.1
plu_a1,excepted_endpoints,568
plu_a1,exceptions,8
plu_a1,hold_slack_ns,0.006487
plu_a1,max_delays_ns,0.943
plu_a1,period_ns,0.943
plu_a1,power_mw,94.1457
plu_a1,setup_slack_ns,0.03521
plu_a1,synth_cells,24978
plu_a1,timed_endpoints,20786
plu_a1,wire_length_um,547197
plu_compact,bench_lookups_per_cycle,15.5
plu_compact,bench_workload_from_ns,508.7
plu_compact,bench_workload_to_ns,3526.3
plu_compact,cell_area_um2,4656.11
plu_compact,core_area_um2,27517.2
plu_compact,die_area_um2,28992.5
plu_compact,excepted_endpoints,564
plu_compact,exceptions,8
plu_compact,hold_slack_ns,0.009067
plu_compact,max_delays_ns,0.943
plu_compact,period_ns,0.943
plu_compact,power_mw,95.0086
plu_compact,setup_slack_ns,0.051142
plu_compact,synth_cells,25075
plu_compact,timed_endpoints,20768
plu_compact,wire_length_um,553836
plu_compact_a1,bench_lookups_per_cycle,15.5
plu_compact_a1,bench_workload_from_ns,508.7
plu_compact_a1,bench_workload_to_ns,3526.3
plu_compact_a1,cell_area_um2,4656.11
plu_compact_a1,core_area_um2,27517.2
plu_compact_a1,die_area_um2,28992.5
plu_compact_a1,excepted_endpoints,568
plu_compact_a1,exceptions,8
plu_compact_a1,hold_slack_ns,0.008993
plu_compact_a1,max_delays_ns,0.943
plu_compact_a1,period_ns,0.943
plu_compact_a1,power_mw,94.9793
plu_compact_a1,setup_slack_ns,0.052027
plu_compact_a1,synth_cells,24978
plu_compact_a1,timed_endpoints,20786
plu_compact_a1,wire_length_um,554511
