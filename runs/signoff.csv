name,figure,value
im2c,bench_cycles,71235
im2c,bench_rx_latency_cycles,2
im2c,bench_samples,8144
im2c,bench_step_cycles,301
im2c,bench_terms,12
im2c,bench_tx_latency_cycles,18
im2c,cell_area_um2,1.42905e+06
im2c,core_area_um2,3.14088e+06
im2c,die_area_um2,3.22041e+06
im2c,excepted_endpoints,328
im2c,exceptions,14
im2c,hold_slack_ns,0.071185
im2c,max_delays_ns,7.5
im2c,period_ns,7.518
im2c,power_mw,80.2219
im2c,rx_latency_spread_cycles,0
im2c,setup_slack_ns,0.768059
im2c,step_cycles_over_budget,0.836111
im2c,synth_cells,79253
im2c,timed_endpoints,43928
im2c,tx_latency_spread_cycles,0
im2c,wire_length_um,3.94868e+06
im2c_mbist,bench_cycles,71235
im2c_mbist,bench_mbist_cycles,5128
im2c_mbist,bench_rx_latency_cycles,2
im2c_mbist,bench_samples,8144
im2c_mbist,bench_step_cycles,301
im2c_mbist,bench_terms,12
im2c_mbist,bench_tx_latency_cycles,18
im2c_mbist,cell_area_um2,1.48518e+06
im2c_mbist,core_area_um2,3.14088e+06
im2c_mbist,die_area_um2,3.22041e+06
im2c_mbist,excepted_endpoints,328
im2c_mbist,exceptions,14
im2c_mbist,hold_slack_ns,0.072036
im2c_mbist,max_delays_ns,7.5
im2c_mbist,period_ns,7.518
im2c_mbist,power_mw,85.4336
im2c_mbist,rx_latency_spread_cycles,0
im2c_mbist,setup_slack_ns,0.194294
im2c_mbist,step_cycles_over_budget,0.836111
im2c_mbist,synth_cells,81685
im2c_mbist,timed_endpoints,46912
im2c_mbist,tx_latency_spread_cycles,0
im2c_mbist,wire_length_um,4.36282e+06
im2c_mbist2,bench_cycles,71235
im2c_mbist2,bench_mbist_cycles,5128
im2c_mbist2,bench_rx_latency_cycles,2
im2c_mbist2,bench_samples,8144
im2c_mbist2,bench_step_cycles,301
im2c_mbist2,bench_terms,12
im2c_mbist2,bench_tx_latency_cycles,18
im2c_mbist2,cell_area_um2,1.48711e+06
im2c_mbist2,core_area_um2,3.14088e+06
im2c_mbist2,die_area_um2,3.22041e+06
im2c_mbist2,excepted_endpoints,328
im2c_mbist2,exceptions,14
im2c_mbist2,hold_slack_ns,0.059509
im2c_mbist2,max_delays_ns,7.5
im2c_mbist2,period_ns,7.518
im2c_mbist2,power_mw,81.6972
im2c_mbist2,rx_latency_spread_cycles,0
im2c_mbist2,setup_slack_ns,0.069527
im2c_mbist2,step_cycles_over_budget,0.836111
im2c_mbist2,synth_cells,81742
im2c_mbist2,timed_endpoints,46944
im2c_mbist2,tx_latency_spread_cycles,0
im2c_mbist2,wire_length_um,4.37844e+06
im2c_n16,bench_cycles,71235
im2c_n16,bench_mbist_cycles,5128
im2c_n16,bench_rx_latency_cycles,2
im2c_n16,bench_samples,8144
im2c_n16,bench_step_cycles,477
im2c_n16,bench_terms,16
im2c_n16,bench_tx_latency_cycles,18
im2c_n16,cell_area_um2,1.61406e+06
im2c_n16,core_area_um2,3.43757e+06
im2c_n16,die_area_um2,3.52075e+06
im2c_n16,excepted_endpoints,328
im2c_n16,exceptions,14
im2c_n16,hold_slack_ns,0.071524
im2c_n16,max_delays_ns,7.5
im2c_n16,period_ns,7.518
im2c_n16,power_mw,93.6586
im2c_n16,rx_latency_spread_cycles,0
im2c_n16,setup_slack_ns,0.767685
im2c_n16,step_cycles_over_budget,0.745313
im2c_n16,synth_cells,84406
im2c_n16,timed_endpoints,52334
im2c_n16,tx_latency_spread_cycles,0
im2c_n16,wire_length_um,4.55388e+06
im2c_n16_eco,bench_cycles,71235
im2c_n16_eco,bench_mbist_cycles,5128
im2c_n16_eco,bench_rx_latency_cycles,2
im2c_n16_eco,bench_samples,8144
im2c_n16_eco,bench_step_cycles,477
im2c_n16_eco,bench_terms,16
im2c_n16_eco,bench_tx_latency_cycles,18
im2c_n16_eco,cell_area_um2,1.63337e+06
im2c_n16_eco,core_area_um2,3.43757e+06
im2c_n16_eco,die_area_um2,3.52075e+06
im2c_n16_eco,excepted_endpoints,328
im2c_n16_eco,exceptions,14
im2c_n16_eco,hold_slack_ns,0.080891
im2c_n16_eco,max_delays_ns,7.5
im2c_n16_eco,period_ns,7.518
im2c_n16_eco,power_mw,71.1695
im2c_n16_eco,rx_latency_spread_cycles,0
im2c_n16_eco,setup_slack_ns,0.638833
im2c_n16_eco,step_cycles_over_budget,0.745313
im2c_n16_eco,synth_cells,84967
im2c_n16_eco,timed_endpoints,52584
im2c_n16_eco,tx_latency_spread_cycles,0
im2c_n16_eco,wire_length_um,4.61529e+06
im2c_n16_lp,bench_cycles,71235
im2c_n16_lp,bench_mbist_cycles,5128
im2c_n16_lp,bench_rx_latency_cycles,2
im2c_n16_lp,bench_samples,8144
im2c_n16_lp,bench_step_cycles,477
im2c_n16_lp,bench_terms,16
im2c_n16_lp,bench_tx_latency_cycles,18
im2c_n16_lp,cell_area_um2,1.63315e+06
im2c_n16_lp,core_area_um2,3.43757e+06
im2c_n16_lp,die_area_um2,3.52075e+06
im2c_n16_lp,excepted_endpoints,328
im2c_n16_lp,exceptions,14
im2c_n16_lp,hold_slack_ns,0.08088
im2c_n16_lp,max_delays_ns,7.5
im2c_n16_lp,period_ns,7.518
im2c_n16_lp,power_mw,71.1476
im2c_n16_lp,rx_latency_spread_cycles,0
im2c_n16_lp,setup_slack_ns,0.633266
im2c_n16_lp,step_cycles_over_budget,0.745313
im2c_n16_lp,synth_cells,84967
im2c_n16_lp,timed_endpoints,52572
im2c_n16_lp,tx_latency_spread_cycles,0
im2c_n16_lp,wire_length_um,4.61465e+06
