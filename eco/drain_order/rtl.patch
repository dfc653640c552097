--- a/rtl/top/twe_drain_arbiter.v
+++ b/rtl/top/twe_drain_arbiter.v
@@ -56,6 +56,9 @@
     // Round-robin position, the requesters above the last winner
     reg  [11:1] above;
 
+    // Bank of the oldest tile whose four header rows are not all granted
+    reg         oldest_bank;
+
     wire        left_ok_a;
     wire        left_ok_b;
     wire        header_open_a;
@@ -63,7 +66,14 @@
     wire [7:0]  lane_bank;
     wire [7:0]  color_done;
     wire [11:0] request;
-    wire [11:0] request_high;
+    wire [11:0] request_bank;
+    wire [11:0] request_oldest;
+    wire [11:0] request_other;
+    wire [11:0] pick_oldest_high;
+    wire [11:0] pick_oldest;
+    wire [11:0] pick_other_high;
+    wire [11:0] pick_other;
+    wire        oldest_done;
     wire [11:0] winner;
     wire        any_winner;
     wire        winner_bank;
@@ -165,9 +175,20 @@
         end
     endgenerate
 
-    // Pick one requester, round robin
-    assign request_high = request & {above, 1'b0};
-    assign winner = (request_high != 12'd0) ? first_one(request_high) : first_one(request);
+    // Pick one requester, the oldest tile's bank first and round robin within each bank
+    // The bank of each requester comes from registers alone, so the two masks are ready early. The four
+    // searches run side by side on the requests, and only the 4:1 select follows them, so the bank rule
+    // does not stand in series ahead of the round-robin pick.
+    assign request_bank = {pair_bank, lane_bank};
+    assign request_oldest = request & ~(request_bank ^ {12{oldest_bank}});
+    assign request_other = request & (request_bank ^ {12{oldest_bank}});
+    assign pick_oldest_high = first_one(request_oldest & {above, 1'b0});
+    assign pick_oldest = first_one(request_oldest);
+    assign pick_other_high = first_one(request_other & {above, 1'b0});
+    assign pick_other = first_one(request_other);
+    assign winner = (pick_oldest_high != 12'd0) ? pick_oldest_high :
+                    (pick_oldest != 12'd0) ? pick_oldest :
+                    (pick_other_high != 12'd0) ? pick_other_high : pick_other;
     assign any_winner = request != 12'd0;
     assign color_win = winner[7:0];
     assign pair_win = winner[11:8];
@@ -176,6 +197,7 @@
     assign winner_bank = |(color_win & lane_bank) || |(pair_win & pair_bank);
     assign grant_into_a = any_winner && !winner_bank;
     assign grant_into_b = any_winner && winner_bank;
+    assign oldest_done = oldest_bank ? (pair_into_b && header_count_b == 2'd3) : (pair_into_a && header_count_a == 2'd3);
     assign land_a = write_land && !write_land_bank;
     assign land_b = write_land && write_land_bank;
     assign room_a_less = land_a ? room_a : room_a - 4'd1;
@@ -234,6 +256,7 @@
             room_a <= WRITE_LATENCY;
             room_b <= WRITE_LATENCY;
             above <= 11'd0;
+            oldest_bank <= 1'b0;
         end else begin
             for (i = 0; i < 8; i = i + 1) begin
                 if (color_win[i]) begin
@@ -259,6 +282,10 @@
             if (any_winner) begin
                 above <= above_one(winner);
             end
+            // The oldest tile's fourth header row is granted, so the other bank holds the oldest tile
+            if (oldest_done) begin
+                oldest_bank <= ~oldest_bank;
+            end
         end
     end
 
