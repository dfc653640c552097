// Lane mask holding register

module twe_lane_mask (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire [9:0]   beat_pointers,
    input  wire         select_valid,
    input  wire         select_last,
    input  wire [2:0]   select_count_even,
    input  wire [2:0]   select_count_odd,
    input  wire         out_grant_mask,
    output reg  [159:0] mask_pointers,
    output reg          mask_busy,
    output reg          out_push_mask,
    output reg  [4:0]   out_push_rows
);

    reg  [159:0] assembly;
    reg  [6:0]   tile_colors;

    wire [7:0]   colors_total;
    wire [4:0]   rows;
    wire         mask_write;
    wire         assembly_clk;
    wire         holding_clk;

    // Shift in the pointers of each beat, so pixel 0 ends lowest
    twe_clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (beat_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
    );

    always @(posedge assembly_clk) begin
        assembly <= {beat_pointers, assembly[159:10]};
    end

    // Count the tile's colors up to its last beat
    assign colors_total = {1'b0, tile_colors} + {5'd0, select_count_even} + {5'd0, select_count_odd};
    assign rows = colors_total[7:3] + {4'd0, colors_total[2:0] != 3'd0};
    assign mask_write = select_valid & select_last;

    // Hold the mask word until the drain pops it
    twe_clock_gate u_holding_gate (
        .clk         (clk),
        .enable      (mask_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always @(posedge holding_clk) begin
        mask_pointers <= assembly;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_colors <= 7'd0;
            mask_busy <= 1'b0;
            out_push_mask <= 1'b0;
            out_push_rows <= 5'd0;
        end else begin
            if (mask_write) begin
                tile_colors <= 7'd0;
            end else if (select_valid) begin
                tile_colors <= colors_total[6:0];
            end
            if (mask_write) begin
                mask_busy <= 1'b1;
            end else if (out_grant_mask) begin
                mask_busy <= 1'b0;
            end
            out_push_mask <= mask_write;
            if (mask_write) begin
                out_push_rows <= rows;
            end
        end
    end

endmodule
