// Drain lane stage

module twe_drain_chain #(
    parameter GRANT_STAGES = 1,
    parameter ODD = 0,
    parameter MERGE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         lane_push,
    input  wire         lane_push_mask,
    input  wire [4:0]   lane_push_rows,
    output wire         lane_grant,
    output wire         lane_grant_mask,
    input  wire         lane_valid,
    input  wire [511:0] lane_data,
    output reg          push,
    output reg          push_mask,
    output reg  [4:0]   push_rows,
    input  wire         grant,
    input  wire         grant_mask,
    input  wire [511:0] chain_in,
    output reg  [511:0] chain_out
);

    reg  [GRANT_STAGES-1:0] grant_pipe;
    reg  [GRANT_STAGES-1:0] grant_mask_pipe;
    reg  [7:0]              take;

    wire                    popped_word;
    wire                    keep_low;
    wire                    keep_high;
    wire [511:0]            own;

    // Credits toward the center
    always @(posedge clk) begin
        if (!rst_n) begin
            push <= 1'b0;
            push_mask <= 1'b0;
        end else begin
            push <= lane_push;
            push_mask <= lane_push_mask;
        end
    end

    always @(posedge clk) begin
        push_rows <= lane_push_rows;
    end

    // Grants toward the lane
    generate
        if (GRANT_STAGES == 1) begin : g_grant_one
            always @(posedge clk) begin
                if (!rst_n) begin
                    grant_pipe <= 1'b0;
                    grant_mask_pipe <= 1'b0;
                end else begin
                    grant_pipe <= grant;
                    grant_mask_pipe <= grant_mask;
                end
            end
        end else begin : g_grant_shift
            always @(posedge clk) begin
                if (!rst_n) begin
                    grant_pipe <= {GRANT_STAGES{1'b0}};
                    grant_mask_pipe <= {GRANT_STAGES{1'b0}};
                end else begin
                    grant_pipe <= {grant_pipe[GRANT_STAGES-2:0], grant};
                    grant_mask_pipe <= {grant_mask_pipe[GRANT_STAGES-2:0], grant_mask};
                end
            end
        end
    endgenerate

    assign lane_grant = grant_pipe[GRANT_STAGES-1];
    assign lane_grant_mask = grant_mask_pipe[GRANT_STAGES-1];

    // Keep the partner's half of a header pair
    assign popped_word = lane_grant || lane_grant_mask;
    assign keep_low = MERGE != 0 && ODD != 0 && lane_grant_mask;
    assign keep_high = MERGE != 0 && ODD == 0 && lane_grant_mask;

    // Mark the cycle of a popped word in each 64-bit slice
    // Every slice has its own copy of the select, so that no register drives more than 64 muxes across
    // the lane. The lane's out_valid comes late in the cycle, so it is only checked against the copies.
    always @(posedge clk) begin
        if (!rst_n) begin
            take <= 8'd0;
        end else begin
            take <= {{4{popped_word && !keep_high}}, {4{popped_word && !keep_low}}};
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (lane_valid == (take[0] || take[4]));
        end
    end

    // Move an odd lane's mask to the upper half
    genvar slice;
    assign own[255:0] = lane_data[255:0];

    generate
        if (ODD != 0) begin : g_move
            reg [7:4] move;

            always @(posedge clk) begin
                move <= {4{lane_grant_mask}};
            end

            for (slice = 4; slice < 8; slice = slice + 1) begin : g_slice
                assign own[64*slice+63:64*slice] = move[slice] ? lane_data[64*slice-193:64*slice-256] : lane_data[64*slice+63:64*slice];
            end
        end else begin : g_stay
            assign own[511:256] = lane_data[511:256];
        end
    endgenerate

    // Chain register
    always @(posedge clk) begin : p_chain
        integer index;
        for (index = 0; index < 8; index = index + 1) begin
            chain_out[64*index +: 64] <= take[index] ? own[64*index +: 64] : chain_in[64*index +: 64];
        end
    end

endmodule
