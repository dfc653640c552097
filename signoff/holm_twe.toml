include = "signoff/holm_twe.limits.toml"
design = "designs/holm_twe.json"

[files]
synth = "build/holm_twe/synth/synth.v"
def = "build/holm_twe/4_place.def"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "twe_lane"
lef = "build/twe_lane/twe_lane.lef"
lib = { slow = "build/twe_lane/twe_lane_SS.lib", typical = "build/twe_lane/twe_lane_TT.lib", fast = "build/twe_lane/twe_lane_FF.lib" }
report = "build/signoff/twe_lane/report.json"

# The power virus run is the power workload of both levels, from its fourth tile to its thirteenth
[power]
workload = "test=power_virus"
from_ns = "power_virus_from_ns"
to_ns = "power_virus_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/holm_twe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/holm_twe.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# The specification gives the functional ports' budgets for func alone, so shift keeps the same ones
[[timing.port]]
name = "tb_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# In functional operation the chain ends take the tile-buffer budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.holding", "u_axi_reset_sync.holding", "u_tile_reset_sync.holding", "u_clk_reset_to_ring.holding"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer in each domain that uses it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.holding", "u_ring_reset_to_clk.holding"]
reason = "ring_rst_n is asserted asynchronously and released through a two-flop synchronizer in each domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_regs.acknowledge", "u_ring_node.u_sync.second[0]"]
reason = "the request and acknowledge of the register handshake, and the node's view of the clk reset state, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_write", "u_ring_node.request_address"]
reason = "the request words are held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.answer_data", "u_ring_regs.answer_error"]
reason = "the answer words are held from before the acknowledge rises until the request falls"
