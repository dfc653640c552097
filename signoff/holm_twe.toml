include = "signoff/holm_twe.limits.toml"
design = "designs/holm_twe.json"

# The build folders of the top and of the signed-off lane, which a run on other builds names with -D
[vars]
build = "build"
lane = "build"

[files]
synth = "$build/holm_twe/synth/synth.v"
def = "$build/holm_twe/final.def"
gds = "$build/holm_twe/final.gds"

[[macro]]
name = "fakeram_256x128"

# The routed lane, with the views written from it
[[macro]]
name = "twe_lane"
lef = "$lane/twe_lane/views/twe_lane.lef"
gds = "$lane/twe_lane/final.gds"
lib = { slow = "$lane/twe_lane/views/twe_lane_SS.lib", typical = "$lane/twe_lane/views/twe_lane_TT.lib", fast = "$lane/twe_lane/views/twe_lane_FF.lib" }
report = "$lane/signoff/twe_lane/report.json"

# The power virus run is the power workload of both levels, from its fourth tile to its thirteenth
# The feed points lie on the M9 straps under the bump pads, five to a strap over the pad's length.
# The lists below are generated: scripts/power_sources.py copies them from the grid stage's bumps.csv.
[power]
workload = "test=power_virus"
from_ns = "power_virus_from_ns"
to_ns = "power_virus_to_ns"
sources.VDD = [
    ["M9", 38.540, 39.0], ["M9", 38.540, 43.0], ["M9", 38.540, 47.0], ["M9", 38.540, 51.0], ["M9", 38.540, 55.0],
    ["M9", 46.540, 39.0], ["M9", 46.540, 43.0], ["M9", 46.540, 47.0], ["M9", 46.540, 51.0], ["M9", 46.540, 55.0],
    ["M9", 142.540, 39.0], ["M9", 142.540, 43.0], ["M9", 142.540, 47.0], ["M9", 142.540, 51.0], ["M9", 142.540, 55.0],
    ["M9", 150.540, 39.0], ["M9", 150.540, 43.0], ["M9", 150.540, 47.0], ["M9", 150.540, 51.0], ["M9", 150.540, 55.0],
    ["M9", 238.540, 39.0], ["M9", 238.540, 43.0], ["M9", 238.540, 47.0], ["M9", 238.540, 51.0], ["M9", 238.540, 55.0],
    ["M9", 246.540, 39.0], ["M9", 246.540, 43.0], ["M9", 246.540, 47.0], ["M9", 246.540, 51.0], ["M9", 246.540, 55.0],
    ["M9", 342.540, 39.0], ["M9", 342.540, 43.0], ["M9", 342.540, 47.0], ["M9", 342.540, 51.0], ["M9", 342.540, 55.0],
    ["M9", 350.540, 39.0], ["M9", 350.540, 43.0], ["M9", 350.540, 47.0], ["M9", 350.540, 51.0], ["M9", 350.540, 55.0],
    ["M9", 438.540, 39.0], ["M9", 438.540, 43.0], ["M9", 438.540, 47.0], ["M9", 438.540, 51.0], ["M9", 438.540, 55.0],
    ["M9", 446.540, 39.0], ["M9", 446.540, 43.0], ["M9", 446.540, 47.0], ["M9", 446.540, 51.0], ["M9", 446.540, 55.0],
    ["M9", 542.540, 39.0], ["M9", 542.540, 43.0], ["M9", 542.540, 47.0], ["M9", 542.540, 51.0], ["M9", 542.540, 55.0],
    ["M9", 550.540, 39.0], ["M9", 550.540, 43.0], ["M9", 550.540, 47.0], ["M9", 550.540, 51.0], ["M9", 550.540, 55.0],
    ["M9", 638.540, 39.0], ["M9", 638.540, 43.0], ["M9", 638.540, 47.0], ["M9", 638.540, 51.0], ["M9", 638.540, 55.0],
    ["M9", 646.540, 39.0], ["M9", 646.540, 43.0], ["M9", 646.540, 47.0], ["M9", 646.540, 51.0], ["M9", 646.540, 55.0],
    ["M9", 742.540, 39.0], ["M9", 742.540, 43.0], ["M9", 742.540, 47.0], ["M9", 742.540, 51.0], ["M9", 742.540, 55.0],
    ["M9", 750.540, 39.0], ["M9", 750.540, 43.0], ["M9", 750.540, 47.0], ["M9", 750.540, 51.0], ["M9", 750.540, 55.0],
    ["M9", 94.540, 89.0], ["M9", 94.540, 93.0], ["M9", 94.540, 97.0], ["M9", 94.540, 101.0], ["M9", 94.540, 105.0],
    ["M9", 102.540, 89.0], ["M9", 102.540, 93.0], ["M9", 102.540, 97.0], ["M9", 102.540, 101.0], ["M9", 102.540, 105.0],
    ["M9", 190.540, 89.0], ["M9", 190.540, 93.0], ["M9", 190.540, 97.0], ["M9", 190.540, 101.0], ["M9", 190.540, 105.0],
    ["M9", 198.540, 89.0], ["M9", 198.540, 93.0], ["M9", 198.540, 97.0], ["M9", 198.540, 101.0], ["M9", 198.540, 105.0],
    ["M9", 294.540, 89.0], ["M9", 294.540, 93.0], ["M9", 294.540, 97.0], ["M9", 294.540, 101.0], ["M9", 294.540, 105.0],
    ["M9", 302.540, 89.0], ["M9", 302.540, 93.0], ["M9", 302.540, 97.0], ["M9", 302.540, 101.0], ["M9", 302.540, 105.0],
    ["M9", 390.540, 89.0], ["M9", 390.540, 93.0], ["M9", 390.540, 97.0], ["M9", 390.540, 101.0], ["M9", 390.540, 105.0],
    ["M9", 398.540, 89.0], ["M9", 398.540, 93.0], ["M9", 398.540, 97.0], ["M9", 398.540, 101.0], ["M9", 398.540, 105.0],
    ["M9", 494.540, 89.0], ["M9", 494.540, 93.0], ["M9", 494.540, 97.0], ["M9", 494.540, 101.0], ["M9", 494.540, 105.0],
    ["M9", 502.540, 89.0], ["M9", 502.540, 93.0], ["M9", 502.540, 97.0], ["M9", 502.540, 101.0], ["M9", 502.540, 105.0],
    ["M9", 590.540, 89.0], ["M9", 590.540, 93.0], ["M9", 590.540, 97.0], ["M9", 590.540, 101.0], ["M9", 590.540, 105.0],
    ["M9", 598.540, 89.0], ["M9", 598.540, 93.0], ["M9", 598.540, 97.0], ["M9", 598.540, 101.0], ["M9", 598.540, 105.0],
    ["M9", 694.540, 89.0], ["M9", 694.540, 93.0], ["M9", 694.540, 97.0], ["M9", 694.540, 101.0], ["M9", 694.540, 105.0],
    ["M9", 702.540, 89.0], ["M9", 702.540, 93.0], ["M9", 702.540, 97.0], ["M9", 702.540, 101.0], ["M9", 702.540, 105.0]
]
sources.VSS = [
    ["M9", 90.540, 39.0], ["M9", 90.540, 43.0], ["M9", 90.540, 47.0], ["M9", 90.540, 51.0], ["M9", 90.540, 55.0],
    ["M9", 98.540, 39.0], ["M9", 98.540, 43.0], ["M9", 98.540, 47.0], ["M9", 98.540, 51.0], ["M9", 98.540, 55.0],
    ["M9", 194.540, 39.0], ["M9", 194.540, 43.0], ["M9", 194.540, 47.0], ["M9", 194.540, 51.0], ["M9", 194.540, 55.0],
    ["M9", 202.540, 39.0], ["M9", 202.540, 43.0], ["M9", 202.540, 47.0], ["M9", 202.540, 51.0], ["M9", 202.540, 55.0],
    ["M9", 290.540, 39.0], ["M9", 290.540, 43.0], ["M9", 290.540, 47.0], ["M9", 290.540, 51.0], ["M9", 290.540, 55.0],
    ["M9", 298.540, 39.0], ["M9", 298.540, 43.0], ["M9", 298.540, 47.0], ["M9", 298.540, 51.0], ["M9", 298.540, 55.0],
    ["M9", 394.540, 39.0], ["M9", 394.540, 43.0], ["M9", 394.540, 47.0], ["M9", 394.540, 51.0], ["M9", 394.540, 55.0],
    ["M9", 402.540, 39.0], ["M9", 402.540, 43.0], ["M9", 402.540, 47.0], ["M9", 402.540, 51.0], ["M9", 402.540, 55.0],
    ["M9", 490.540, 39.0], ["M9", 490.540, 43.0], ["M9", 490.540, 47.0], ["M9", 490.540, 51.0], ["M9", 490.540, 55.0],
    ["M9", 498.540, 39.0], ["M9", 498.540, 43.0], ["M9", 498.540, 47.0], ["M9", 498.540, 51.0], ["M9", 498.540, 55.0],
    ["M9", 594.540, 39.0], ["M9", 594.540, 43.0], ["M9", 594.540, 47.0], ["M9", 594.540, 51.0], ["M9", 594.540, 55.0],
    ["M9", 602.540, 39.0], ["M9", 602.540, 43.0], ["M9", 602.540, 47.0], ["M9", 602.540, 51.0], ["M9", 602.540, 55.0],
    ["M9", 690.540, 39.0], ["M9", 690.540, 43.0], ["M9", 690.540, 47.0], ["M9", 690.540, 51.0], ["M9", 690.540, 55.0],
    ["M9", 698.540, 39.0], ["M9", 698.540, 43.0], ["M9", 698.540, 47.0], ["M9", 698.540, 51.0], ["M9", 698.540, 55.0],
    ["M9", 42.540, 89.0], ["M9", 42.540, 93.0], ["M9", 42.540, 97.0], ["M9", 42.540, 101.0], ["M9", 42.540, 105.0],
    ["M9", 50.540, 89.0], ["M9", 50.540, 93.0], ["M9", 50.540, 97.0], ["M9", 50.540, 101.0], ["M9", 50.540, 105.0],
    ["M9", 138.540, 89.0], ["M9", 138.540, 93.0], ["M9", 138.540, 97.0], ["M9", 138.540, 101.0], ["M9", 138.540, 105.0],
    ["M9", 146.540, 89.0], ["M9", 146.540, 93.0], ["M9", 146.540, 97.0], ["M9", 146.540, 101.0], ["M9", 146.540, 105.0],
    ["M9", 242.540, 89.0], ["M9", 242.540, 93.0], ["M9", 242.540, 97.0], ["M9", 242.540, 101.0], ["M9", 242.540, 105.0],
    ["M9", 250.540, 89.0], ["M9", 250.540, 93.0], ["M9", 250.540, 97.0], ["M9", 250.540, 101.0], ["M9", 250.540, 105.0],
    ["M9", 338.540, 89.0], ["M9", 338.540, 93.0], ["M9", 338.540, 97.0], ["M9", 338.540, 101.0], ["M9", 338.540, 105.0],
    ["M9", 346.540, 89.0], ["M9", 346.540, 93.0], ["M9", 346.540, 97.0], ["M9", 346.540, 101.0], ["M9", 346.540, 105.0],
    ["M9", 442.540, 89.0], ["M9", 442.540, 93.0], ["M9", 442.540, 97.0], ["M9", 442.540, 101.0], ["M9", 442.540, 105.0],
    ["M9", 450.540, 89.0], ["M9", 450.540, 93.0], ["M9", 450.540, 97.0], ["M9", 450.540, 101.0], ["M9", 450.540, 105.0],
    ["M9", 538.540, 89.0], ["M9", 538.540, 93.0], ["M9", 538.540, 97.0], ["M9", 538.540, 101.0], ["M9", 538.540, 105.0],
    ["M9", 546.540, 89.0], ["M9", 546.540, 93.0], ["M9", 546.540, 97.0], ["M9", 546.540, 101.0], ["M9", 546.540, 105.0],
    ["M9", 642.540, 89.0], ["M9", 642.540, 93.0], ["M9", 642.540, 97.0], ["M9", 642.540, 101.0], ["M9", 642.540, 105.0],
    ["M9", 650.540, 89.0], ["M9", 650.540, 93.0], ["M9", 650.540, 97.0], ["M9", 650.540, 101.0], ["M9", 650.540, 105.0],
    ["M9", 738.540, 89.0], ["M9", 738.540, 93.0], ["M9", 738.540, 97.0], ["M9", 738.540, 101.0], ["M9", 738.540, 105.0],
    ["M9", 746.540, 89.0], ["M9", 746.540, 93.0], ["M9", 746.540, 97.0], ["M9", 746.540, 101.0], ["M9", 746.540, 105.0]
]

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

# Ports that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_awburst", "axi_awlock", "axi_wstrb", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "the interface fixes the ID, size, burst, lock and strobes, every burst starts on a 64-byte line and holds at most 16 beats"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp[0]", "tb_flush_addr[0]", "tb_flush_addr[1]", "tb_flush_addr[2]", "tb_flush_addr[3]", "tb_flush_addr[4]", "tb_flush_addr[5]"]
reason = "the interface ignores the response ID, takes an error from bresp bit 1 alone and ignores the flush address below the 64-byte line"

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
