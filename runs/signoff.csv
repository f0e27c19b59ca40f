name,figure,value
alphecca_dpd,bench_latency_cycles,14
alphecca_dpd,bench_lms_iteration_cycles,1055
alphecca_dpd,bench_samples_per_cycle,4
alphecca_dpd,cell_area_um2,1884.35
alphecca_dpd,core_area_um2,123938
alphecca_dpd,die_area_um2,125610
alphecca_dpd,excepted_endpoints,32
alphecca_dpd,exceptions,12
alphecca_dpd,hold_slack_ns,0.009731
alphecca_dpd,max_delays_ns,11.542
alphecca_dpd,period_ns,0.709
alphecca_dpd,power_mw,214.705
alphecca_dpd,setup_slack_ns,0.006216
alphecca_dpd,synth_cells,5273
alphecca_dpd,timed_endpoints,13170
alphecca_dpd,wire_length_um,384451
alphecca_dpd_eco,bench_latency_cycles,14
alphecca_dpd_eco,bench_lms_iteration_cycles,1055
alphecca_dpd_eco,bench_samples_per_cycle,4
alphecca_dpd_eco,cell_area_um2,1884.35
alphecca_dpd_eco,core_area_um2,123938
alphecca_dpd_eco,die_area_um2,125610
alphecca_dpd_eco,eco_cells_changed,0
alphecca_dpd_eco,excepted_endpoints,32
alphecca_dpd_eco,exceptions,12
alphecca_dpd_eco,hold_slack_ns,0.009731
alphecca_dpd_eco,max_delays_ns,11.542
alphecca_dpd_eco,period_ns,0.709
alphecca_dpd_eco,power_mw,214.807
alphecca_dpd_eco,setup_slack_ns,0.006216
alphecca_dpd_eco,synth_cells,5273
alphecca_dpd_eco,timed_endpoints,13170
alphecca_dpd_eco,wire_length_um,384451
dpd_channel,cell_area_um2,7564.96
dpd_channel,core_area_um2,15921.4
dpd_channel,die_area_um2,16596.7
dpd_channel,excepted_endpoints,0
dpd_channel,exceptions,4
dpd_channel,hold_slack_ns,0.009303
dpd_channel,period_ns,0.709
dpd_channel,power_mw,43.322
dpd_channel,setup_slack_ns,0.028296
dpd_channel,synth_cells,55051
dpd_channel,timed_endpoints,32388
dpd_channel,wire_length_um,327694
dpd_channel_eco,cell_area_um2,7572.41
dpd_channel_eco,core_area_um2,15921.4
dpd_channel_eco,die_area_um2,16596.7
dpd_channel_eco,eco_cells_added_moved,107
dpd_channel_eco,eco_cells_removed,27
dpd_channel_eco,eco_cells_resized,4
dpd_channel_eco,eco_nets_rerouted,351
dpd_channel_eco,excepted_endpoints,0
dpd_channel_eco,exceptions,4
dpd_channel_eco,hold_slack_ns,0.009303
dpd_channel_eco,period_ns,0.709
dpd_channel_eco,power_mw,43.3309
dpd_channel_eco,setup_slack_ns,0.013827
dpd_channel_eco,synth_cells,55248
dpd_channel_eco,timed_endpoints,32408
dpd_channel_eco,wire_length_um,330008
dpd_estimator,bench_latency_cycles,14
dpd_estimator,bench_lms_iteration_cycles,1055
dpd_estimator,bench_samples_per_cycle,4
dpd_estimator,cell_area_um2,7968.9
dpd_estimator,core_area_um2,16982.8
dpd_estimator,die_area_um2,17667.5
dpd_estimator,excepted_endpoints,0
dpd_estimator,exceptions,4
dpd_estimator,hold_slack_ns,0.009738
dpd_estimator,period_ns,0.709
dpd_estimator,power_mw,27.9577
dpd_estimator,setup_slack_ns,0.029814
dpd_estimator,synth_cells,60343
dpd_estimator,timed_endpoints,30370
dpd_estimator,wire_length_um,287272
