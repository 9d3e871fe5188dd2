name,figure,value
spiht_enc,bench_coefficients_per_cycle,8
spiht_enc,bench_dense_stall_in_ready_cycles,352
spiht_enc,bench_zero_stall_in_ready_cycles,999
spiht_enc,cell_area_um2,8824.97
spiht_enc,core_area_um2,55876.4
spiht_enc,die_area_um2,56923.2
spiht_enc,excepted_endpoints,306
spiht_enc,exceptions,14
spiht_enc,hold_slack_ns,0.005371
spiht_enc,max_delays_ns,11.5
spiht_enc,period_ns,1
spiht_enc,power_mw,195.781
spiht_enc,setup_slack_ns,0.015201
spiht_enc,synth_cells,46193
spiht_enc,timed_endpoints,49574
spiht_enc,wire_length_um,477280
spiht_enc_eco,bench_coefficients_per_cycle,8
spiht_enc_eco,bench_zero_stall_in_ready_cycles,999
spiht_enc_eco,cell_area_um2,8860.79
spiht_enc_eco,core_area_um2,55876.4
spiht_enc_eco,die_area_um2,56923.2
spiht_enc_eco,excepted_endpoints,306
spiht_enc_eco,exceptions,14
spiht_enc_eco,hold_slack_ns,0.003527
spiht_enc_eco,max_delays_ns,11.5
spiht_enc_eco,period_ns,1
spiht_enc_eco,power_mw,195.811
spiht_enc_eco,setup_slack_ns,0.014139
spiht_enc_eco,synth_cells,46268
spiht_enc_eco,timed_endpoints,49622
spiht_enc_eco,wire_length_um,483809
