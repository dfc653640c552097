# Holm-TWE top level, 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

# 3% per rail at 1.25 times the power virus at 1.1 GHz, shared with the lane (0.5)
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

# each staging SRAM counts 5 mW at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x128 = 5.5

# every crossing between clk and ring_clk and every reset assertion is bounded by one clk period
[timing]
max_delay_ns = 0.909

# 1.1 GHz, the period rounded down to the picosecond
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# each interface keeps its share of the cycle: 45% tile buffer, 50% AXI in, 55% AXI out,
# rounded so that the block's own share is never larger
[[timing.port]]
name = "tb_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained cycles per tile, AXI never back-pressured
[[goal]]
figure = "bench_uniform_tile_cycles"
max = 36

[[goal]]
figure = "bench_distinct_tile_cycles"
max = 132

# outline of release 1.0's strip, kept by the grade
[[goal]]
figure = "die_area_um2"
max = 101840
