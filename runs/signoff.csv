name,figure,value
dunleer_tdp,bench_cycles,3084
dunleer_tdp,bench_read_tbps,4.506
dunleer_tdp,bench_write_tbps,4.506
dunleer_tdp,cell_area_um2,17237.3
dunleer_tdp,core_area_um2,373849
dunleer_tdp,die_area_um2,981396
dunleer_tdp,excepted_endpoints,325
dunleer_tdp,exceptions,16
dunleer_tdp,hold_slack_ns,0.006608
dunleer_tdp,max_delays_ns,0.909
dunleer_tdp,period_ns,0.909
dunleer_tdp,power_mw,480.845
dunleer_tdp,setup_slack_ns,0
dunleer_tdp,synth_cells,30596
dunleer_tdp,timed_endpoints,96227
dunleer_tdp,wire_length_um,4.34261e+06
tdp_channel,bench_cycles,3084
tdp_channel,bench_read_tbps,4.506
tdp_channel,bench_write_tbps,4.506
tdp_channel,cell_area_um2,5747.09
tdp_channel,core_area_um2,18537.2
tdp_channel,die_area_um2,70560
tdp_channel,excepted_endpoints,0
tdp_channel,exceptions,2
tdp_channel,hold_slack_ns,0.000607
tdp_channel,period_ns,0.909
tdp_channel,power_mw,45.8011
tdp_channel,setup_slack_ns,0.008657
tdp_channel,synth_cells,26839
tdp_channel,timed_endpoints,37584
tdp_channel,wire_length_um,331149
