// Tile writeback lane

module twe_lane #(
    parameter LANE_FIFO_DEPTH = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         tb_valid,
    output wire         tb_ready,
    input  wire [511:0] tb_data,
    output wire         out_push,
    output wire         out_push_mask,
    output wire [4:0]   out_push_rows,
    input  wire         out_grant,
    input  wire         out_grant_mask,
    output wire         out_valid,
    output wire [511:0] out_data,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [4:0]   scan_out
);

    wire         beat_valid;
    wire         beat_last;
    wire [511:0] beat_data;
    wire [9:0]   beat_pointers;
    wire [5:0]   beat_distinct;

    wire         equality_valid;
    wire         equality_last;
    wire [511:0] equality_samples;
    wire [5:0]   equality_distinct;

    wire         select_valid;
    wire         select_last;
    wire [511:0] select_colors;
    wire [2:0]   select_count_even;
    wire [2:0]   select_count_odd;

    wire         merge_valid;
    wire         merge_last;
    wire [511:0] merge_colors;
    wire [3:0]   merge_count;

    wire [511:0] word_data;
    wire         load_valid;
    wire         load_ready;
    wire [511:0] load_data;

    wire [159:0] mask_pointers;
    wire         mask_busy;

    // Tie off the scan chains until they are stitched
    assign scan_out = 5'd0;

    // L1 input register
    twe_lane_input u_input (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .tb_valid   (tb_valid),
        .tb_ready   (tb_ready),
        .tb_data    (tb_data),
        .beat_valid (beat_valid),
        .beat_data  (beat_data)
    );

    // Port flow control
    twe_lane_reservation #(
        .STORE_WORDS (LANE_FIFO_DEPTH + 2)
    ) u_reservation (
        .clk            (clk),
        .rst_n          (rst_n),
        .beat_valid     (beat_valid),
        .beat_distinct  (beat_distinct),
        .mask_busy      (mask_busy),
        .out_grant      (out_grant),
        .out_grant_mask (out_grant_mask),
        .beat_last      (beat_last),
        .tb_ready       (tb_ready)
    );

    // L2 sample equality
    twe_lane_equality u_equality (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .beat_valid        (beat_valid),
        .beat_last         (beat_last),
        .beat_data         (beat_data),
        .beat_pointers     (beat_pointers),
        .beat_distinct     (beat_distinct),
        .equality_valid    (equality_valid),
        .equality_last     (equality_last),
        .equality_samples  (equality_samples),
        .equality_distinct (equality_distinct)
    );

    // L3 distinct color select
    twe_lane_select u_select (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .equality_valid    (equality_valid),
        .equality_last     (equality_last),
        .equality_samples  (equality_samples),
        .equality_distinct (equality_distinct),
        .select_valid      (select_valid),
        .select_last       (select_last),
        .select_colors     (select_colors),
        .select_count_even (select_count_even),
        .select_count_odd  (select_count_odd)
    );

    // L4 pixel pair merge
    twe_lane_pair_merge u_pair_merge (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .select_valid      (select_valid),
        .select_last       (select_last),
        .select_colors     (select_colors),
        .select_count_even (select_count_even),
        .select_count_odd  (select_count_odd),
        .merge_valid       (merge_valid),
        .merge_last        (merge_last),
        .merge_colors      (merge_colors),
        .merge_count       (merge_count)
    );

    // L5 packer and store write register
    twe_lane_packer u_packer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .merge_valid  (merge_valid),
        .merge_last   (merge_last),
        .merge_colors (merge_colors),
        .merge_count  (merge_count),
        .word_valid   (out_push),
        .word_data    (word_data)
    );

    // L6 word store
    twe_lane_fifo #(
        .DEPTH (LANE_FIFO_DEPTH)
    ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_valid (out_push),
        .write_data  (word_data),
        .load_ready  (load_ready),
        .load_valid  (load_valid),
        .load_data   (load_data)
    );

    twe_lane_output u_output (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .load_valid     (load_valid),
        .load_data      (load_data),
        .mask_pointers  (mask_pointers),
        .out_grant      (out_grant),
        .out_grant_mask (out_grant_mask),
        .load_ready     (load_ready),
        .out_valid      (out_valid),
        .out_data       (out_data)
    );

    // Mask word and tile row count
    twe_lane_mask u_mask (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .beat_valid        (beat_valid),
        .beat_pointers     (beat_pointers),
        .select_valid      (select_valid),
        .select_last       (select_last),
        .select_count_even (select_count_even),
        .select_count_odd  (select_count_odd),
        .out_grant_mask    (out_grant_mask),
        .mask_pointers     (mask_pointers),
        .mask_busy         (mask_busy),
        .out_push_mask     (out_push_mask),
        .out_push_rows     (out_push_rows)
    );

endmodule
