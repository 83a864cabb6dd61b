name,figure,value
im2c,bench_cycles,71235
im2c,bench_rx_latency_cycles,2
im2c,bench_samples,8144
im2c,bench_step_cycles,301
im2c,bench_terms,12
im2c,bench_tx_latency_cycles,18
im2c,cell_area_um2,1.43528e+06
im2c,core_area_um2,3.14088e+06
im2c,die_area_um2,3.22041e+06
im2c,excepted_endpoints,328
im2c,exceptions,14
im2c,hold_slack_ns,0.056888
im2c,max_delays_ns,7.5
im2c,period_ns,7.518
im2c,power_mw,81.6678
im2c,rx_latency_spread_cycles,0
im2c,setup_slack_ns,0.761135
im2c,step_cycles_over_budget,0.836111
im2c,synth_cells,79050
im2c,timed_endpoints,43928
im2c,tx_latency_spread_cycles,0
im2c,wire_length_um,3.97202e+06
im2c_mbist,bench_cycles,71235
im2c_mbist,bench_mbist_cycles,5128
im2c_mbist,bench_rx_latency_cycles,2
im2c_mbist,bench_samples,8144
im2c_mbist,bench_step_cycles,301
im2c_mbist,bench_terms,12
im2c_mbist,bench_tx_latency_cycles,18
im2c_mbist,cell_area_um2,1.49326e+06
im2c_mbist,core_area_um2,3.14088e+06
im2c_mbist,die_area_um2,3.22041e+06
im2c_mbist,excepted_endpoints,328
im2c_mbist,exceptions,14
im2c_mbist,hold_slack_ns,0.043134
im2c_mbist,max_delays_ns,7.5
im2c_mbist,period_ns,7.518
im2c_mbist,power_mw,86.8847
im2c_mbist,rx_latency_spread_cycles,0
im2c_mbist,setup_slack_ns,0.637652
im2c_mbist,step_cycles_over_budget,0.836111
im2c_mbist,synth_cells,81495
im2c_mbist,timed_endpoints,46912
im2c_mbist,tx_latency_spread_cycles,0
im2c_mbist,wire_length_um,4.40376e+06
im2c_mbist2,bench_cycles,71235
im2c_mbist2,bench_mbist_cycles,5128
im2c_mbist2,bench_rx_latency_cycles,2
im2c_mbist2,bench_samples,8144
im2c_mbist2,bench_step_cycles,301
im2c_mbist2,bench_terms,12
im2c_mbist2,bench_tx_latency_cycles,18
im2c_mbist2,cell_area_um2,1.49339e+06
im2c_mbist2,core_area_um2,3.14088e+06
im2c_mbist2,die_area_um2,3.22041e+06
im2c_mbist2,excepted_endpoints,328
im2c_mbist2,exceptions,14
im2c_mbist2,hold_slack_ns,0.048519
im2c_mbist2,max_delays_ns,7.5
im2c_mbist2,period_ns,7.518
im2c_mbist2,power_mw,82.8075
im2c_mbist2,rx_latency_spread_cycles,0
im2c_mbist2,setup_slack_ns,0.261064
im2c_mbist2,step_cycles_over_budget,0.836111
im2c_mbist2,synth_cells,81560
im2c_mbist2,timed_endpoints,46944
im2c_mbist2,tx_latency_spread_cycles,0
im2c_mbist2,wire_length_um,4.41611e+06
im2c_n16,bench_cycles,71235
im2c_n16,bench_mbist_cycles,5128
im2c_n16,bench_rx_latency_cycles,2
im2c_n16,bench_samples,8144
im2c_n16,bench_step_cycles,477
im2c_n16,bench_terms,16
im2c_n16,bench_tx_latency_cycles,18
im2c_n16,cell_area_um2,1.60082e+06
im2c_n16,core_area_um2,3.43757e+06
im2c_n16,die_area_um2,3.52075e+06
im2c_n16,excepted_endpoints,328
im2c_n16,exceptions,14
im2c_n16,hold_slack_ns,0.076104
im2c_n16,max_delays_ns,7.5
im2c_n16,period_ns,7.518
im2c_n16,power_mw,93.526
im2c_n16,rx_latency_spread_cycles,0
im2c_n16,setup_slack_ns,0.694137
im2c_n16,step_cycles_over_budget,0.745313
im2c_n16,synth_cells,84405
im2c_n16,timed_endpoints,52334
im2c_n16,tx_latency_spread_cycles,0
im2c_n16,wire_length_um,4.51398e+06
im2c_n16_eco,bench_cycles,71235
im2c_n16_eco,bench_mbist_cycles,5128
im2c_n16_eco,bench_rx_latency_cycles,2
im2c_n16_eco,bench_samples,8144
im2c_n16_eco,bench_step_cycles,477
im2c_n16_eco,bench_terms,16
im2c_n16_eco,bench_tx_latency_cycles,18
im2c_n16_eco,cell_area_um2,1.64113e+06
im2c_n16_eco,core_area_um2,3.43757e+06
im2c_n16_eco,die_area_um2,3.52075e+06
im2c_n16_eco,excepted_endpoints,328
im2c_n16_eco,exceptions,14
im2c_n16_eco,hold_slack_ns,0.069563
im2c_n16_eco,max_delays_ns,7.5
im2c_n16_eco,period_ns,7.518
im2c_n16_eco,power_mw,71.4367
im2c_n16_eco,rx_latency_spread_cycles,0
im2c_n16_eco,setup_slack_ns,0.500339
im2c_n16_eco,step_cycles_over_budget,0.745313
im2c_n16_eco,synth_cells,84860
im2c_n16_eco,timed_endpoints,52584
im2c_n16_eco,tx_latency_spread_cycles,0
im2c_n16_eco,wire_length_um,4.64247e+06
im2c_n16_lp,bench_cycles,71235
im2c_n16_lp,bench_mbist_cycles,5128
im2c_n16_lp,bench_rx_latency_cycles,2
im2c_n16_lp,bench_samples,8144
im2c_n16_lp,bench_step_cycles,477
im2c_n16_lp,bench_terms,16
im2c_n16_lp,bench_tx_latency_cycles,18
im2c_n16_lp,cell_area_um2,1.64091e+06
im2c_n16_lp,core_area_um2,3.43757e+06
im2c_n16_lp,die_area_um2,3.52075e+06
im2c_n16_lp,excepted_endpoints,328
im2c_n16_lp,exceptions,14
im2c_n16_lp,hold_slack_ns,0.069545
im2c_n16_lp,max_delays_ns,7.5
im2c_n16_lp,period_ns,7.518
im2c_n16_lp,power_mw,71.4148
im2c_n16_lp,rx_latency_spread_cycles,0
im2c_n16_lp,setup_slack_ns,0.506319
im2c_n16_lp,step_cycles_over_budget,0.745313
im2c_n16_lp,synth_cells,84860
im2c_n16_lp,timed_endpoints,52572
im2c_n16_lp,tx_latency_spread_cycles,0
im2c_n16_lp,wire_length_um,4.64158e+06
