include = "signoff/twe_lane.limits.toml"
design = "designs/twe_lane.json"

# The build folder, which a run on another build names with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/twe_lane/synth/synth.v"
def = "$build/twe_lane/final.def"
gds = "$build/twe_lane/final.gds"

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
