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
# The feed points lie on the M9 straps under the bump pads, five to a strap over the pad's length,
# as the grid stage writes them to bumps.csv.
[power]
workload = "test=power_virus"
from_ns = "power_virus_from_ns"
to_ns = "power_virus_to_ns"
sources.VDD = [
    ["M9", 46.290, 39.0], ["M9", 46.290, 43.0], ["M9", 46.290, 47.0], ["M9", 46.290, 51.0], ["M9", 46.290, 55.0],
    ["M9", 146.290, 39.0], ["M9", 146.290, 43.0], ["M9", 146.290, 47.0], ["M9", 146.290, 51.0], ["M9", 146.290, 55.0],
    ["M9", 246.290, 39.0], ["M9", 246.290, 43.0], ["M9", 246.290, 47.0], ["M9", 246.290, 51.0], ["M9", 246.290, 55.0],
    ["M9", 346.290, 39.0], ["M9", 346.290, 43.0], ["M9", 346.290, 47.0], ["M9", 346.290, 51.0], ["M9", 346.290, 55.0],
    ["M9", 446.290, 39.0], ["M9", 446.290, 43.0], ["M9", 446.290, 47.0], ["M9", 446.290, 51.0], ["M9", 446.290, 55.0],
    ["M9", 546.290, 39.0], ["M9", 546.290, 43.0], ["M9", 546.290, 47.0], ["M9", 546.290, 51.0], ["M9", 546.290, 55.0],
    ["M9", 646.290, 39.0], ["M9", 646.290, 43.0], ["M9", 646.290, 47.0], ["M9", 646.290, 51.0], ["M9", 646.290, 55.0],
    ["M9", 746.290, 39.0], ["M9", 746.290, 43.0], ["M9", 746.290, 47.0], ["M9", 746.290, 51.0], ["M9", 746.290, 55.0],
    ["M9", 96.290, 89.0], ["M9", 96.290, 93.0], ["M9", 96.290, 97.0], ["M9", 96.290, 101.0], ["M9", 96.290, 105.0],
    ["M9", 196.290, 89.0], ["M9", 196.290, 93.0], ["M9", 196.290, 97.0], ["M9", 196.290, 101.0], ["M9", 196.290, 105.0],
    ["M9", 296.290, 89.0], ["M9", 296.290, 93.0], ["M9", 296.290, 97.0], ["M9", 296.290, 101.0], ["M9", 296.290, 105.0],
    ["M9", 396.290, 89.0], ["M9", 396.290, 93.0], ["M9", 396.290, 97.0], ["M9", 396.290, 101.0], ["M9", 396.290, 105.0],
    ["M9", 496.290, 89.0], ["M9", 496.290, 93.0], ["M9", 496.290, 97.0], ["M9", 496.290, 101.0], ["M9", 496.290, 105.0],
    ["M9", 596.290, 89.0], ["M9", 596.290, 93.0], ["M9", 596.290, 97.0], ["M9", 596.290, 101.0], ["M9", 596.290, 105.0],
    ["M9", 696.290, 89.0], ["M9", 696.290, 93.0], ["M9", 696.290, 97.0], ["M9", 696.290, 101.0], ["M9", 696.290, 105.0],
]
sources.VSS = [
    ["M9", 90.040, 39.0], ["M9", 90.040, 43.0], ["M9", 90.040, 47.0], ["M9", 90.040, 51.0], ["M9", 90.040, 55.0],
    ["M9", 102.540, 39.0], ["M9", 102.540, 43.0], ["M9", 102.540, 47.0], ["M9", 102.540, 51.0], ["M9", 102.540, 55.0],
    ["M9", 190.040, 39.0], ["M9", 190.040, 43.0], ["M9", 190.040, 47.0], ["M9", 190.040, 51.0], ["M9", 190.040, 55.0],
    ["M9", 202.540, 39.0], ["M9", 202.540, 43.0], ["M9", 202.540, 47.0], ["M9", 202.540, 51.0], ["M9", 202.540, 55.0],
    ["M9", 290.040, 39.0], ["M9", 290.040, 43.0], ["M9", 290.040, 47.0], ["M9", 290.040, 51.0], ["M9", 290.040, 55.0],
    ["M9", 302.540, 39.0], ["M9", 302.540, 43.0], ["M9", 302.540, 47.0], ["M9", 302.540, 51.0], ["M9", 302.540, 55.0],
    ["M9", 390.040, 39.0], ["M9", 390.040, 43.0], ["M9", 390.040, 47.0], ["M9", 390.040, 51.0], ["M9", 390.040, 55.0],
    ["M9", 402.540, 39.0], ["M9", 402.540, 43.0], ["M9", 402.540, 47.0], ["M9", 402.540, 51.0], ["M9", 402.540, 55.0],
    ["M9", 490.040, 39.0], ["M9", 490.040, 43.0], ["M9", 490.040, 47.0], ["M9", 490.040, 51.0], ["M9", 490.040, 55.0],
    ["M9", 502.540, 39.0], ["M9", 502.540, 43.0], ["M9", 502.540, 47.0], ["M9", 502.540, 51.0], ["M9", 502.540, 55.0],
    ["M9", 590.040, 39.0], ["M9", 590.040, 43.0], ["M9", 590.040, 47.0], ["M9", 590.040, 51.0], ["M9", 590.040, 55.0],
    ["M9", 602.540, 39.0], ["M9", 602.540, 43.0], ["M9", 602.540, 47.0], ["M9", 602.540, 51.0], ["M9", 602.540, 55.0],
    ["M9", 690.040, 39.0], ["M9", 690.040, 43.0], ["M9", 690.040, 47.0], ["M9", 690.040, 51.0], ["M9", 690.040, 55.0],
    ["M9", 702.540, 39.0], ["M9", 702.540, 43.0], ["M9", 702.540, 47.0], ["M9", 702.540, 51.0], ["M9", 702.540, 55.0],
    ["M9", 40.040, 89.0], ["M9", 40.040, 93.0], ["M9", 40.040, 97.0], ["M9", 40.040, 101.0], ["M9", 40.040, 105.0],
    ["M9", 52.540, 89.0], ["M9", 52.540, 93.0], ["M9", 52.540, 97.0], ["M9", 52.540, 101.0], ["M9", 52.540, 105.0],
    ["M9", 140.040, 89.0], ["M9", 140.040, 93.0], ["M9", 140.040, 97.0], ["M9", 140.040, 101.0], ["M9", 140.040, 105.0],
    ["M9", 152.540, 89.0], ["M9", 152.540, 93.0], ["M9", 152.540, 97.0], ["M9", 152.540, 101.0], ["M9", 152.540, 105.0],
    ["M9", 240.040, 89.0], ["M9", 240.040, 93.0], ["M9", 240.040, 97.0], ["M9", 240.040, 101.0], ["M9", 240.040, 105.0],
    ["M9", 252.540, 89.0], ["M9", 252.540, 93.0], ["M9", 252.540, 97.0], ["M9", 252.540, 101.0], ["M9", 252.540, 105.0],
    ["M9", 340.040, 89.0], ["M9", 340.040, 93.0], ["M9", 340.040, 97.0], ["M9", 340.040, 101.0], ["M9", 340.040, 105.0],
    ["M9", 352.540, 89.0], ["M9", 352.540, 93.0], ["M9", 352.540, 97.0], ["M9", 352.540, 101.0], ["M9", 352.540, 105.0],
    ["M9", 440.040, 89.0], ["M9", 440.040, 93.0], ["M9", 440.040, 97.0], ["M9", 440.040, 101.0], ["M9", 440.040, 105.0],
    ["M9", 452.540, 89.0], ["M9", 452.540, 93.0], ["M9", 452.540, 97.0], ["M9", 452.540, 101.0], ["M9", 452.540, 105.0],
    ["M9", 540.040, 89.0], ["M9", 540.040, 93.0], ["M9", 540.040, 97.0], ["M9", 540.040, 101.0], ["M9", 540.040, 105.0],
    ["M9", 552.540, 89.0], ["M9", 552.540, 93.0], ["M9", 552.540, 97.0], ["M9", 552.540, 101.0], ["M9", 552.540, 105.0],
    ["M9", 640.040, 89.0], ["M9", 640.040, 93.0], ["M9", 640.040, 97.0], ["M9", 640.040, 101.0], ["M9", 640.040, 105.0],
    ["M9", 652.540, 89.0], ["M9", 652.540, 93.0], ["M9", 652.540, 97.0], ["M9", 652.540, 101.0], ["M9", 652.540, 105.0],
    ["M9", 740.040, 89.0], ["M9", 740.040, 93.0], ["M9", 740.040, 97.0], ["M9", 740.040, 101.0], ["M9", 740.040, 105.0],
    ["M9", 752.540, 89.0], ["M9", 752.540, 93.0], ["M9", 752.540, 97.0], ["M9", 752.540, 101.0], ["M9", 752.540, 105.0],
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
