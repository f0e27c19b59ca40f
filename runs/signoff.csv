name,figure,value
alphecca_dpd,bench_latency_cycles,14
alphecca_dpd,bench_lms_iteration_cycles,1055
alphecca_dpd,bench_samples_per_cycle,4
alphecca_dpd,cell_area_um2,1866.02
alphecca_dpd,core_area_um2,123938
alphecca_dpd,die_area_um2,125610
alphecca_dpd,excepted_endpoints,32
alphecca_dpd,exceptions,12
alphecca_dpd,hold_slack_ns,0.0104
alphecca_dpd,max_delays_ns,11.542
alphecca_dpd,period_ns,0.709
alphecca_dpd,power_mw,153.349
alphecca_dpd,setup_slack_ns,0.006182
alphecca_dpd,sustained_power_mw,153.349
alphecca_dpd,synth_cells,5195
alphecca_dpd,timed_endpoints,13170
alphecca_dpd,wire_length_um,384926
alphecca_dpd_eco,bench_latency_cycles,14
alphecca_dpd_eco,bench_lms_iteration_cycles,1055
alphecca_dpd_eco,bench_samples_per_cycle,4
alphecca_dpd_eco,cell_area_um2,1866.02
alphecca_dpd_eco,core_area_um2,123938
alphecca_dpd_eco,die_area_um2,125610
alphecca_dpd_eco,eco_cells_changed,0
alphecca_dpd_eco,excepted_endpoints,32
alphecca_dpd_eco,exceptions,12
alphecca_dpd_eco,hold_slack_ns,0.0104
alphecca_dpd_eco,max_delays_ns,11.542
alphecca_dpd_eco,period_ns,0.709
alphecca_dpd_eco,power_mw,153.458
alphecca_dpd_eco,setup_slack_ns,0.006182
alphecca_dpd_eco,sustained_power_mw,153.458
alphecca_dpd_eco,synth_cells,5195
alphecca_dpd_eco,timed_endpoints,13170
alphecca_dpd_eco,wire_length_um,384926
dpd_channel,cell_area_um2,7697.42
dpd_channel,core_area_um2,15921.4
dpd_channel,die_area_um2,16596.7
dpd_channel,excepted_endpoints,0
dpd_channel,exceptions,4
dpd_channel,hold_slack_ns,0.009771
dpd_channel,period_ns,0.709
dpd_channel,power_mw,31.4081
dpd_channel,setup_slack_ns,0.033874
dpd_channel,synth_cells,54465
dpd_channel,timed_endpoints,32396
dpd_channel,wire_length_um,331810
dpd_channel_eco,cell_area_um2,7697.42
dpd_channel_eco,core_area_um2,15921.4
dpd_channel_eco,die_area_um2,16596.7
dpd_channel_eco,eco_cells_added,0
dpd_channel_eco,eco_cells_moved,0
dpd_channel_eco,eco_cells_removed,0
dpd_channel_eco,eco_cells_resized,0
dpd_channel_eco,eco_nets_rerouted,134
dpd_channel_eco,excepted_endpoints,0
dpd_channel_eco,exceptions,4
dpd_channel_eco,hold_slack_ns,0.009775
dpd_channel_eco,period_ns,0.709
dpd_channel_eco,power_mw,31.4213
dpd_channel_eco,setup_slack_ns,0.011857
dpd_channel_eco,synth_cells,54394
dpd_channel_eco,timed_endpoints,32416
dpd_channel_eco,wire_length_um,333718
dpd_estimator,bench_latency_cycles,14
dpd_estimator,bench_lms_iteration_cycles,1055
dpd_estimator,bench_samples_per_cycle,4
dpd_estimator,cell_area_um2,7999.27
dpd_estimator,core_area_um2,16982.8
dpd_estimator,die_area_um2,17667.5
dpd_estimator,excepted_endpoints,0
dpd_estimator,exceptions,4
dpd_estimator,hold_slack_ns,0.009892
dpd_estimator,period_ns,0.709
dpd_estimator,power_mw,15.1589
dpd_estimator,setup_slack_ns,0.030944
dpd_estimator,synth_cells,59749
dpd_estimator,timed_endpoints,30378
dpd_estimator,wire_length_um,291333
