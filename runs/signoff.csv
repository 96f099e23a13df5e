name,figure,value
tdp_channel,bench_cycles,3084
tdp_channel,bench_read_tbps,4.506
tdp_channel,bench_write_tbps,4.506
tdp_channel,cell_area_um2,5620.46
tdp_channel,core_area_um2,18537.2
tdp_channel,die_area_um2,70560
tdp_channel,excepted_endpoints,0
tdp_channel,exceptions,2
tdp_channel,hold_slack_ns,0.000963
tdp_channel,period_ns,0.909
tdp_channel,power_mw,45.073
tdp_channel,setup_slack_ns,0.006867
tdp_channel,synth_cells,26839
tdp_channel,timed_endpoints,37584
tdp_channel,wire_length_um,328007
