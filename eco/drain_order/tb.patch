diff -ruN a/tb/holm_twe_tb.sv b/tb/holm_twe_tb.sv
--- a/tb/holm_twe_tb.sv	2026-12-22 05:56:51.409828981 +0000
+++ b/tb/holm_twe_tb.sv	2026-12-22 05:58:58.213002228 +0000
@@ -21,6 +21,8 @@
   localparam int REG_ERROR_COUNT = 8'h07;
   localparam int KIND_LANES_APART = 100;
   localparam int KIND_RANDOM = 101;
+  // A lopsided tile's kind is KIND_LOPSIDED plus the mask of its all-distinct lanes
+  localparam int KIND_LOPSIDED = 256;
   localparam int LAYOUT_RANDOM = 0;
   localparam int LAYOUT_STREAM = 1;
   localparam int LAYOUT_ERRORS = 2;
@@ -291,9 +293,10 @@
     return address;
   endfunction
 
-  function automatic int lane_kind(int kind);
+  function automatic int lane_kind(int kind, int lane);
     int kinds [7];
     kinds = '{KIND_UNIFORM, KIND_DISTINCT, KIND_MIXED, KIND_SPARSE, KIND_DENSE, KIND_NEAR, KIND_PALETTE};
+    if (kind >= KIND_LOPSIDED) return ((kind - KIND_LOPSIDED) >> lane) % 2 != 0 ? KIND_DISTINCT : KIND_UNIFORM;
     if (kind != KIND_LANES_APART) return kind;
     return kinds[random_below(7)];
   endfunction
@@ -341,7 +344,7 @@
     tile = tiles_created;
     slot = tile % SLOTS;
     if (tile - done_next >= SLOTS) fail("bench: more tiles in flight than tile slots");
-    for (int k = 0; k < LANES; k++) kinds[k] = lane_kind(kind);
+    for (int k = 0; k < LANES; k++) kinds[k] = lane_kind(kind, k);
     if (kind == KIND_LANES_APART)
       for (int k = 0; k < LANES; k += 2)
         if (kinds[k] == kinds[k + 1]) kinds[k + 1] = kinds[k] == KIND_DISTINCT ? KIND_UNIFORM : KIND_DISTINCT;
@@ -1060,6 +1063,33 @@
     if (mean > real'(goal)) fail($sformatf("%s is %0.2f cycles a tile, at most %0d allowed", figure, mean, goal));
   endtask
 
+  // Lopsided streams
+  function automatic int lopsided_kind(bit [7:0] dense);
+    return KIND_LOPSIDED + int'(dense);
+  endfunction
+
+  function automatic string lane_list(bit [7:0] lanes);
+    string text;
+    text = "";
+    for (int k = 0; k < LANES; k++) begin
+      if (!lanes[k]) continue;
+      if (text.len() == 0) text = $sformatf("%0d", k);
+      else text = $sformatf("%s,%0d", text, k);
+    end
+    return text;
+  endfunction
+
+  task automatic lopsided_stream(input bit [7:0] dense, input int bound, output real mean);
+    int first;
+    note($sformatf("stream of 12 tiles, lanes %s all-distinct, the others one color per pixel", lane_list(dense)));
+    stream(lopsided_kind(dense), 12, first);
+    print_intervals(first, first + 11);
+    mean = mean_interval(first + 2, first + 10);
+    note($sformatf("lanes %s all-distinct: %s cycles a tile, at most %0d allowed", lane_list(dense), number_text(mean), bound));
+    if (mean > real'(bound))
+      fail($sformatf("stream with lanes %s all-distinct is %0.2f cycles a tile, at most %0d allowed", lane_list(dense), mean, bound));
+  endtask
+
   task automatic lane_read();
     int first;
     int span;
@@ -1125,6 +1155,32 @@
     test_stream(KIND_UNIFORM, 14, 3, "uniform_tile_cycles", 36);
   endtask
 
+  task automatic test_lopsided_stream();
+    bit [7:0] dense [5];
+    int bound [5];
+    real mean [5];
+    real worst;
+    dense = '{8'h01, 8'h08, 8'h80, 8'h81, 8'h0F};
+    bound = '{58, 58, 58, 63, 84};
+
+    // Measure each stream with AXI always ready
+    for (int s = 0; s < 5; s++) lopsided_stream(dense[s], bound[s], mean[s]);
+    worst = mean[0];
+    for (int s = 1; s < 3; s++)
+      if (mean[s] > worst) worst = mean[s];
+    $display("FIGURE lopsided_tile_cycles %s", number_text(worst));
+    $display("FIGURE lopsided_pair_tile_cycles %s", number_text(mean[3]));
+
+    // Send the same tiles under AXI back-pressure
+    axi_phases = 1'b1;
+    b_delay_low = 0;
+    b_delay_high = 12;
+    for (int s = 0; s < 5; s++) add_tiles(lopsided_kind(dense[s]), 4, LAYOUT_RANDOM);
+    release_tiles(tiles_created);
+    wait_done(tiles_created, 20000, "lopsided tiles under AXI back-pressure");
+    quiet_axi();
+  endtask
+
   task automatic test_power_virus();
     int first;
     real mean;
@@ -1380,6 +1436,69 @@
     end
   endtask
 
+  function automatic int lanes_sent();
+    int sent;
+    sent = lane_tile[0];
+    for (int k = 1; k < LANES; k++)
+      if (lane_tile[k] < sent) sent = lane_tile[k];
+    return sent;
+  endfunction
+
+  // Assert rst_n in a lopsided stream after an odd number of tiles since the last reset have all four header rows
+  // granted, so that the oldest tile still waiting for header rows is in bank B. A tile that W has finished had its
+  // header rows granted, and a tile that some lane has not sent cannot have all four, so the count is exact while
+  // W has finished the very tiles that every lane has sent.
+  task automatic reset_in_lopsided_stream();
+    int first;
+    int target;
+    int start;
+    string line;
+    quiet_axi();
+    valid_percent = 100;
+    first = tiles_created;
+    add_tiles(lopsided_kind(8'h01), 8, LAYOUT_STREAM);
+    release_tiles(tiles_created);
+
+    // Pick a tile after an odd count since the reset
+    target = first + 2;
+    if ((target - epoch_first) % 2 == 0) target++;
+
+    // Hold lane 5 halfway through the target tile until W has finished the tiles before it
+    start = cycle;
+    while ((lane_tile[5] < target || (lane_tile[5] == target && lane_beat[5] < 8)) && cycle - start < 4000) @(sampled);
+    if (lane_tile[5] != target || lane_beat[5] != 8) fail($sformatf("bench: lane 5 at tile %0d beat %0d, not held at tile %0d beat 8", lane_tile[5], lane_beat[5], target));
+    lane_hold[5] = 1'b1;
+    while (w_tile < target && cycle - start < 4000) @(sampled);
+    if (w_tile < target) fail($sformatf("reset_clk: W at tile %0d of %0d with lane 5 held", w_tile - epoch_first, target - epoch_first));
+
+    // Let lane 5 go on, and assert rst_n a few cycles later
+    lane_hold[5] = 1'b0;
+    wait_cycles(3);
+    line = "lanes at tiles";
+    for (int k = 0; k < LANES; k++) line = {line, $sformatf(" %0d", lane_tile[k] - epoch_first)};
+    note($sformatf("rst_n asserted with %0d tiles written since the last reset, %s, W at tile %0d burst %0d beat %0d",
+                   w_tile - epoch_first, line, w_tile - epoch_first, w_burst, w_beat));
+    if (w_tile != target || lanes_sent() != target)
+      fail($sformatf("reset_clk: W at tile %0d and every lane past tile %0d at the reset, expected both at %0d",
+                     w_tile - epoch_first, lanes_sent() - epoch_first, target - epoch_first));
+    if ((w_tile - epoch_first) % 2 == 0) fail("bench: even number of tiles with all header rows granted at the reset");
+    @(sampled);
+    #(0.45 * period_ns);
+    rst_n = 1'b0;
+    wait_cycles(20);
+
+    // Stream lopsided tiles after the reset
+    first = tiles_created;
+    add_tiles(lopsided_kind(8'h01), 12, LAYOUT_STREAM);
+    release_tiles(tiles_created);
+    @(sampled);
+    #(0.6 * period_ns);
+    rst_n = 1'b1;
+    wait_done(tiles_created, 12 * 300 + 1000, "reset_clk, lopsided tiles after the third reset");
+    print_intervals(first, first + 11);
+    note($sformatf("lane 0 all-distinct after the third reset: %s cycles a tile", number_text(mean_interval(first + 2, first + 10))));
+  endtask
+
   task automatic test_reset_clk();
     bit [31:0] value;
     int kind;
@@ -1456,6 +1575,11 @@
     wait_done(tiles_created, 8000, "reset_clk, tiles after the second reset");
     wait_ring_cycles(10);
     expect_counters(1'b0);
+
+    // Round 3: rst_n in a lopsided stream while the oldest bank is B
+    reset_in_lopsided_stream();
+    wait_ring_cycles(10);
+    expect_counters(1'b0);
   endtask
 
   task automatic ring_reset_pulse(input int cycles);
@@ -1774,6 +1898,7 @@
     case (test_name)
       "uniform_stream": test_uniform_stream();
       "distinct_stream": test_stream(KIND_DISTINCT, 10, 2, "distinct_tile_cycles", 132);
+      "lopsided_stream": test_lopsided_stream();
       "power_virus": test_power_virus();
       "random": test_random();
       "errors": test_errors();
