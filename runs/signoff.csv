name,figure,value
crediton_tcm,bench_rx_latency_cycles,201
crediton_tcm,bench_symbol_cycles,512
crediton_tcm,cell_area_um2,632115
crediton_tcm,core_area_um2,1.99801e+06
crediton_tcm,die_area_um2,2.06475e+06
crediton_tcm,excepted_endpoints,2062
crediton_tcm,exceptions,16
crediton_tcm,hold_slack_ns,0.033276
crediton_tcm,max_delays_ns,8.51
crediton_tcm,period_ns,8.51
crediton_tcm,power_mw,17.2391
crediton_tcm,setup_slack_ns,0.091718
crediton_tcm,synth_cells,41123
crediton_tcm,timed_endpoints,22853
crediton_tcm,wire_length_um,2.66762e+06
crediton_tcm_eco,bench_rx_latency_cycles,201
crediton_tcm_eco,bench_symbol_cycles,512
crediton_tcm_eco,cell_area_um2,633434
crediton_tcm_eco,core_area_um2,1.99801e+06
crediton_tcm_eco,die_area_um2,2.06475e+06
crediton_tcm_eco,eco_cells_changed,84
crediton_tcm_eco,excepted_endpoints,2062
crediton_tcm_eco,exceptions,16
crediton_tcm_eco,hold_slack_ns,0.033374
crediton_tcm_eco,max_delays_ns,8.51
crediton_tcm_eco,period_ns,8.51
crediton_tcm_eco,power_mw,17.2471
crediton_tcm_eco,setup_slack_ns,0.091718
crediton_tcm_eco,synth_cells,41189
crediton_tcm_eco,timed_endpoints,22877
crediton_tcm_eco,wire_length_um,2.67392e+06
crediton_tcm_metal,bench_rx_latency_cycles,201
crediton_tcm_metal,bench_symbol_cycles,512
crediton_tcm_metal,cell_area_um2,633434
crediton_tcm_metal,core_area_um2,1.99801e+06
crediton_tcm_metal,die_area_um2,2.06475e+06
crediton_tcm_metal,excepted_endpoints,2066
crediton_tcm_metal,exceptions,16
crediton_tcm_metal,hold_slack_ns,0.033584
crediton_tcm_metal,max_delays_ns,8.51
crediton_tcm_metal,metal_cells_changed,0
crediton_tcm_metal,period_ns,8.51
crediton_tcm_metal,power_mw,17.2552
crediton_tcm_metal,setup_slack_ns,0.091717
crediton_tcm_metal,synth_cells,41202
crediton_tcm_metal,timed_endpoints,22881
crediton_tcm_metal,wire_length_um,2.67819e+06
