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
    reg                     word_valid;

    wire                    mask_word;
    wire [255:0]            own_low;
    wire [255:0]            own_high;
    wire                    take_low;
    wire                    take_high;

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

    // Mark the cycle of a popped word. The lane's out_valid comes late in the cycle, so the select
    // of the 512 chain bits uses this early copy and the lane's flag is only checked against it.
    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= lane_grant || lane_grant_mask;
        end
    end

    generate
        if (ODD != 0 || MERGE != 0) begin : g_mask_word
            reg popped_mask;

            always @(posedge clk) begin
                popped_mask <= lane_grant_mask;
            end

            assign mask_word = popped_mask;
        end else begin : g_color_only
            assign mask_word = 1'b0;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst_n) begin
            assert (lane_valid == word_valid);
        end
    end

    // Move an odd lane's mask to the upper half
    assign own_low = lane_data[255:0];
    assign own_high = (ODD != 0 && mask_word) ? lane_data[255:0] : lane_data[511:256];

    // Keep the partner's half of a header pair
    assign take_low = word_valid && !(MERGE != 0 && ODD != 0 && mask_word);
    assign take_high = word_valid && !(MERGE != 0 && ODD == 0 && mask_word);

    // Chain register
    always @(posedge clk) begin
        chain_out[255:0] <= take_low ? own_low : chain_in[255:0];
        chain_out[511:256] <= take_high ? own_high : chain_in[511:256];
    end

endmodule
