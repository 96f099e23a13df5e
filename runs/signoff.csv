name,figure,value
tdp_channel,bench_cycles,3164
tdp_channel,bench_read_tbps,4.506
tdp_channel,bench_write_tbps,4.506
tdp_channel,cell_area_um2,5235.49
tdp_channel,core_area_um2,14794.8
tdp_channel,die_area_um2,68544
tdp_channel,excepted_endpoints,0
tdp_channel,exceptions,2
tdp_channel,hold_slack_ns,0.000725
tdp_channel,period_ns,0.909
tdp_channel,power_mw,44.8707
tdp_channel,setup_slack_ns,0.000866
tdp_channel,synth_cells,26265
tdp_channel,timed_endpoints,33404
tdp_channel,wire_length_um,337479
