name,figure,value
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
