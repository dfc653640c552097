--- a/rtl/top/twe_axi_writer.v
+++ b/rtl/top/twe_axi_writer.v
@@ -62,13 +62,11 @@
 
     // Rows on their way to W
     reg         arrive;
-    reg         arrive_first;
     reg         arrive_last;
     reg [1:0]   rows_held;
     reg [1:0]   buffer_count;
     reg [1:0]   fill_pointer;
     reg [1:0]   drain_pointer;
-    reg [4:0]   address_credit;
     reg         w_valid;
     reg [511:0] w_data;
     reg         w_last;
@@ -205,7 +203,6 @@
 
     always @(posedge clk) begin
         if (accepted) begin
-            arrive_first <= view_beat == 4'd0;
             arrive_last <= burst_end;
         end
     end
@@ -243,32 +240,29 @@
     assign head = drain_pointer == 2'd0 ? entries[511:0] : drain_pointer == 2'd1 ? entries[1023:512] : entries[1535:1024];
 
     // Keep the burst marks apart from the rows
-    // The marks have their own copy of the read pointer, so that the pop and the W clock gate enable do
-    // not wait for the wide row select.
-    reg [2:0] entry_first;
+    // The marks have their own copy of the read pointer, so that the last flag does not wait for the
+    // wide row select.
     reg [2:0] entry_last;
     reg [1:0] mark_pointer;
 
     always @(posedge clk) begin
         if (entry_write[0]) begin
-            entry_first[0] <= arrive_first;
             entry_last[0] <= arrive_last;
         end
         if (entry_write[1]) begin
-            entry_first[1] <= arrive_first;
             entry_last[1] <= arrive_last;
         end
         if (entry_write[2]) begin
-            entry_first[2] <= arrive_first;
             entry_last[2] <= arrive_last;
         end
     end
 
-    wire head_first = entry_first[mark_pointer];
     wire head_last = entry_last[mark_pointer];
-    wire head_ready = buffer_count != 2'd0 && (!head_first || address_credit != 5'd0);
+    wire head_ready = buffer_count != 2'd0;
 
     // Pop into the W register
+    // A row goes to W without waiting for its AW, since an AXI4 slave may hold AWREADY low until it
+    // has seen WVALID.
     wire w_load = !w_valid || axi_wready;
     wire pop = w_load && head_ready;
 
@@ -321,22 +315,6 @@
         end
     end
 
-    // Count accepted AWs not yet started on W
-    wire       aw_handshake = aw_valid && axi_awready;
-    wire       first_pop = pop && head_first;
-    wire [4:0] credit_up = address_credit + 5'd1;
-    wire [4:0] credit_down = address_credit - 5'd1;
-
-    always @(posedge clk) begin
-        if (!rst_n) begin
-            address_credit <= 5'd0;
-        end else if (aw_handshake && !first_pop) begin
-            address_credit <= credit_up;
-        end else if (first_pop && !aw_handshake) begin
-            address_credit <= credit_down;
-        end
-    end
-
     // Split the block into bursts
     // A block has at least 36 rows, so the first burst of a tile is known from its address and goes to
     // the AW register in the cycle the tile is taken, one cycle ahead of its first row.
--- a/rtl/top/twe_ring_regs.v
+++ b/rtl/top/twe_ring_regs.v
@@ -86,8 +86,9 @@
     end
 
     // Capture the request word
-    // The node holds the word from before the request rises, so it crosses flop to flop here and only
-    // the captured copy is decoded.
+    // The node writes the word no later than the edge that raises the request and holds it until the
+    // request falls. The crossing is bounded to one clk period, less than the synchronizer's two-edge
+    // latency, so the word crosses flop to flop here and only the captured copy is decoded.
     always @(posedge clk) begin
         if (take) begin
             held_write <= request_write;
