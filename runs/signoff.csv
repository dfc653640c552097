name,figure,value
holm_twe,bench_distinct_tile_cycles,132
holm_twe,bench_power_virus_from_ns,261
holm_twe,bench_power_virus_tile_cycles,36
holm_twe,bench_power_virus_to_ns,585
holm_twe,bench_top_lane_read_cycles,16
holm_twe,bench_uniform_tile_cycles,36
holm_twe,cell_area_um2,8118.93
holm_twe,core_area_um2,100845
holm_twe,die_area_um2,101839
holm_twe,excepted_endpoints,356
holm_twe,exceptions,10
holm_twe,hold_slack_ns,0.009668
holm_twe,max_delays_ns,1
holm_twe,period_ns,1
holm_twe,power_mw,158.404
holm_twe,setup_slack_ns,0.054441
holm_twe,synth_cells,22747
holm_twe,timed_endpoints,45110
holm_twe,wire_length_um,824579
holm_twe_axi_wvalid,bench_distinct_tile_cycles,132
holm_twe_axi_wvalid,bench_lopsided_pair_tile_cycles,62
holm_twe_axi_wvalid,bench_lopsided_tile_cycles,57.5
holm_twe_axi_wvalid,bench_power_virus_from_ns,237
holm_twe_axi_wvalid,bench_power_virus_tile_cycles,36
holm_twe_axi_wvalid,bench_power_virus_to_ns,531
holm_twe_axi_wvalid,bench_top_lane_read_cycles,16
holm_twe_axi_wvalid,bench_uniform_tile_cycles,36
holm_twe_axi_wvalid,cell_area_um2,8201.56
holm_twe_axi_wvalid,core_area_um2,100845
holm_twe_axi_wvalid,die_area_um2,101839
holm_twe_axi_wvalid,excepted_endpoints,356
holm_twe_axi_wvalid,exceptions,10
holm_twe_axi_wvalid,hold_slack_ns,0.010511
holm_twe_axi_wvalid,max_delays_ns,0.909
holm_twe_axi_wvalid,period_ns,0.909
holm_twe_axi_wvalid,power_mw,175.656
holm_twe_axi_wvalid,setup_slack_ns,0.049756
holm_twe_axi_wvalid,synth_cells,22907
holm_twe_axi_wvalid,timed_endpoints,45202
holm_twe_axi_wvalid,wire_length_um,832720
holm_twe_drain_order,bench_distinct_tile_cycles,132
holm_twe_drain_order,bench_lopsided_pair_tile_cycles,62
holm_twe_drain_order,bench_lopsided_tile_cycles,57.5
holm_twe_drain_order,bench_power_virus_from_ns,257
holm_twe_drain_order,bench_power_virus_tile_cycles,36
holm_twe_drain_order,bench_power_virus_to_ns,581
holm_twe_drain_order,bench_top_lane_read_cycles,16
holm_twe_drain_order,bench_uniform_tile_cycles,36
holm_twe_drain_order,cell_area_um2,8157.03
holm_twe_drain_order,core_area_um2,100845
holm_twe_drain_order,die_area_um2,101839
holm_twe_drain_order,excepted_endpoints,356
holm_twe_drain_order,exceptions,10
holm_twe_drain_order,hold_slack_ns,0.009762
holm_twe_drain_order,max_delays_ns,1
holm_twe_drain_order,period_ns,1
holm_twe_drain_order,power_mw,158.57
holm_twe_drain_order,setup_slack_ns,0.049263
holm_twe_drain_order,synth_cells,22964
holm_twe_drain_order,timed_endpoints,45114
holm_twe_drain_order,wire_length_um,837110
holm_twe_fast,bench_distinct_tile_cycles,132
holm_twe_fast,bench_lopsided_pair_tile_cycles,62
holm_twe_fast,bench_lopsided_tile_cycles,57.5
holm_twe_fast,bench_power_virus_from_ns,237
holm_twe_fast,bench_power_virus_tile_cycles,36
holm_twe_fast,bench_power_virus_to_ns,531
holm_twe_fast,bench_top_lane_read_cycles,16
holm_twe_fast,bench_uniform_tile_cycles,36
holm_twe_fast,cell_area_um2,8063.7
holm_twe_fast,core_area_um2,100845
holm_twe_fast,die_area_um2,101839
holm_twe_fast,excepted_endpoints,356
holm_twe_fast,exceptions,10
holm_twe_fast,hold_slack_ns,0.0104
holm_twe_fast,max_delays_ns,0.909
holm_twe_fast,period_ns,0.909
holm_twe_fast,power_mw,174.714
holm_twe_fast,setup_slack_ns,0.042605
holm_twe_fast,synth_cells,22971
holm_twe_fast,timed_endpoints,45114
holm_twe_fast,wire_length_um,824851
holm_twe_power,bench_distinct_tile_cycles,132
holm_twe_power,bench_lopsided_pair_tile_cycles,62
holm_twe_power,bench_lopsided_tile_cycles,57.5
holm_twe_power,bench_power_virus_from_ns,257
holm_twe_power,bench_power_virus_tile_cycles,36
holm_twe_power,bench_power_virus_to_ns,581
holm_twe_power,bench_top_lane_read_cycles,16
holm_twe_power,bench_uniform_tile_cycles,36
holm_twe_power,cell_area_um2,8157.03
holm_twe_power,core_area_um2,100845
holm_twe_power,die_area_um2,101839
holm_twe_power,excepted_endpoints,356
holm_twe_power,exceptions,10
holm_twe_power,hold_slack_ns,0.009762
holm_twe_power,max_delays_ns,1
holm_twe_power,period_ns,1
holm_twe_power,power_mw,156.86
holm_twe_power,setup_slack_ns,0.049263
holm_twe_power,synth_cells,22964
holm_twe_power,timed_endpoints,45114
holm_twe_power,wire_length_um,837110
holm_twe_spares,bench_distinct_tile_cycles,132
holm_twe_spares,bench_lopsided_pair_tile_cycles,62
holm_twe_spares,bench_lopsided_tile_cycles,57.5
holm_twe_spares,bench_power_virus_from_ns,237
holm_twe_spares,bench_power_virus_tile_cycles,36
holm_twe_spares,bench_power_virus_to_ns,531
holm_twe_spares,bench_top_lane_read_cycles,16
holm_twe_spares,bench_uniform_tile_cycles,36
holm_twe_spares,cell_area_um2,8201.56
holm_twe_spares,core_area_um2,100845
holm_twe_spares,die_area_um2,101839
holm_twe_spares,excepted_endpoints,356
holm_twe_spares,exceptions,10
holm_twe_spares,hold_slack_ns,0.010511
holm_twe_spares,max_delays_ns,0.909
holm_twe_spares,period_ns,0.909
holm_twe_spares,power_mw,175.656
holm_twe_spares,setup_slack_ns,0.049756
holm_twe_spares,synth_cells,22971
holm_twe_spares,timed_endpoints,45202
holm_twe_spares,wire_length_um,832696
twe_lane,bench_distinct_tile_cycles,132
twe_lane,bench_power_virus_from_ns,261
twe_lane,bench_power_virus_tile_cycles,36
twe_lane,bench_power_virus_to_ns,585
twe_lane,bench_top_lane_read_cycles,16
twe_lane,bench_uniform_tile_cycles,36
twe_lane,cell_area_um2,4010.52
twe_lane,core_area_um2,6571.5
twe_lane,die_area_um2,6750.66
twe_lane,excepted_endpoints,0
twe_lane,exceptions,2
twe_lane,hold_slack_ns,0.007977
twe_lane,period_ns,1
twe_lane,power_mw,6.68029
twe_lane,setup_slack_ns,0.125742
twe_lane,synth_cells,17089
twe_lane,timed_endpoints,26936
twe_lane,wire_length_um,140349
twe_lane_fast,bench_distinct_tile_cycles,132
twe_lane_fast,bench_lopsided_pair_tile_cycles,62
twe_lane_fast,bench_lopsided_tile_cycles,57.5
twe_lane_fast,bench_power_virus_from_ns,237
twe_lane_fast,bench_power_virus_tile_cycles,36
twe_lane_fast,bench_power_virus_to_ns,531
twe_lane_fast,bench_top_lane_read_cycles,16
twe_lane_fast,bench_uniform_tile_cycles,36
twe_lane_fast,cell_area_um2,4042.14
twe_lane_fast,core_area_um2,6571.5
twe_lane_fast,die_area_um2,6750.66
twe_lane_fast,excepted_endpoints,0
twe_lane_fast,exceptions,2
twe_lane_fast,hold_slack_ns,0.007932
twe_lane_fast,period_ns,0.909
twe_lane_fast,power_mw,7.48258
twe_lane_fast,setup_slack_ns,0.080891
twe_lane_fast,synth_cells,17173
twe_lane_fast,timed_endpoints,26936
twe_lane_fast,wire_length_um,144216
twe_lane_power,bench_distinct_tile_cycles,132
twe_lane_power,bench_power_virus_from_ns,261
twe_lane_power,bench_power_virus_tile_cycles,36
twe_lane_power,bench_power_virus_to_ns,585
twe_lane_power,bench_top_lane_read_cycles,16
twe_lane_power,bench_uniform_tile_cycles,36
twe_lane_power,cell_area_um2,3833.85
twe_lane_power,core_area_um2,6571.5
twe_lane_power,die_area_um2,6750.66
twe_lane_power,excepted_endpoints,0
twe_lane_power,exceptions,2
twe_lane_power,hold_slack_ns,0.006186
twe_lane_power,period_ns,1
twe_lane_power,power_mw,6.46652
twe_lane_power,setup_slack_ns,0.113687
twe_lane_power,synth_cells,17089
twe_lane_power,timed_endpoints,26936
twe_lane_power,wire_length_um,139463
twe_lane_spares,bench_distinct_tile_cycles,132
twe_lane_spares,bench_lopsided_pair_tile_cycles,62
twe_lane_spares,bench_lopsided_tile_cycles,57.5
twe_lane_spares,bench_power_virus_from_ns,237
twe_lane_spares,bench_power_virus_tile_cycles,36
twe_lane_spares,bench_power_virus_to_ns,531
twe_lane_spares,bench_top_lane_read_cycles,16
twe_lane_spares,bench_uniform_tile_cycles,36
twe_lane_spares,cell_area_um2,4064.2
twe_lane_spares,core_area_um2,6571.5
twe_lane_spares,die_area_um2,6750.66
twe_lane_spares,excepted_endpoints,0
twe_lane_spares,exceptions,2
twe_lane_spares,hold_slack_ns,0.005984
twe_lane_spares,period_ns,0.909
twe_lane_spares,power_mw,7.49042
twe_lane_spares,setup_slack_ns,0.079798
twe_lane_spares,synth_cells,17173
twe_lane_spares,timed_endpoints,26984
twe_lane_spares,wire_length_um,143834
