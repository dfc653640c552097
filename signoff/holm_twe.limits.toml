# Holm-TWE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

# 3% per rail at 1.25 times the power virus, shared with the lane (0.5)
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

# each staging SRAM counts 5 mW
[power]
macro_mw.fakeram_256x128 = 5.0

# a crossing between clk and ring_clk is bounded by one clk period
[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

[[timing.port]]
name = "tb_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]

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

# outline of the strip, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 101840
