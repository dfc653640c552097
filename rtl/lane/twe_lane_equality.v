// Lane sample equality

module twe_lane_equality (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire         beat_last,
    input  wire [511:0] beat_data,
    output wire [9:0]   beat_pointers,
    output wire [5:0]   beat_distinct,
    output reg          equality_valid,
    output reg          equality_last,
    output reg  [511:0] equality_samples,
    output reg  [5:0]   equality_distinct
);

    wire stage_clk;

    genvar pixel;
    generate
        for (pixel = 0; pixel < 2; pixel = pixel + 1) begin : g_pixel
            wire [63:0] sample0;
            wire [63:0] sample1;
            wire [63:0] sample2;
            wire [63:0] sample3;
            wire        match_01;
            wire        match_02;
            wire        match_03;
            wire        match_12;
            wire        match_13;
            wire        match_23;
            wire        distinct1;
            wire        distinct2;
            wire        distinct3;
            wire [1:0]  pointer1;
            wire [1:0]  pointer2;
            wire [1:0]  pointer3;

            assign sample0 = beat_data[256*pixel +: 64];
            assign sample1 = beat_data[256*pixel + 64 +: 64];
            assign sample2 = beat_data[256*pixel + 128 +: 64];
            assign sample3 = beat_data[256*pixel + 192 +: 64];

            // Compare every pair of samples
            assign match_01 = (sample0 == sample1);
            assign match_02 = (sample0 == sample2);
            assign match_03 = (sample0 == sample3);
            assign match_12 = (sample1 == sample2);
            assign match_13 = (sample1 == sample3);
            assign match_23 = (sample2 == sample3);

            // Flag samples that open a new color
            assign distinct1 = ~match_01;
            assign distinct2 = ~match_02 & ~match_12;
            assign distinct3 = ~match_03 & ~match_13 & ~match_23;

            // Point each sample at its first occurrence
            assign pointer1 = {1'b0, distinct1};
            assign pointer2 = match_02 ? 2'd0 : match_12 ? pointer1 : pointer1 + 2'd1;
            assign pointer3 = match_03 ? 2'd0 : match_13 ? pointer1 : match_23 ? pointer2 : pointer1 + {1'b0, distinct2} + 2'd1;

            assign beat_pointers[5*pixel +: 5] = {pointer3, pointer2, distinct1};
            assign beat_distinct[3*pixel +: 3] = {distinct3, distinct2, distinct1};
        end
    endgenerate

    // Gate the stage register by the beat
    twe_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (beat_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        equality_last <= beat_last;
        equality_samples <= beat_data;
        equality_distinct <= beat_distinct;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            equality_valid <= 1'b0;
        end else begin
            equality_valid <= beat_valid;
        end
    end

endmodule
