name,figure,value
alphecca_dpd,bench_latency_cycles,14
alphecca_dpd,bench_lms_iteration_cycles,1055
alphecca_dpd,bench_samples_per_cycle,4
alphecca_dpd,cell_area_um2,1948.56
alphecca_dpd,core_area_um2,123938
alphecca_dpd,die_area_um2,125610
alphecca_dpd,excepted_endpoints,32
alphecca_dpd,exceptions,12
alphecca_dpd,hold_slack_ns,0.012939
alphecca_dpd,max_delays_ns,11.542
alphecca_dpd,period_ns,0.709
alphecca_dpd,power_mw,153.654
alphecca_dpd,setup_slack_ns,0.01624
alphecca_dpd,sustained_power_mw,153.654
alphecca_dpd,synth_cells,5287
alphecca_dpd,timed_endpoints,13170
alphecca_dpd,wire_length_um,388752
alphecca_dpd_eco,bench_latency_cycles,14
alphecca_dpd_eco,bench_lms_iteration_cycles,1055
alphecca_dpd_eco,bench_samples_per_cycle,4
alphecca_dpd_eco,cell_area_um2,1948.56
alphecca_dpd_eco,core_area_um2,123938
alphecca_dpd_eco,die_area_um2,125610
alphecca_dpd_eco,eco_cells_changed,0
alphecca_dpd_eco,excepted_endpoints,32
alphecca_dpd_eco,exceptions,12
alphecca_dpd_eco,hold_slack_ns,0.012939
alphecca_dpd_eco,max_delays_ns,11.542
alphecca_dpd_eco,period_ns,0.709
alphecca_dpd_eco,power_mw,153.748
alphecca_dpd_eco,setup_slack_ns,0.01624
alphecca_dpd_eco,sustained_power_mw,153.748
alphecca_dpd_eco,synth_cells,5287
alphecca_dpd_eco,timed_endpoints,13170
alphecca_dpd_eco,wire_length_um,388752
dpd_channel,cell_area_um2,7911.37
dpd_channel,core_area_um2,15921.4
dpd_channel,die_area_um2,16596.7
dpd_channel,excepted_endpoints,0
dpd_channel,exceptions,4
dpd_channel,hold_slack_ns,0.009887
dpd_channel,period_ns,0.709
dpd_channel,power_mw,31.321
dpd_channel,setup_slack_ns,0.031987
dpd_channel,synth_cells,58386
dpd_channel,timed_endpoints,32396
dpd_channel,wire_length_um,323682
dpd_channel_eco,cell_area_um2,7911.37
dpd_channel_eco,core_area_um2,15921.4
dpd_channel_eco,die_area_um2,16596.7
dpd_channel_eco,eco_cells_added,0
dpd_channel_eco,eco_cells_moved,0
dpd_channel_eco,eco_cells_removed,0
dpd_channel_eco,eco_cells_resized,0
dpd_channel_eco,eco_nets_rerouted,137
dpd_channel_eco,excepted_endpoints,0
dpd_channel_eco,exceptions,4
dpd_channel_eco,hold_slack_ns,0.009887
dpd_channel_eco,period_ns,0.709
dpd_channel_eco,power_mw,31.3295
dpd_channel_eco,setup_slack_ns,0.024408
dpd_channel_eco,synth_cells,56151
dpd_channel_eco,timed_endpoints,32416
dpd_channel_eco,wire_length_um,325370
dpd_estimator,bench_latency_cycles,14
dpd_estimator,bench_lms_iteration_cycles,1055
dpd_estimator,bench_samples_per_cycle,4
dpd_estimator,cell_area_um2,8090.19
dpd_estimator,core_area_um2,16982.8
dpd_estimator,die_area_um2,17667.5
dpd_estimator,excepted_endpoints,0
dpd_estimator,exceptions,4
dpd_estimator,hold_slack_ns,0.010449
dpd_estimator,period_ns,0.709
dpd_estimator,power_mw,15.1184
dpd_estimator,setup_slack_ns,0.030802
dpd_estimator,synth_cells,61339
dpd_estimator,timed_endpoints,30378
dpd_estimator,wire_length_um,292953
