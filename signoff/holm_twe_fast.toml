include = "signoff/holm_twe_fast.limits.toml"
name = "holm_twe_fast"
design = "designs/holm_twe_fast.json"

# The build folder, which a run on another build names with -D build=FOLDER
[vars]
build = "build"

# The patched RTL synthesized and laid out anew at 909 ps, with the grade's lanes
[files]
synth = "$build/fast/holm_twe/synth/synth.v"
def = "$build/fast/holm_twe/final.def"
gds = "$build/fast/holm_twe/final.gds"

# Release 1.1's routed top, whose abstract the grade keeps: the chip places the grade as it placed release 1.1
[frozen]
start = "$build/eco/drain_order/holm_twe/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade's top is laid out anew for 909 ps in release 1.1's outline with its pins, so its cells, wires, tree and scan order are new"

# Streams with one or two all-distinct lanes among one-color lanes, AXI never back-pressured
[[goal]]
figure = "bench_lopsided_tile_cycles"
max = 58

[[goal]]
figure = "bench_lopsided_pair_tile_cycles"
max = 63

[[macro]]
name = "fakeram_256x128"

# The grade's routed lane, with the views written from it and its own sign-off run
[[macro]]
name = "twe_lane"
lef = "$build/fast/twe_lane/views/twe_lane.lef"
gds = "$build/fast/twe_lane/final.gds"
lib = { slow = "$build/fast/twe_lane/views/twe_lane_SS.lib", typical = "$build/fast/twe_lane/views/twe_lane_TT.lib", fast = "$build/fast/twe_lane/views/twe_lane_FF.lib" }
report = "$build/signoff/twe_lane_fast/report.json"

# The power virus run is the power workload of both levels, from its fourth tile to its thirteenth
# The feed points lie on the M9 straps under the bump pads, five to a strap over the pad's length.
# The lists below are generated: scripts/power_sources.py copies them from the grid stage's bumps.csv.
[power]
workload = "test=power_virus"
from_ns = "power_virus_from_ns"
to_ns = "power_virus_to_ns"
sources.VDD = [
    ["M9", 41.540, 39.0], ["M9", 41.540, 43.0], ["M9", 41.540, 47.0], ["M9", 41.540, 51.0], ["M9", 41.540, 55.0],
    ["M9", 47.540, 39.0], ["M9", 47.540, 43.0], ["M9", 47.540, 47.0], ["M9", 47.540, 51.0], ["M9", 47.540, 55.0],
    ["M9", 53.540, 39.0], ["M9", 53.540, 43.0], ["M9", 53.540, 47.0], ["M9", 53.540, 51.0], ["M9", 53.540, 55.0],
    ["M9", 143.540, 39.0], ["M9", 143.540, 43.0], ["M9", 143.540, 47.0], ["M9", 143.540, 51.0], ["M9", 143.540, 55.0],
    ["M9", 149.540, 39.0], ["M9", 149.540, 43.0], ["M9", 149.540, 47.0], ["M9", 149.540, 51.0], ["M9", 149.540, 55.0],
    ["M9", 239.540, 39.0], ["M9", 239.540, 43.0], ["M9", 239.540, 47.0], ["M9", 239.540, 51.0], ["M9", 239.540, 55.0],
    ["M9", 245.540, 39.0], ["M9", 245.540, 43.0], ["M9", 245.540, 47.0], ["M9", 245.540, 51.0], ["M9", 245.540, 55.0],
    ["M9", 251.540, 39.0], ["M9", 251.540, 43.0], ["M9", 251.540, 47.0], ["M9", 251.540, 51.0], ["M9", 251.540, 55.0],
    ["M9", 341.540, 39.0], ["M9", 341.540, 43.0], ["M9", 341.540, 47.0], ["M9", 341.540, 51.0], ["M9", 341.540, 55.0],
    ["M9", 347.540, 39.0], ["M9", 347.540, 43.0], ["M9", 347.540, 47.0], ["M9", 347.540, 51.0], ["M9", 347.540, 55.0],
    ["M9", 353.540, 39.0], ["M9", 353.540, 43.0], ["M9", 353.540, 47.0], ["M9", 353.540, 51.0], ["M9", 353.540, 55.0],
    ["M9", 443.540, 39.0], ["M9", 443.540, 43.0], ["M9", 443.540, 47.0], ["M9", 443.540, 51.0], ["M9", 443.540, 55.0],
    ["M9", 449.540, 39.0], ["M9", 449.540, 43.0], ["M9", 449.540, 47.0], ["M9", 449.540, 51.0], ["M9", 449.540, 55.0],
    ["M9", 539.540, 39.0], ["M9", 539.540, 43.0], ["M9", 539.540, 47.0], ["M9", 539.540, 51.0], ["M9", 539.540, 55.0],
    ["M9", 545.540, 39.0], ["M9", 545.540, 43.0], ["M9", 545.540, 47.0], ["M9", 545.540, 51.0], ["M9", 545.540, 55.0],
    ["M9", 551.540, 39.0], ["M9", 551.540, 43.0], ["M9", 551.540, 47.0], ["M9", 551.540, 51.0], ["M9", 551.540, 55.0],
    ["M9", 641.540, 39.0], ["M9", 641.540, 43.0], ["M9", 641.540, 47.0], ["M9", 641.540, 51.0], ["M9", 641.540, 55.0],
    ["M9", 647.540, 39.0], ["M9", 647.540, 43.0], ["M9", 647.540, 47.0], ["M9", 647.540, 51.0], ["M9", 647.540, 55.0],
    ["M9", 653.540, 39.0], ["M9", 653.540, 43.0], ["M9", 653.540, 47.0], ["M9", 653.540, 51.0], ["M9", 653.540, 55.0],
    ["M9", 743.540, 39.0], ["M9", 743.540, 43.0], ["M9", 743.540, 47.0], ["M9", 743.540, 51.0], ["M9", 743.540, 55.0],
    ["M9", 749.540, 39.0], ["M9", 749.540, 43.0], ["M9", 749.540, 47.0], ["M9", 749.540, 51.0], ["M9", 749.540, 55.0],
    ["M9", 89.540, 89.0], ["M9", 89.540, 93.0], ["M9", 89.540, 97.0], ["M9", 89.540, 101.0], ["M9", 89.540, 105.0],
    ["M9", 95.540, 89.0], ["M9", 95.540, 93.0], ["M9", 95.540, 97.0], ["M9", 95.540, 101.0], ["M9", 95.540, 105.0],
    ["M9", 101.540, 89.0], ["M9", 101.540, 93.0], ["M9", 101.540, 97.0], ["M9", 101.540, 101.0], ["M9", 101.540, 105.0],
    ["M9", 191.540, 89.0], ["M9", 191.540, 93.0], ["M9", 191.540, 97.0], ["M9", 191.540, 101.0], ["M9", 191.540, 105.0],
    ["M9", 197.540, 89.0], ["M9", 197.540, 93.0], ["M9", 197.540, 97.0], ["M9", 197.540, 101.0], ["M9", 197.540, 105.0],
    ["M9", 203.540, 89.0], ["M9", 203.540, 93.0], ["M9", 203.540, 97.0], ["M9", 203.540, 101.0], ["M9", 203.540, 105.0],
    ["M9", 293.540, 89.0], ["M9", 293.540, 93.0], ["M9", 293.540, 97.0], ["M9", 293.540, 101.0], ["M9", 293.540, 105.0],
    ["M9", 299.540, 89.0], ["M9", 299.540, 93.0], ["M9", 299.540, 97.0], ["M9", 299.540, 101.0], ["M9", 299.540, 105.0],
    ["M9", 389.540, 89.0], ["M9", 389.540, 93.0], ["M9", 389.540, 97.0], ["M9", 389.540, 101.0], ["M9", 389.540, 105.0],
    ["M9", 395.540, 89.0], ["M9", 395.540, 93.0], ["M9", 395.540, 97.0], ["M9", 395.540, 101.0], ["M9", 395.540, 105.0],
    ["M9", 401.540, 89.0], ["M9", 401.540, 93.0], ["M9", 401.540, 97.0], ["M9", 401.540, 101.0], ["M9", 401.540, 105.0],
    ["M9", 491.540, 89.0], ["M9", 491.540, 93.0], ["M9", 491.540, 97.0], ["M9", 491.540, 101.0], ["M9", 491.540, 105.0],
    ["M9", 497.540, 89.0], ["M9", 497.540, 93.0], ["M9", 497.540, 97.0], ["M9", 497.540, 101.0], ["M9", 497.540, 105.0],
    ["M9", 503.540, 89.0], ["M9", 503.540, 93.0], ["M9", 503.540, 97.0], ["M9", 503.540, 101.0], ["M9", 503.540, 105.0],
    ["M9", 593.540, 89.0], ["M9", 593.540, 93.0], ["M9", 593.540, 97.0], ["M9", 593.540, 101.0], ["M9", 593.540, 105.0],
    ["M9", 599.540, 89.0], ["M9", 599.540, 93.0], ["M9", 599.540, 97.0], ["M9", 599.540, 101.0], ["M9", 599.540, 105.0],
    ["M9", 689.540, 89.0], ["M9", 689.540, 93.0], ["M9", 689.540, 97.0], ["M9", 689.540, 101.0], ["M9", 689.540, 105.0],
    ["M9", 695.540, 89.0], ["M9", 695.540, 93.0], ["M9", 695.540, 97.0], ["M9", 695.540, 101.0], ["M9", 695.540, 105.0],
    ["M9", 701.540, 89.0], ["M9", 701.540, 93.0], ["M9", 701.540, 97.0], ["M9", 701.540, 101.0], ["M9", 701.540, 105.0]
]
sources.VSS = [
    ["M9", 92.540, 39.0], ["M9", 92.540, 43.0], ["M9", 92.540, 47.0], ["M9", 92.540, 51.0], ["M9", 92.540, 55.0],
    ["M9", 98.540, 39.0], ["M9", 98.540, 43.0], ["M9", 98.540, 47.0], ["M9", 98.540, 51.0], ["M9", 98.540, 55.0],
    ["M9", 188.540, 39.0], ["M9", 188.540, 43.0], ["M9", 188.540, 47.0], ["M9", 188.540, 51.0], ["M9", 188.540, 55.0],
    ["M9", 194.540, 39.0], ["M9", 194.540, 43.0], ["M9", 194.540, 47.0], ["M9", 194.540, 51.0], ["M9", 194.540, 55.0],
    ["M9", 200.540, 39.0], ["M9", 200.540, 43.0], ["M9", 200.540, 47.0], ["M9", 200.540, 51.0], ["M9", 200.540, 55.0],
    ["M9", 290.540, 39.0], ["M9", 290.540, 43.0], ["M9", 290.540, 47.0], ["M9", 290.540, 51.0], ["M9", 290.540, 55.0],
    ["M9", 296.540, 39.0], ["M9", 296.540, 43.0], ["M9", 296.540, 47.0], ["M9", 296.540, 51.0], ["M9", 296.540, 55.0],
    ["M9", 302.540, 39.0], ["M9", 302.540, 43.0], ["M9", 302.540, 47.0], ["M9", 302.540, 51.0], ["M9", 302.540, 55.0],
    ["M9", 392.540, 39.0], ["M9", 392.540, 43.0], ["M9", 392.540, 47.0], ["M9", 392.540, 51.0], ["M9", 392.540, 55.0],
    ["M9", 398.540, 39.0], ["M9", 398.540, 43.0], ["M9", 398.540, 47.0], ["M9", 398.540, 51.0], ["M9", 398.540, 55.0],
    ["M9", 488.540, 39.0], ["M9", 488.540, 43.0], ["M9", 488.540, 47.0], ["M9", 488.540, 51.0], ["M9", 488.540, 55.0],
    ["M9", 494.540, 39.0], ["M9", 494.540, 43.0], ["M9", 494.540, 47.0], ["M9", 494.540, 51.0], ["M9", 494.540, 55.0],
    ["M9", 500.540, 39.0], ["M9", 500.540, 43.0], ["M9", 500.540, 47.0], ["M9", 500.540, 51.0], ["M9", 500.540, 55.0],
    ["M9", 590.540, 39.0], ["M9", 590.540, 43.0], ["M9", 590.540, 47.0], ["M9", 590.540, 51.0], ["M9", 590.540, 55.0],
    ["M9", 596.540, 39.0], ["M9", 596.540, 43.0], ["M9", 596.540, 47.0], ["M9", 596.540, 51.0], ["M9", 596.540, 55.0],
    ["M9", 602.540, 39.0], ["M9", 602.540, 43.0], ["M9", 602.540, 47.0], ["M9", 602.540, 51.0], ["M9", 602.540, 55.0],
    ["M9", 692.540, 39.0], ["M9", 692.540, 43.0], ["M9", 692.540, 47.0], ["M9", 692.540, 51.0], ["M9", 692.540, 55.0],
    ["M9", 698.540, 39.0], ["M9", 698.540, 43.0], ["M9", 698.540, 47.0], ["M9", 698.540, 51.0], ["M9", 698.540, 55.0],
    ["M9", 38.540, 89.0], ["M9", 38.540, 93.0], ["M9", 38.540, 97.0], ["M9", 38.540, 101.0], ["M9", 38.540, 105.0],
    ["M9", 44.540, 89.0], ["M9", 44.540, 93.0], ["M9", 44.540, 97.0], ["M9", 44.540, 101.0], ["M9", 44.540, 105.0],
    ["M9", 50.540, 89.0], ["M9", 50.540, 93.0], ["M9", 50.540, 97.0], ["M9", 50.540, 101.0], ["M9", 50.540, 105.0],
    ["M9", 140.540, 89.0], ["M9", 140.540, 93.0], ["M9", 140.540, 97.0], ["M9", 140.540, 101.0], ["M9", 140.540, 105.0],
    ["M9", 146.540, 89.0], ["M9", 146.540, 93.0], ["M9", 146.540, 97.0], ["M9", 146.540, 101.0], ["M9", 146.540, 105.0],
    ["M9", 152.540, 89.0], ["M9", 152.540, 93.0], ["M9", 152.540, 97.0], ["M9", 152.540, 101.0], ["M9", 152.540, 105.0],
    ["M9", 242.540, 89.0], ["M9", 242.540, 93.0], ["M9", 242.540, 97.0], ["M9", 242.540, 101.0], ["M9", 242.540, 105.0],
    ["M9", 248.540, 89.0], ["M9", 248.540, 93.0], ["M9", 248.540, 97.0], ["M9", 248.540, 101.0], ["M9", 248.540, 105.0],
    ["M9", 338.540, 89.0], ["M9", 338.540, 93.0], ["M9", 338.540, 97.0], ["M9", 338.540, 101.0], ["M9", 338.540, 105.0],
    ["M9", 344.540, 89.0], ["M9", 344.540, 93.0], ["M9", 344.540, 97.0], ["M9", 344.540, 101.0], ["M9", 344.540, 105.0],
    ["M9", 350.540, 89.0], ["M9", 350.540, 93.0], ["M9", 350.540, 97.0], ["M9", 350.540, 101.0], ["M9", 350.540, 105.0],
    ["M9", 440.540, 89.0], ["M9", 440.540, 93.0], ["M9", 440.540, 97.0], ["M9", 440.540, 101.0], ["M9", 440.540, 105.0],
    ["M9", 446.540, 89.0], ["M9", 446.540, 93.0], ["M9", 446.540, 97.0], ["M9", 446.540, 101.0], ["M9", 446.540, 105.0],
    ["M9", 452.540, 89.0], ["M9", 452.540, 93.0], ["M9", 452.540, 97.0], ["M9", 452.540, 101.0], ["M9", 452.540, 105.0],
    ["M9", 542.540, 89.0], ["M9", 542.540, 93.0], ["M9", 542.540, 97.0], ["M9", 542.540, 101.0], ["M9", 542.540, 105.0],
    ["M9", 548.540, 89.0], ["M9", 548.540, 93.0], ["M9", 548.540, 97.0], ["M9", 548.540, 101.0], ["M9", 548.540, 105.0],
    ["M9", 638.540, 89.0], ["M9", 638.540, 93.0], ["M9", 638.540, 97.0], ["M9", 638.540, 101.0], ["M9", 638.540, 105.0],
    ["M9", 644.540, 89.0], ["M9", 644.540, 93.0], ["M9", 644.540, 97.0], ["M9", 644.540, 101.0], ["M9", 644.540, 105.0],
    ["M9", 650.540, 89.0], ["M9", 650.540, 93.0], ["M9", 650.540, 97.0], ["M9", 650.540, 101.0], ["M9", 650.540, 105.0],
    ["M9", 740.540, 89.0], ["M9", 740.540, 93.0], ["M9", 740.540, 97.0], ["M9", 740.540, 101.0], ["M9", 740.540, 105.0],
    ["M9", 746.540, 89.0], ["M9", 746.540, 93.0], ["M9", 746.540, 97.0], ["M9", 746.540, 101.0], ["M9", 746.540, 105.0],
    ["M9", 752.540, 89.0], ["M9", 752.540, 93.0], ["M9", 752.540, 97.0], ["M9", 752.540, 101.0], ["M9", 752.540, 105.0]
]

# The constraints give the grade's period, budgets and bound where TWE_GRADE is fast
[[mode]]
name = "func"
sdc = ["constraints/holm_twe.sdc"]
vars = { TWE_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/holm_twe.sdc"]
vars = { TWE_GRADE = "fast" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# The specification gives the functional ports' budgets for func alone, so shift keeps the grade's ones
[[timing.port]]
name = "tb_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# In functional operation the chain ends take the grade's tile-buffer budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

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
reason = "the node writes the request words no later than the edge that raises the request and holds them until the request falls, the register side copies them once, and the path is bounded to one clk period, which is less than the two-edge latency of the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.answer_data", "u_ring_regs.answer_error"]
reason = "the register side writes the answer words at the edge that raises the acknowledge and holds them until the handshake ends, and the path is bounded to one clk period, which is less than the two-edge latency of the acknowledge synchronizer"
