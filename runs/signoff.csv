name,figure,value
crediton_tcm,bench_rx_latency_cycles,201
crediton_tcm,bench_symbol_cycles,512
crediton_tcm,cell_area_um2,641929
crediton_tcm,core_area_um2,1.99801e+06
crediton_tcm,die_area_um2,2.06475e+06
crediton_tcm,excepted_endpoints,2062
crediton_tcm,exceptions,16
crediton_tcm,hold_slack_ns,0.034685
crediton_tcm,max_delays_ns,8.51
crediton_tcm,period_ns,8.51
crediton_tcm,power_mw,18.6042
crediton_tcm,setup_slack_ns,0.039976
crediton_tcm,synth_cells,41123
crediton_tcm,timed_endpoints,22759
crediton_tcm,wire_length_um,2.74183e+06
crediton_tcm_eco,bench_rx_latency_cycles,201
crediton_tcm_eco,bench_symbol_cycles,512
crediton_tcm_eco,cell_area_um2,643265
crediton_tcm_eco,core_area_um2,1.99801e+06
crediton_tcm_eco,die_area_um2,2.06475e+06
crediton_tcm_eco,eco_cells_changed,85
crediton_tcm_eco,excepted_endpoints,2062
crediton_tcm_eco,exceptions,16
crediton_tcm_eco,hold_slack_ns,0.035967
crediton_tcm_eco,max_delays_ns,8.51
crediton_tcm_eco,period_ns,8.51
crediton_tcm_eco,power_mw,18.6141
crediton_tcm_eco,setup_slack_ns,0.044912
crediton_tcm_eco,synth_cells,41189
crediton_tcm_eco,timed_endpoints,22783
crediton_tcm_eco,wire_length_um,2.74727e+06
