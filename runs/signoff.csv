name,figure,value
pe_tile,bench_cmac_per_tile_cycle,1
pe_tile,bench_tile_latency_cycles,9
pe_tile,cell_area_um2,2408.63
pe_tile,core_area_um2,3923.77
pe_tile,die_area_um2,4199.04
pe_tile,excepted_endpoints,0
pe_tile,exceptions,4
pe_tile,hold_slack_ns,0.006544
pe_tile,period_ns,1
pe_tile,power_mw,11.493
pe_tile,setup_slack_ns,0.090015
pe_tile,synth_cells,16500
pe_tile,timed_endpoints,9838
pe_tile,wire_length_um,63273.4
pea_array,bench_cmac_per_tile_cycle,1
pea_array,bench_context_latency_cycles,4
pea_array,bench_cycles,2783
pea_array,bench_tile_latency_cycles,9
pea_array,bench_workload_end_ns,2714.5
pea_array,bench_workload_start_ns,1737.5
pea_array,cell_area_um2,4116.5
pea_array,core_area_um2,187581
pea_array,die_area_um2,191357
pea_array,excepted_endpoints,2705
pea_array,exceptions,17
pea_array,hold_slack_ns,0.00123
pea_array,max_delays_ns,1.5
pea_array,period_ns,1
pea_array,power_mw,217.221
pea_array,setup_slack_ns,0.019921
pea_array,synth_cells,16874
pea_array,timed_endpoints,26870
pea_array,wire_length_um,424581
pea_array_compact,bench_cmac_per_tile_cycle,1
pea_array_compact,bench_context_latency_cycles,4
pea_array_compact,bench_cycles,2783
pea_array_compact,bench_tile_latency_cycles,9
pea_array_compact,bench_workload_end_ns,2714.5
pea_array_compact,bench_workload_start_ns,1737.5
pea_array_compact,cell_area_um2,3861.73
pea_array_compact,core_area_um2,149743
pea_array_compact,die_area_um2,153119
pea_array_compact,excepted_endpoints,2865
pea_array_compact,exceptions,17
pea_array_compact,hold_slack_ns,0.001462
pea_array_compact,max_delays_ns,1.5
pea_array_compact,period_ns,1
pea_array_compact,power_mw,239.736
pea_array_compact,setup_slack_ns,0.051987
pea_array_compact,synth_cells,16874
pea_array_compact,timed_endpoints,26950
pea_array_compact,wire_length_um,305120
