// Lane output word registers

module twe_lane_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         load_valid,
    input  wire [511:0] load_data,
    input  wire [159:0] mask_pointers,
    input  wire         out_grant,
    input  wire         out_grant_mask,
    output wire         load_ready,
    output reg          out_valid,
    output reg  [511:0] out_data
);

    reg  [511:0] word_a;
    reg  [511:0] word_b;
    reg          write_select;
    reg          read_select;
    reg  [1:0]   count;

    wire         load;
    wire [255:0] mask_word;
    wire [511:0] oldest;
    wire         word_a_clk;
    wire         word_b_clk;
    wire         data_clk;

    // Take a word whenever a register is free or frees at this edge
    assign load_ready = ~count[1] | out_grant;
    assign load = load_valid & load_ready;

    twe_clock_gate u_word_a_gate (
        .clk         (clk),
        .enable      ((load & ~write_select) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_a_clk)
    );

    twe_clock_gate u_word_b_gate (
        .clk         (clk),
        .enable      ((load & write_select) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_b_clk)
    );

    always @(posedge word_a_clk) begin
        word_a <= load_data;
    end

    always @(posedge word_b_clk) begin
        word_b <= load_data;
    end

    // Rebuild the mask bytes, whose pointer for sample 0 and high bit for sample 1 are always 0
    genvar pixel;
    generate
        for (pixel = 0; pixel < 32; pixel = pixel + 1) begin : g_pixel
            assign mask_word[8*pixel +: 8] = {mask_pointers[5*pixel + 1 +: 4], 1'b0, mask_pointers[5*pixel], 2'b00};
        end
    endgenerate

    // Pop the oldest color word or the mask word
    assign oldest = read_select ? word_b : word_a;

    twe_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (out_grant | out_grant_mask | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        if (out_grant_mask) begin
            out_data <= {256'd0, mask_word};
        end else begin
            out_data <= oldest;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= 1'b0;
            read_select <= 1'b0;
            count <= 2'd0;
            out_valid <= 1'b0;
        end else begin
            if (load) begin
                write_select <= ~write_select;
            end
            if (out_grant) begin
                read_select <= ~read_select;
            end
            if (load & ~out_grant) begin
                count <= count + 2'd1;
            end else if (out_grant & ~load) begin
                count <= count - 2'd1;
            end
            out_valid <= out_grant | out_grant_mask;
        end
    end

endmodule
