name,figure,value
csc_slice,bench_bist_cycles,5153
csc_slice,bench_latency_cycles,263
csc_slice,bench_symbols_per_cycle,64
csc_slice,cell_area_um2,3094.34
csc_slice,core_area_um2,12272.8
csc_slice,die_area_um2,12272.8
csc_slice,excepted_endpoints,2536
csc_slice,exceptions,8
csc_slice,hold_slack_ns,0.007454
csc_slice,max_delays_ns,1.45
csc_slice,period_ns,1
csc_slice,power_mw,39.3877
csc_slice,setup_slack_ns,0.041802
csc_slice,synth_cells,17085
csc_slice,timed_endpoints,28692
csc_slice,wire_length_um,133638
csc_slice_1100mhz,bench_bist_cycles,5132
csc_slice_1100mhz,bench_latency_cycles,263
csc_slice_1100mhz,bench_symbols_per_cycle,64
csc_slice_1100mhz,cell_area_um2,3044.19
csc_slice_1100mhz,core_area_um2,12272.8
csc_slice_1100mhz,die_area_um2,12272.8
csc_slice_1100mhz,excepted_endpoints,2536
csc_slice_1100mhz,exceptions,9
csc_slice_1100mhz,hold_slack_ns,0.009369
csc_slice_1100mhz,max_delays_ns,1.3135
csc_slice_1100mhz,period_ns,0.909
csc_slice_1100mhz,power_mw,43.3511
csc_slice_1100mhz,setup_slack_ns,0.034809
csc_slice_1100mhz,synth_cells,16461
csc_slice_1100mhz,timed_endpoints,28459
csc_slice_1100mhz,wire_length_um,132191
csc_top,bench_bist_cycles,5153
csc_top,bench_latency_cycles,263
csc_top,bench_symbols_per_cycle,64
csc_top,cell_area_um2,9465.25
csc_top,core_area_um2,171883
csc_top,die_area_um2,171998
csc_top,excepted_endpoints,1916
csc_top,exceptions,13
csc_top,hold_slack_ns,0.01543
csc_top,max_delays_ns,37
csc_top,period_ns,1
csc_top,power_mw,380.881
csc_top,setup_slack_ns,0.026733
csc_top,synth_cells,31778
csc_top,timed_endpoints,97329
csc_top,wire_length_um,2.42796e+06
csc_top_1100mhz,bench_bist_cycles,5132
csc_top_1100mhz,bench_latency_cycles,263
csc_top_1100mhz,bench_symbols_per_cycle,64
csc_top_1100mhz,cell_area_um2,9777.99
csc_top_1100mhz,core_area_um2,171883
csc_top_1100mhz,die_area_um2,171998
csc_top_1100mhz,excepted_endpoints,1916
csc_top_1100mhz,exceptions,13
csc_top_1100mhz,hold_slack_ns,0.016063
csc_top_1100mhz,max_delays_ns,36.727
csc_top_1100mhz,period_ns,0.909
csc_top_1100mhz,power_mw,419.091
csc_top_1100mhz,setup_slack_ns,0.030456
csc_top_1100mhz,synth_cells,31856
csc_top_1100mhz,timed_endpoints,97359
csc_top_1100mhz,wire_length_um,2.46809e+06
csc_top_eco,bench_bist_cycles,5153
csc_top_eco,bench_latency_cycles,263
csc_top_eco,bench_symbols_per_cycle,64
csc_top_eco,cell_area_um2,9570.84
csc_top_eco,core_area_um2,171883
csc_top_eco,die_area_um2,171998
csc_top_eco,excepted_endpoints,1916
csc_top_eco,exceptions,13
csc_top_eco,hold_slack_ns,0.013918
csc_top_eco,max_delays_ns,37
csc_top_eco,period_ns,1
csc_top_eco,power_mw,379.956
csc_top_eco,setup_slack_ns,0.029098
csc_top_eco,synth_cells,31856
csc_top_eco,timed_endpoints,97332
csc_top_eco,wire_length_um,2.43108e+06
