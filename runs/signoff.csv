name,figure,value
dunleer_tdp,bench_cycles,3084
dunleer_tdp,bench_read_tbps,4.506
dunleer_tdp,bench_write_tbps,4.506
dunleer_tdp,cell_area_um2,16570.4
dunleer_tdp,core_area_um2,373849
dunleer_tdp,die_area_um2,981396
dunleer_tdp,excepted_endpoints,404
dunleer_tdp,exceptions,18
dunleer_tdp,hold_slack_ns,0.004887
dunleer_tdp,max_delays_ns,0.909
dunleer_tdp,period_ns,0.909
dunleer_tdp,power_mw,474.602
dunleer_tdp,setup_slack_ns,0
dunleer_tdp,synth_cells,30531
dunleer_tdp,timed_endpoints,96209
dunleer_tdp,wire_length_um,4.33178e+06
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
