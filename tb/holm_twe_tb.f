tb/twe_bench_pkg.sv
tb/holm_twe_tb.sv
