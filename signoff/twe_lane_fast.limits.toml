# Holm-TWE lane partition, 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 56000

# 3% per rail at 1.25 times the power virus at 1.1 GHz, shared with the top (1.9)
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# 1.1 GHz, the period rounded down to the picosecond
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline of release 1.0's lane, kept by the grade
[[goal]]
figure = "die_area_um2"
max = 6751
