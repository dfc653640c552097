# Holm-TWE lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 56000

# 3% per rail at 1.25 times the power virus, shared with the top (1.9)
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at 52% utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 6751
