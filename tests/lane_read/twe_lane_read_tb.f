tb/twe_bench_pkg.sv
tests/lane_read/twe_lane_read_tb.sv
