name,figure,value
xts_lane,bench_release_latency,7
xts_lane,bench_sector_cycles,39.2
xts_lane,cell_area_um2,3299.51
xts_lane,core_area_um2,5966.37
xts_lane,die_area_um2,6337.75
xts_lane,excepted_endpoints,0
xts_lane,exceptions,4
xts_lane,hold_slack_ns,0.010584
xts_lane,period_ns,0.9412
xts_lane,power_mw,7.54808
xts_lane,setup_slack_ns,0.022267
xts_lane,synth_cells,24924
xts_lane,timed_endpoints,10374
xts_lane,wire_length_um,124449
