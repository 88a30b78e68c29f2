name,figure,value
plu,bench_lookups_per_cycle,15.5
plu,bench_workload_from_ns,508.7
plu,bench_workload_to_ns,3526.3
plu,cell_area_um2,5309.41
plu,core_area_um2,32881.2
plu,die_area_um2,34473.1
plu,excepted_endpoints,564
plu,exceptions,8
plu,hold_slack_ns,0.011856
plu,max_delays_ns,0.943
plu,period_ns,0.943
plu,power_mw,96.1567
plu,setup_slack_ns,0.091954
plu,synth_cells,25011
plu,timed_endpoints,20768
plu,wire_length_um,585575
