name,figure,value
crediton_tcm,bench_rx_latency_cycles,201
crediton_tcm,bench_symbol_cycles,512
crediton_tcm,cell_area_um2,653696
crediton_tcm,core_area_um2,1.99801e+06
crediton_tcm,die_area_um2,2.06475e+06
crediton_tcm,excepted_endpoints,2062
crediton_tcm,exceptions,16
crediton_tcm,hold_slack_ns,0.034446
crediton_tcm,max_delays_ns,8.51
crediton_tcm,period_ns,8.51
crediton_tcm,power_mw,19.5235
crediton_tcm,setup_slack_ns,0.209959
crediton_tcm,synth_cells,41123
crediton_tcm,timed_endpoints,22837
crediton_tcm,wire_length_um,2.66262e+06
crediton_tcm_eco,bench_rx_latency_cycles,201
crediton_tcm_eco,bench_symbol_cycles,512
crediton_tcm_eco,cell_area_um2,655004
crediton_tcm_eco,core_area_um2,1.99801e+06
crediton_tcm_eco,die_area_um2,2.06475e+06
crediton_tcm_eco,eco_cells_changed,84
crediton_tcm_eco,excepted_endpoints,2062
crediton_tcm_eco,exceptions,16
crediton_tcm_eco,hold_slack_ns,0.034475
crediton_tcm_eco,max_delays_ns,8.51
crediton_tcm_eco,period_ns,8.51
crediton_tcm_eco,power_mw,19.532
crediton_tcm_eco,setup_slack_ns,0.209958
crediton_tcm_eco,synth_cells,41189
crediton_tcm_eco,timed_endpoints,22861
crediton_tcm_eco,wire_length_um,2.66896e+06
crediton_tcm_metal,bench_rx_latency_cycles,201
crediton_tcm_metal,bench_symbol_cycles,512
crediton_tcm_metal,cell_area_um2,655004
crediton_tcm_metal,core_area_um2,1.99801e+06
crediton_tcm_metal,die_area_um2,2.06475e+06
crediton_tcm_metal,excepted_endpoints,2066
crediton_tcm_metal,exceptions,16
crediton_tcm_metal,hold_slack_ns,0.035026
crediton_tcm_metal,max_delays_ns,8.51
crediton_tcm_metal,metal_cells_changed,0
crediton_tcm_metal,period_ns,8.51
crediton_tcm_metal,power_mw,19.5395
crediton_tcm_metal,setup_slack_ns,0.209959
crediton_tcm_metal,synth_cells,41202
crediton_tcm_metal,timed_endpoints,22865
crediton_tcm_metal,wire_length_um,2.67318e+06
