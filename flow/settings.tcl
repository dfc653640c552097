# Floorplan and scan settings

# Lane outline
# The outline holds the synthesized cells, with scan flops and taps, at 52%. Port buffers and
# repair at placement add 2 to 3 points and a new synthesis of the same RTL about 1 either way,
# so the placed lane is held to 52% within 4 points.
set lane_utilization 0.52
set lane_utilization_tolerance 4
# The lane height sets the strip's shape. At 360 rows (97.2 um) the eight lanes, the channels and
# the 200 um center make a strip about six times as long as it is tall.
set lane_core_rows 360
set lane_margin 0.54

# Top strip, band and channels
set top_margin 0.54
set north_rows 20
set band_rows 88
set lane_channel 5.4
set max_lane_channel 10.0
set ram_channel 10.8
set center_margin 2.7
set macro_halo 1.08
set min_row_width 5.0

# Routing layers
set min_layer M2
set max_layer_twe_lane M6
set max_layer_holm_twe M7

# Scan chains
set lane_chains 5
set max_chain_length 1300

# Placement
set tap_distance 25
set place_density_twe_lane 0.62
set place_density_holm_twe 0.55
set max_fanout 24

# Instances placed by name
set chain_stage_pattern {^u_drain[./]u_chain(\d)[./]}
set lane_reset_pattern {^lane_reset_n\[(\d)\]}
set ring_node_pattern {^(u_ring_node|u_ring_regs|u_ring_reset_sync|u_clk_reset_to_ring)[./]}
set ring_node_width 27.0

# Power grid
# At 2.7 um the lane's M5 straps keep the drop of 99% of its cells near 0.12% at an early power
# estimate (0.31% at 5.4 um), which leaves room under its 0.5% share for the clock tree and the
# power virus, for about a seventh of the M5 tracks.
set lane_m5_pitch 2.7
set lane_m6_pitch 5.4
set top_m5_pitch 5.4
set top_m6_pitch 5.4
set top_m7_pitch 5.4
set top_bump_pitch 50.0
set top_bump_rows {47.0 97.0}
set top_bump_pad 16.0
# The top routes no signal above M7, so M8 and M9 are filled with straps of the layers' widest
# 2 um at the 1 um spacing that wide straps need. A net then covers a third of each layer, and every
# 16 um bump pad holds two or three straps of its net. The thin M9 (0.4 ohm a square) carries the
# south band's current 40 um down from the nearest bump row, which set the top's worst drop.
set top_m8_width 2.0
set top_m8_pitch 6.0
set top_m9_width 2.0
set top_m9_pitch 6.0

# Scan ports of each clock domain
set scan_ports_twe_lane {clk {0 1 2 3 4}}
set scan_ports_holm_twe {clk {40 41 42 43 44 45 46} ring_clk {47}}
set scan_strip_height 2.7
