include = "signoff/twe_lane_fast.limits.toml"
name = "twe_lane_spares"
design = "designs/twe_lane_fast.json"

# The build folder, which a run on another build names with -D build=FOLDER
[vars]
build = "build"

# The grade's synthesized lane, laid out again with spare cell groups
[files]
synth = "$build/fast/twe_lane/synth/synth.v"
def = "$build/spares/twe_lane/final.def"
gds = "$build/spares/twe_lane/final.gds"

# Release 1.3's routed lane, whose abstract the base keeps: the top places the base's lane by its LEF as released
[frozen]
start = "$build/fast/twe_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the base's lane is laid out again with spare cell groups in release 1.3's outline with its pins, so its cells, wires, tree and scan order are new"

[[macro]]
name = "fakeram_256x128"

# The power virus run is the power workload of both levels, from its fourth tile to its thirteenth
[power]
workload = "test=power_virus"
from_ns = "power_virus_from_ns"
to_ns = "power_virus_to_ns"

# The constraints give the grade's period and budgets where TWE_GRADE is fast
[[mode]]
name = "func"
sdc = ["constraints/twe_lane.sdc"]
vars = { TWE_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/twe_lane.sdc"]
vars = { TWE_GRADE = "fast" }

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

# Port budgets of the grade's lane, derived from the top's floorplan in its constraints (runs/lane_port_budgets.rst):
# the top's 410 ps tile-buffer budget plus its port buffer and wire, and the drain side's wire and register delays
[[timing.port]]
name = "tb_*"
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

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
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
