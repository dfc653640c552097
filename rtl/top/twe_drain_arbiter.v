// Drain arbiter

module twe_drain_arbiter #(
    parameter WRITE_LATENCY = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  push,
    input  wire [7:0]  push_mask,
    input  wire [39:0] push_rows,
    input  wire        read_region_done,
    input  wire        read_region_bank,
    input  wire [3:0]  read_region_index,
    input  wire [7:0]  read_left_a,
    input  wire [7:0]  read_left_b,
    input  wire        write_land,
    input  wire        write_land_bank,
    output reg  [7:0]  grant,
    output reg  [3:0]  pair_grant,
    output reg         write_valid,
    output reg         write_west,
    output reg         write_bank,
    output reg  [7:0]  write_row,
    output reg         write_last,
    output reg  [39:0] lane_rows
);

    // Lanes whose credit is granted in the cycle it arrives
    // Lanes 3 and 4 stand next to the center, and their grants pass the most stages to match the
    // chain, so only their round trip needs the shortcut. The far lanes' credit registers are too far
    // from the arbiter for it.
    localparam [7:0] ARRIVING_CREDIT = 8'b0001_1000;

    // Per-lane credit state
    reg  [23:0] credit;
    reg  [39:0] granted;
    reg  [7:0]  mask_held;
    reg  [7:0]  started;
    reg  [3:0]  pair_bank;

    // Region state per bank, index 0 for the header rows
    reg  [8:0]  busy_a;
    reg  [8:0]  busy_b;
    reg  [1:0]  header_count_a;
    reg  [1:0]  header_count_b;

    // Region done from the writer
    reg         done_valid;
    reg         done_bank;
    reg  [3:0]  done_index;

    // Rows of each bank the writer may still read before a write granted now lands
    reg  [3:0]  room_a;
    reg  [3:0]  room_b;

    // Round-robin position, the requesters above the last winner
    reg  [11:1] above;

    wire        left_ok_a;
    wire        left_ok_b;
    wire        header_open_a;
    wire        header_open_b;
    wire [7:0]  lane_bank;
    wire [7:0]  color_done;
    wire [11:0] request;
    wire [11:0] request_high;
    wire [11:0] winner;
    wire        any_winner;
    wire        winner_bank;
    wire        grant_into_a;
    wire        grant_into_b;
    wire        land_a;
    wire        land_b;
    wire [7:0]  color_win;
    wire [3:0]  pair_win;
    wire [7:0]  lane_pair_win;
    wire        pair_into_a;
    wire        pair_into_b;
    wire [63:0] lane_row;
    wire [8:0]  set_a;
    wire [8:0]  set_b;
    wire [8:0]  clear_a;
    wire [8:0]  clear_b;
    wire [23:0] credit_kept;
    wire [23:0] credit_taken;
    wire [39:0] granted_next;
    wire [3:0]  room_a_less;
    wire [3:0]  room_a_more;
    wire [3:0]  room_b_less;
    wire [3:0]  room_b_more;
    reg  [7:0]  winner_row;

    function [11:0] first_one;
        input [11:0] vector;
        integer i;
        reg seen;
        begin
            seen = 1'b0;
            for (i = 0; i < 12; i = i + 1) begin
                first_one[i] = vector[i] & ~seen;
                seen = seen | vector[i];
            end
        end
    endfunction

    function [11:1] above_one;
        input [11:0] vector;
        integer i;
        reg seen;
        begin
            seen = vector[0];
            for (i = 1; i < 12; i = i + 1) begin
                above_one[i] = seen;
                seen = seen | vector[i];
            end
        end
    endfunction

    // Reads of a bank end before a write granted now lands. Writes already on their way into the
    // bank take edges from the reads, so each one lowers the room. Without it a writer held up by
    // AXI would lose every edge to a stream of writes into its bank.
    assign left_ok_a = read_left_a <= {4'd0, room_a};
    assign left_ok_b = read_left_b <= {4'd0, room_b};

    // Mark the header region of the tile being built
    assign header_open_a = header_count_a != 2'd0;
    assign header_open_b = header_count_b != 2'd0;

    // Collect requests
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lane
            wire [2:0] lane_credit;
            wire       has_credit;
            wire [4:0] lane_granted;
            wire       region_free;
            wire       left_ok;

            assign lane_credit = credit[3*k+2:3*k];
            assign lane_granted = granted[5*k+4:5*k];
            assign lane_bank[k] = pair_bank[k/2];
            assign color_done[k] = mask_held[k] && lane_granted == lane_rows[5*k+4:5*k];
            assign region_free = started[k] || !(lane_bank[k] ? busy_b[k+1] : busy_a[k+1]);
            assign left_ok = lane_bank[k] ? left_ok_b : left_ok_a;
            assign has_credit = lane_credit != 3'd0 || (ARRIVING_CREDIT[k] && push[k]);
            assign request[k] = has_credit && !color_done[k] && region_free && left_ok;

            // Place the lane's next word
            assign lane_row[8*k+7:8*k] = 8'd16 * k + 8'd4 + {3'd0, lane_granted};

            // Form both next counts before the winner is known, which keeps the adders off the
            // decision path
            assign credit_kept[3*k+2:3*k] = lane_credit + {2'd0, push[k]};
            assign credit_taken[3*k+2:3*k] = push[k] ? lane_credit : lane_credit - 3'd1;
            assign granted_next[5*k+4:5*k] = lane_granted + 5'd1;
        end

        for (k = 0; k < 4; k = k + 1) begin : g_pair
            wire header_free;

            assign header_free = pair_bank[k] ? (header_open_b || !busy_b[0]) : (header_open_a || !busy_a[0]);
            assign request[8+k] = color_done[2*k] && color_done[2*k+1] && header_free && (pair_bank[k] ? left_ok_b : left_ok_a);
            assign lane_pair_win[2*k] = pair_win[k];
            assign lane_pair_win[2*k+1] = pair_win[k];
        end
    endgenerate

    // Pick one requester, round robin
    assign request_high = request & {above, 1'b0};
    assign winner = (request_high != 12'd0) ? first_one(request_high) : first_one(request);
    assign any_winner = request != 12'd0;
    assign color_win = winner[7:0];
    assign pair_win = winner[11:8];
    assign pair_into_a = |(pair_win & ~pair_bank);
    assign pair_into_b = |(pair_win & pair_bank);
    assign winner_bank = |(color_win & lane_bank) || |(pair_win & pair_bank);
    assign grant_into_a = any_winner && !winner_bank;
    assign grant_into_b = any_winner && winner_bank;
    assign land_a = write_land && !write_land_bank;
    assign land_b = write_land && write_land_bank;
    assign room_a_less = land_a ? room_a : room_a - 4'd1;
    assign room_a_more = land_a ? room_a + 4'd1 : room_a;
    assign room_b_less = land_b ? room_b : room_b - 4'd1;
    assign room_b_more = land_b ? room_b + 4'd1 : room_b;

    always @(*) begin : p_winner_row
        integer i;
        winner_row = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            winner_row = winner_row | ({8{color_win[i]}} & lane_row[8*i +: 8]);
        end
        for (i = 0; i < 4; i = i + 1) begin
            winner_row = winner_row | ({8{pair_win[i]}} & i[7:0]);
        end
    end

    // Claim and release regions
    assign set_a = {color_win & ~lane_bank, pair_into_a};
    assign set_b = {color_win & lane_bank, pair_into_b};

    generate
        for (k = 0; k < 9; k = k + 1) begin : g_region
            assign clear_a[k] = done_valid && !done_bank && done_index == k;
            assign clear_b[k] = done_valid && done_bank && done_index == k;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= read_region_done;
        end
    end

    always @(posedge clk) begin
        done_bank <= read_region_bank;
        done_index <= read_region_index;
    end

    // Update lane and region state
    always @(posedge clk) begin : p_state
        integer i;
        if (!rst_n) begin
            credit <= 24'd0;
            granted <= 40'd0;
            mask_held <= 8'd0;
            started <= 8'd0;
            pair_bank <= 4'd0;
            busy_a <= 9'd0;
            busy_b <= 9'd0;
            header_count_a <= 2'd0;
            header_count_b <= 2'd0;
            room_a <= WRITE_LATENCY;
            room_b <= WRITE_LATENCY;
            above <= 11'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (color_win[i]) begin
                    credit[3*i +: 3] <= credit_taken[3*i +: 3];
                end else begin
                    credit[3*i +: 3] <= credit_kept[3*i +: 3];
                end
                if (lane_pair_win[i]) begin
                    granted[5*i +: 5] <= 5'd0;
                end else if (color_win[i]) begin
                    granted[5*i +: 5] <= granted_next[5*i +: 5];
                end
            end
            mask_held <= push_mask | (mask_held & ~lane_pair_win);
            started <= ~lane_pair_win & (started | color_win);
            pair_bank <= pair_bank ^ pair_win;
            busy_a <= set_a | (busy_a & ~clear_a);
            busy_b <= set_b | (busy_b & ~clear_b);
            header_count_a <= header_count_a + {1'b0, pair_into_a};
            header_count_b <= header_count_b + {1'b0, pair_into_b};
            room_a <= grant_into_a ? room_a_less : room_a_more;
            room_b <= grant_into_b ? room_b_less : room_b_more;
            if (any_winner) begin
                above <= above_one(winner);
            end
        end
    end

    // Take each lane's tile size
    always @(posedge clk) begin : p_rows
        integer i;
        for (i = 0; i < 8; i = i + 1) begin
            if (push_mask[i]) begin
                lane_rows[5*i +: 5] <= push_rows[5*i +: 5];
            end
        end
    end

    // Register the grant
    always @(posedge clk) begin
        if (!rst_n) begin
            grant <= 8'd0;
            pair_grant <= 4'd0;
            write_valid <= 1'b0;
        end else begin
            grant <= color_win;
            pair_grant <= pair_win;
            write_valid <= any_winner;
        end
    end

    always @(posedge clk) begin
        write_west <= |color_win[7:4] || |pair_win[3:2];
        write_bank <= winner_bank;
        write_row <= winner_row;
        write_last <= (pair_into_a && header_count_a == 2'd3) || (pair_into_b && header_count_b == 2'd3);
    end

endmodule
