name,figure,value
twe_lane,bench_distinct_tile_cycles,132
twe_lane,bench_power_virus_from_ns,261
twe_lane,bench_power_virus_tile_cycles,36
twe_lane,bench_power_virus_to_ns,585
twe_lane,bench_top_lane_read_cycles,16
twe_lane,bench_uniform_tile_cycles,36
twe_lane,cell_area_um2,3989.42
twe_lane,core_area_um2,6571.5
twe_lane,die_area_um2,6750.66
twe_lane,excepted_endpoints,0
twe_lane,exceptions,2
twe_lane,hold_slack_ns,0.006547
twe_lane,period_ns,1
twe_lane,power_mw,5.85332
twe_lane,setup_slack_ns,0.122904
twe_lane,synth_cells,17089
twe_lane,timed_endpoints,26936
twe_lane,wire_length_um,140043
