tb/twe_bench_pkg.sv
tb/twe_lane_tb.sv
