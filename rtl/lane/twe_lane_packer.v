// Lane color packer

module twe_lane_packer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         merge_valid,
    input  wire         merge_last,
    input  wire [511:0] merge_colors,
    input  wire [3:0]   merge_count,
    output reg          word_valid,
    output reg  [511:0] word_data
);

    reg  [2:0]   fill;
    reg  [447:0] pending;
    reg          flush_due;

    wire [575:0] shifted_one;
    wire [703:0] shifted_two;
    wire [959:0] shifted;
    wire [511:0] combined;
    wire [3:0]   position;
    wire         complete;
    wire         flush;
    wire         pending_clk;
    wire         word_clk;

    // Shift the beat's colors up to the fill position
    assign shifted_one = fill[0] ? {merge_colors, 64'd0} : {64'd0, merge_colors};
    assign shifted_two = fill[1] ? {shifted_one, 128'd0} : {128'd0, shifted_one};
    assign shifted = fill[2] ? {shifted_two, 256'd0} : {256'd0, shifted_two};

    // Keep the pending colors below the fill position
    genvar slot;
    generate
        for (slot = 0; slot < 7; slot = slot + 1) begin : g_slot
            localparam [2:0] SLOT = slot;

            assign combined[64*slot +: 64] = (fill > SLOT) ? pending[64*slot +: 64] : shifted[64*slot +: 64];
        end
    endgenerate

    assign combined[511:448] = shifted[511:448];

    // Advance the fill position
    assign position = {1'b0, fill} + merge_count;
    assign complete = merge_valid & position[3];
    assign flush = flush_due & (fill != 3'd0);

    // Gate the pending colors by the beat
    twe_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (merge_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        if (position[3]) begin
            pending <= shifted[959:512];
        end else begin
            pending <= combined[447:0];
        end
    end

    // Write a full word, or the partial word after the tile's last beat.
    // No beat arrives in the flush cycle, since tb_ready is low in the cycle after beat 15.
    twe_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (complete | flush | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        if (flush_due) begin
            word_data <= {64'd0, pending};
        end else begin
            word_data <= combined;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill <= 3'd0;
            flush_due <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            if (merge_valid) begin
                fill <= position[2:0];
            end else if (flush_due) begin
                fill <= 3'd0;
            end
            flush_due <= merge_valid & merge_last;
            word_valid <= complete | flush;
        end
    end

endmodule
