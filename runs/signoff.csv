name,figure,value
xts_lane,bench_release_latency,7
xts_lane,bench_sector_cycles,39.2
xts_lane,cell_area_um2,3277.74
xts_lane,core_area_um2,5966.37
xts_lane,die_area_um2,6337.75
xts_lane,excepted_endpoints,0
xts_lane,exceptions,4
xts_lane,hold_slack_ns,0.011718
xts_lane,period_ns,0.9412
xts_lane,power_mw,7.50448
xts_lane,setup_slack_ns,0.026052
xts_lane,synth_cells,24924
xts_lane,timed_endpoints,10374
xts_lane,wire_length_um,123771
xts_top,bench_release_latency,7
xts_top,bench_sector_cycles,39.2
xts_top,cell_area_um2,27076.5
xts_top,core_area_um2,136956
xts_top,die_area_um2,138715
xts_top,excepted_endpoints,4
xts_top,exceptions,8
xts_top,hold_slack_ns,-0.033322
xts_top,max_delays_ns,0.9412
xts_top,period_ns,0.9412
xts_top,power_mw,123.453
xts_top,setup_slack_ns,-0.034839
xts_top,synth_cells,144563
xts_top,timed_endpoints,138912
xts_top,wire_length_um,2.01815e+06
