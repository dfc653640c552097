--- a/tb/holm_twe_tb.sv
+++ b/tb/holm_twe_tb.sv
@@ -33,6 +33,8 @@
   localparam int WREADY_RANDOM = 0;
   localparam int WREADY_TOGGLE = 1;
   localparam int WREADY_BURSTS = 2;
+  localparam int W_AHEAD_LIMIT = 64;
+  localparam int TILE_CYCLES_UNIFORM = 36;
 
   // Run settings
   string test_name = "random";
@@ -211,6 +213,21 @@
   int outstanding_max = 0;
   int aw_checked_with_control = 0;
 
+  // AW order of the W bursts, and the W beats held until their AW
+  bit [39:0] aw_order_address [SEQS];
+  int aw_order_beats [SEQS];
+  int aw_order_cycle [SEQS];
+  int order_burst = 0;
+  int order_beat = 0;
+  logic [511:0] w_ahead_data [W_AHEAD_LIMIT][BEATS];
+  logic w_ahead_last [W_AHEAD_LIMIT][BEATS];
+  int w_ahead_beats [W_AHEAD_LIMIT];
+  int w_seen = 0;
+  int w_seen_cycle [SEQS];
+  int awready_wait = 0;
+  int w_beats_ahead = 0;
+  bit awready_after_wvalid = 1'b0;
+
   // Completion checker and register shadow
   int done_next = 0;
   bit [31:0] shadow_tiles = 0;
@@ -466,6 +483,79 @@
     end
   endfunction
 
+  // Check a W beat against the AW of its burst
+  // The n-th W burst carries the rows that the n-th AW addresses, with WLAST where the AW's length puts it.
+  function automatic void check_order_beat(int burst, int beat, logic [511:0] data, logic last);
+    int index;
+    int slot;
+    int beats;
+    int row;
+    int column;
+    bit [39:0] offset;
+    index = burst % SEQS;
+    beats = aw_order_beats[index];
+    slot = seq_tile[index] % SLOTS;
+    if (beat >= beats) begin
+      fail($sformatf("W burst %0d beat %0d is past the %0d beats of its AW at %h", burst, beat, beats, aw_order_address[index]));
+      return;
+    end
+    if (last !== (beat == beats - 1))
+      fail($sformatf("W burst %0d beat %0d: WLAST=%b, but its AW at %h with AWLEN %0d puts WLAST on beat %0d", burst, beat, last,
+                     aw_order_address[index], beats - 1, beats - 1));
+    offset = aw_order_address[index] - {tile_address[slot][39:6], 6'b000000};
+    if (offset[5:0] != 6'd0 || offset >= 40'(64 * tile_row_count[slot])) return;
+    row = int'(offset >> 6) + beat;
+    if (row < tile_row_count[slot] && data !== tile_rows[slot][row]) begin
+      column = first_difference(data, tile_rows[slot][row]);
+      fail($sformatf("W burst %0d beat %0d is not row %0d of tile %0d, which its AW at %h addresses (bits %0d+:64 are %h, expected %h): W out of AW order",
+                     burst, beat, row, seq_tile[index], aw_order_address[index], 64 * column, data[64 * column +: 64],
+                     tile_rows[slot][row][64 * column +: 64]));
+    end
+  endfunction
+
+  // Check the held beats of a burst once its AW is accepted
+  function automatic void order_aw(int burst);
+    int index;
+    int beats;
+    if (burst > order_burst || (burst == order_burst && order_beat == 0)) return;
+    index = burst % W_AHEAD_LIMIT;
+    beats = w_ahead_beats[index];
+    for (int b = 0; b < beats; b++) check_order_beat(burst, b, w_ahead_data[index][b], w_ahead_last[index][b]);
+    if (burst < order_burst && beats != aw_order_beats[burst % SEQS])
+      fail($sformatf("W burst %0d had WLAST on beat %0d before its AW at %h with AWLEN %0d was accepted", burst, beats - 1,
+                     aw_order_address[burst % SEQS], aw_order_beats[burst % SEQS] - 1));
+    if (burst == order_burst && order_beat >= aw_order_beats[burst % SEQS]) begin
+      order_burst++;
+      order_beat = 0;
+    end
+  endfunction
+
+  // Check or hold an accepted W beat
+  // W may lead its AW, as AXI4 allows, so a burst without its AW yet ends at WLAST.
+  function automatic void order_w(logic [511:0] data, logic last);
+    int index;
+    if (order_burst < aw_seq) begin
+      check_order_beat(order_burst, order_beat, data, last);
+      order_beat++;
+      if (order_beat >= aw_order_beats[order_burst % SEQS]) begin
+        order_burst++;
+        order_beat = 0;
+      end
+      return;
+    end
+    if (order_burst - aw_seq >= W_AHEAD_LIMIT) fail($sformatf("bench: W more than %0d bursts ahead of AW", W_AHEAD_LIMIT));
+    index = order_burst % W_AHEAD_LIMIT;
+    w_beats_ahead++;
+    w_ahead_data[index][order_beat] = data;
+    w_ahead_last[index][order_beat] = last;
+    order_beat++;
+    w_ahead_beats[index] = order_beat;
+    if (last === 1'b1 || order_beat == BEATS) begin
+      order_burst++;
+      order_beat = 0;
+    end
+  endfunction
+
   function automatic void sample_aw();
     bit [68:0] payload;
     int slot;
@@ -501,6 +591,10 @@
       fail($sformatf("tile %0d burst %0d: AW addr %h len %0d, expected addr %h len %0d", aw_tile, aw_burst,
                      axi_awaddr, axi_awlen, burst_address[slot][aw_burst], burst_length[slot][aw_burst] - 1));
     seq_tile[aw_seq % SEQS] = aw_tile;
+    aw_order_address[aw_seq % SEQS] = axi_awaddr;
+    aw_order_beats[aw_seq % SEQS] = int'(axi_awlen) + 1;
+    aw_order_cycle[aw_seq % SEQS] = cycle;
+    order_aw(aw_seq);
     aw_seq++;
     aw_burst++;
     if (aw_burst >= burst_count[aw_tile % SLOTS]) begin
@@ -533,19 +627,24 @@
       w_waiting = 1'b0;
       return;
     end
+    while (w_seen < order_burst + 1) begin
+      w_seen_cycle[w_seen % SEQS] = cycle;
+      w_seen++;
+    end
     if (!axi_wready) begin
       w_waiting = 1'b1;
       w_saved = payload;
       return;
     end
     w_waiting = 1'b0;
+    order_w(axi_wdata, axi_wlast);
 
     // Check the beat against the block
-    if (w_beat == 0 && aw_seq <= w_seq) fail($sformatf("W beat of tile %0d burst %0d sent before its AW was accepted", w_tile, w_burst));
     if (w_tile >= tiles_created) begin
       fail("W beat with no tile left to write");
       return;
     end
+    if (w_tile >= command_next) fail($sformatf("W beat of tile %0d burst %0d before its flush command was accepted", w_tile, w_burst));
     slot = w_tile % SLOTS;
     row = burst_row[slot][w_burst] + w_beat;
     if (axi_wdata !== tile_rows[slot][row]) begin
@@ -581,7 +680,7 @@
     b_accepted = 1'b0;
     if (rst_n !== 1'b1 || !axi_bvalid || axi_bready !== 1'b1) return;
     b_accepted = 1'b1;
-    if (b_seq >= w_seq) begin
+    if (b_seq >= w_seq || b_seq >= aw_seq) begin
       fail("bench: write response with no burst");
       return;
     end
@@ -693,7 +792,8 @@
         default: begin awready_percent = 0; wready_percent = 0; end
       endcase
     end
-    axi_awready = chance(awready_percent);
+    if (awready_after_wvalid) axi_awready = w_seen > aw_seq && cycle >= w_seen_cycle[aw_seq % SEQS] + awready_wait;
+    else axi_awready = chance(awready_percent);
     case (wready_pattern)
       WREADY_TOGGLE: axi_wready = !axi_wready;
       WREADY_BURSTS: begin
@@ -706,9 +806,9 @@
       default: axi_wready = chance(wready_percent);
     endcase
 
-    // Write responses in order
+    // Write responses in order, each after its burst's last W beat and its AW handshake
     if (axi_bvalid && b_accepted) axi_bvalid = 1'b0;
-    if (!axi_bvalid && b_due.size() > 0 && b_due[0] <= cycle) begin
+    if (!axi_bvalid && b_due.size() > 0 && b_due[0] <= cycle && b_seq < aw_seq && cycle >= aw_order_cycle[b_seq % SEQS] + b_delay_low) begin
       axi_bvalid = 1'b1;
       axi_bresp = b_code.pop_front();
       axi_bid = 4'(random_below(16));
@@ -751,6 +851,9 @@
     b_due.delete();
     b_code.delete();
     last_due = 0;
+    order_burst = 0;
+    order_beat = 0;
+    w_seen = 0;
     done_next = epoch_first;
     shadow_tiles = 0;
     shadow_rows = 0;
@@ -1267,6 +1370,106 @@
     expect_counters(1'b0);
   endtask
 
+  task automatic add_tile_at(input int kind, input bit [39:0] address);
+    request_kinds.push_back(kind);
+    request_addresses.push_back(address);
+    requests_open = 1;
+    -> tiles_requested;
+    wait (requests_open == 0);
+  endtask
+
+  // Send tiles with one color per pixel to a slave that raises AWREADY only after it has seen WVALID
+  // AMBA AXI and ACE Protocol Specification, section A3.3.1, lets a slave wait so. Tile k of a case must be done
+  // by edge 36 (k + 3) from the first offered beat, 36 cycles a tile and three more tile times for the first
+  // tile's way to its first AW and its responses.
+  task automatic wvalid_first_case(input string name, input bit [39:0] addresses [$], input int tile_cycles);
+    int first;
+    int count;
+    int start;
+    int edge_number;
+    int bound;
+    int aw_before;
+    int w_before;
+    int ahead_before;
+    int awvalid_edge;
+    int wvalid_edge;
+    int aw_edge;
+    string done_line;
+    string seen;
+    string cause;
+    first = tiles_created;
+    count = addresses.size();
+    foreach (addresses[i]) add_tile_at(KIND_UNIFORM, addresses[i]);
+    @(sampled);
+    start = cycle;
+    aw_before = aw_seq;
+    w_before = w_seq;
+    ahead_before = w_beats_ahead;
+    awvalid_edge = 0;
+    wvalid_edge = 0;
+    aw_edge = 0;
+    done_line = "";
+    release_tiles(tiles_created);
+    while (done_next < first + count) begin
+      @(sampled);
+      edge_number = cycle - start;
+      if (awvalid_edge == 0 && axi_awvalid === 1'b1) awvalid_edge = edge_number;
+      if (wvalid_edge == 0 && axi_wvalid === 1'b1) wvalid_edge = edge_number;
+      if (aw_edge == 0 && aw_seq > aw_before) aw_edge = edge_number;
+      if (tb_done_valid === 1'b1) done_line = {done_line, $sformatf(" %0d", edge_number)};
+      bound = tile_cycles * (done_next - first + 4);
+      if (done_next < first + count && edge_number >= bound) begin
+        seen = awvalid_edge == 0 ? "AWVALID not yet high" : $sformatf("AWVALID first high at edge %0d", awvalid_edge);
+        seen = {seen, wvalid_edge == 0 ? ", WVALID not yet high" : $sformatf(", WVALID first high at edge %0d", wvalid_edge)};
+        cause = "";
+        if (axi_awvalid === 1'b1 && axi_wvalid !== 1'b1)
+          cause = ": AWVALID waits for AWREADY and WVALID is low, but this slave gives AWREADY only after WVALID";
+        fail($sformatf("%s: tile %0d of %0d (address %h) not done by edge %0d, %0d cycles a tile and %0d more; %s, %0d AWs accepted and %0d W bursts sent, AWVALID=%b WVALID=%b%s",
+                       name, done_next - first + 1, count, tile_address[done_next % SLOTS], bound, tile_cycles,
+                       3 * tile_cycles, seen, aw_seq - aw_before, w_seq - w_before, axi_awvalid, axi_wvalid, cause));
+        finish_run();
+      end
+    end
+    note($sformatf("%s: AWVALID at edge %0d, WVALID at edge %0d, first AW accepted at edge %0d, tiles done at edges%s, %0d W beats before their AW",
+                   name, awvalid_edge, wvalid_edge, aw_edge, done_line, w_beats_ahead - ahead_before));
+  endtask
+
+  task automatic test_wvalid_first();
+    bit [39:0] addresses [$];
+    quiet_axi();
+    valid_percent = 100;
+    awready_after_wvalid = 1'b1;
+    b_delay_low = 2;
+    b_delay_high = 4;
+    note("AWREADY only after WVALID: one tile at 0000001000");
+    addresses = {40'h00_0000_1000};
+    wvalid_first_case("AWREADY after WVALID, one tile", addresses, TILE_CYCLES_UNIFORM);
+
+    // Three blocks back to back, the second across the 4 KB boundary at 0x2000
+    note("AWREADY only after WVALID: three tiles at 0000001000, 0000001900 and 0000002200");
+    addresses = {40'h00_0000_1000, 40'h00_0000_1900, 40'h00_0000_2200};
+    wvalid_first_case("AWREADY after WVALID, three tiles", addresses, TILE_CYCLES_UNIFORM);
+
+    // The same with AWREADY 6 cycles after WVALID, so that W goes on well ahead of AW
+    note("AWREADY only 6 cycles after WVALID: three tiles at 0000001000, 0000001900 and 0000002200");
+    awready_wait = 6;
+    wvalid_first_case("AWREADY 6 cycles after WVALID, three tiles", addresses, TILE_CYCLES_UNIFORM);
+
+    // And 24 cycles after, so that W runs more than a burst ahead and the next tile starts behind held AWs
+    note("AWREADY only 24 cycles after WVALID: three tiles at 0000001000, 0000001900 and 0000002200");
+    awready_wait = 24;
+    wvalid_first_case("AWREADY 24 cycles after WVALID, three tiles", addresses, TILE_CYCLES_UNIFORM);
+    awready_wait = 0;
+
+    // With WREADY high half the time, which halves the rate and so doubles the bound
+    note("AWREADY only after WVALID, WREADY half the time: three tiles at 0000001000, 0000001900 and 0000002200");
+    wready_percent = 50;
+    wvalid_first_case("AWREADY after WVALID with W back-pressure, three tiles", addresses, 2 * TILE_CYCLES_UNIFORM);
+    wready_percent = 100;
+    awready_after_wvalid = 1'b0;
+    quiet_axi();
+  endtask
+
   task automatic test_errors();
     axi_phases = 1'b1;
     b_delay_low = 0;
@@ -1297,6 +1500,11 @@
     wait_done(8, 8000, "errors, second group");
     wait_ring_cycles(4);
     expect_counters(1'b0);
+
+    // A slave that waits for WVALID before AWREADY
+    test_wvalid_first();
+    wait_ring_cycles(4);
+    expect_counters(1'b0);
   endtask
 
   task automatic test_ring();
@@ -1576,7 +1784,28 @@
     wait_ring_cycles(10);
     expect_counters(1'b0);
 
-    // Round 3: rst_n in a lopsided stream while the oldest bank is B
+    // Round 3: rst_n with W beats sent ahead of their AW
+    awready_percent = 0;
+    add_tiles(KIND_RANDOM, 4, LAYOUT_RANDOM);
+    release_tiles(tiles_created);
+    for (int wait_count = 0; wait_count < 600 && order_burst == aw_seq && order_beat == 0; wait_count++) @(sampled);
+    if (order_burst == aw_seq && order_beat == 0) fail("reset_clk: W never led AW before the third reset");
+    @(sampled);
+    #(0.2 * period_ns);
+    note($sformatf("rst_n asserted after %0d whole W bursts and %0d beats, with %0d AWs accepted", order_burst, order_beat, aw_seq));
+    rst_n = 1'b0;
+    awready_percent = 100;
+    wait_cycles(30);
+    add_tiles(KIND_RANDOM, 4, LAYOUT_RANDOM);
+    release_tiles(tiles_created);
+    @(sampled);
+    #(0.7 * period_ns);
+    rst_n = 1'b1;
+    wait_done(tiles_created, 8000, "reset_clk, tiles after the reset with W ahead");
+    wait_ring_cycles(10);
+    expect_counters(1'b0);
+
+    // Round 4: rst_n in a lopsided stream while the oldest bank is B
     reset_in_lopsided_stream();
     wait_ring_cycles(10);
     expect_counters(1'b0);
@@ -1865,6 +2094,8 @@
     if (done_next != tiles_released) fail($sformatf("%0d tiles released, %0d finished", tiles_released - epoch_first, done_next - epoch_first));
     if (aw_tile != done_next || w_tile != done_next || b_seq != aw_seq)
       fail($sformatf("AXI traffic left over: AW at tile %0d, W at tile %0d, %0d responses of %0d bursts", aw_tile, w_tile, b_seq, aw_seq));
+    if (order_burst != aw_seq || order_beat != 0)
+      fail($sformatf("W bursts and AWs left unmatched: %0d AWs, %0d W bursts and %0d beats", aw_seq, order_burst, order_beat));
     if (axi_awvalid === 1'b1 || axi_wvalid === 1'b1) fail("AXI valid left high after the last tile");
     if (ring_busy || ring_tx.size() != 0) fail("ring access left in flight");
   endtask
