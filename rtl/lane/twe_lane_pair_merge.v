// Lane pixel pair merge

module twe_lane_pair_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         select_valid,
    input  wire         select_last,
    input  wire [511:0] select_colors,
    input  wire [2:0]   select_count_even,
    input  wire [2:0]   select_count_odd,
    output reg          merge_valid,
    output reg          merge_last,
    output reg  [511:0] merge_colors,
    output reg  [3:0]   merge_count
);

    wire [1:0]   offset;
    wire [511:0] odd_at_one;
    wire [511:0] odd_at_two;
    wire [511:0] odd_placed;
    wire [3:0]   count;
    wire         stage_clk;

    // Place the odd pixel's colors behind the even pixel's
    assign offset = select_count_even[1:0] - 2'd1;
    assign odd_at_one = {192'd0, select_colors[511:256], 64'd0};
    assign odd_at_two = offset[0] ? {odd_at_one[447:0], 64'd0} : odd_at_one;
    assign odd_placed = offset[1] ? {odd_at_two[383:0], 128'd0} : odd_at_two;

    assign count = {1'b0, select_count_even} + {1'b0, select_count_odd};

    // Gate the stage register by the beat
    twe_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (select_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        merge_last <= select_last;
        merge_colors <= {256'd0, select_colors[255:0]} | odd_placed;
        merge_count <= count;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= select_valid;
        end
    end

endmodule
