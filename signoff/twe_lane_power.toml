include = "signoff/twe_lane.limits.toml"
name = "twe_lane_power"
design = "designs/twe_lane.json"

# The build folder and the respun layout's folder, which a run on another build names with -D
[vars]
build = "build"
layout = "build/power/twe_lane"

# The respin starts from release 1.0's synthesized netlist, and equiv proves the respun layout against it
[files]
synth = "$build/twe_lane/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.0's routed lane, whose abstract the respin keeps: the top places the lane by its LEF as released
[frozen]
start = "$build/twe_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the lane is respun for power inside release 1.1's routed top, which places it by its released abstract; its cells, wires and scan order are new"

# Power at the power virus, lowered from release 1.0's 6.68 mW, with the setup slack that flat timing needs
[[goal]]
figure = "power_mw"
max = 6.0

[[goal]]
figure = "setup_slack_ns"
min = 0.040

# The top's tree was balanced against release 1.0's mean clock arrival at the lane's registers, 206.3 ps at SS
# and 122.5 ps at FF by the sign-off run of release 1.0's lane (runs/lane_power.rst), so the respin keeps
# each within 5 ps
[[goal]]
figure = "clock_latency_ns"
min = 0.2013
max = 0.2113

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.1175
max = 0.1275

[[macro]]
name = "fakeram_256x128"

# The power virus run is the power workload of both levels, from its fourth tile to its thirteenth
[power]
workload = "test=power_virus"
from_ns = "power_virus_from_ns"
to_ns = "power_virus_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/twe_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twe_lane.sdc"]

# The lane's own bench: latency to out_push, the 16-cycle read, tile ends into a full store
[[extra_bench]]
top = "twe_lane_tb"
files = ["tb/twe_bench_pkg.sv", "tb/twe_lane_tb.sv"]
plusargs = ["+test=latency", "+test=uniform_read", "+test=full_store", "+test=random +seed=1", "+test=random +seed=2", "+test=reset", "+test=power_virus"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# Port budgets of the lane, derived from the top's floorplan in its constraints
[[timing.port]]
name = "tb_*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "out_grant*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.30]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.30]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
