name,figure,value
csc_slice,bench_bist_cycles,5153
csc_slice,bench_latency_cycles,263
csc_slice,bench_symbols_per_cycle,64
csc_slice,cell_area_um2,3002.65
csc_slice,core_area_um2,12272.8
csc_slice,die_area_um2,12272.8
csc_slice,excepted_endpoints,1292
csc_slice,exceptions,9
csc_slice,hold_slack_ns,0.010146
csc_slice,max_delays_ns,1.45
csc_slice,period_ns,1
csc_slice,power_mw,39.3447
csc_slice,setup_slack_ns,0.044636
csc_slice,synth_cells,16461
csc_slice,timed_endpoints,28390
csc_slice,wire_length_um,134954
