// Lane distinct color select

module twe_lane_select (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         equality_valid,
    input  wire         equality_last,
    input  wire [511:0] equality_samples,
    input  wire [5:0]   equality_distinct,
    output reg          select_valid,
    output reg          select_last,
    output reg  [511:0] select_colors,
    output reg  [2:0]   select_count_even,
    output reg  [2:0]   select_count_odd
);

    wire [511:0] colors;
    wire [5:0]   counts;
    wire         stage_clk;

    genvar pixel;
    generate
        for (pixel = 0; pixel < 2; pixel = pixel + 1) begin : g_pixel
            wire [63:0] sample0;
            wire [63:0] sample1;
            wire [63:0] sample2;
            wire [63:0] sample3;
            wire        distinct1;
            wire        distinct2;
            wire        distinct3;
            wire [63:0] color1;
            wire [63:0] color2;
            wire [63:0] color3;

            assign sample0 = equality_samples[256*pixel +: 64];
            assign sample1 = equality_samples[256*pixel + 64 +: 64];
            assign sample2 = equality_samples[256*pixel + 128 +: 64];
            assign sample3 = equality_samples[256*pixel + 192 +: 64];
            assign distinct1 = equality_distinct[3*pixel];
            assign distinct2 = equality_distinct[3*pixel + 1];
            assign distinct3 = equality_distinct[3*pixel + 2];

            // Move the distinct samples to the front and clear the rest
            assign color1 = distinct1 ? sample1 : distinct2 ? sample2 : distinct3 ? sample3 : 64'd0;
            assign color2 = (distinct1 & distinct2) ? sample2 : ((distinct1 ^ distinct2) & distinct3) ? sample3 : 64'd0;
            assign color3 = (distinct1 & distinct2 & distinct3) ? sample3 : 64'd0;

            assign colors[256*pixel +: 256] = {color3, color2, color1, sample0};
            assign counts[3*pixel +: 3] = 3'd1 + {2'd0, distinct1} + {2'd0, distinct2} + {2'd0, distinct3};
        end
    endgenerate

    // Gate the stage register by the beat
    twe_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (equality_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        select_last <= equality_last;
        select_colors <= colors;
        select_count_even <= counts[2:0];
        select_count_odd <= counts[5:3];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= equality_valid;
        end
    end

endmodule
