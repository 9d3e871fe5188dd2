name,figure,value
spiht_enc,bench_coefficients_per_cycle,8
spiht_enc,bench_dense_stall_in_ready_cycles,352
spiht_enc,bench_zero_stall_in_ready_cycles,999
spiht_enc,cell_area_um2,8606.41
spiht_enc,core_area_um2,55876.4
spiht_enc,die_area_um2,56923.2
spiht_enc,excepted_endpoints,306
spiht_enc,exceptions,14
spiht_enc,hold_slack_ns,-0.028692
spiht_enc,max_delays_ns,11.5
spiht_enc,period_ns,1
spiht_enc,power_mw,195.957
spiht_enc,setup_slack_ns,-0.02098
spiht_enc,synth_cells,46147
spiht_enc,timed_endpoints,49590
spiht_enc,wire_length_um,453569
