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
