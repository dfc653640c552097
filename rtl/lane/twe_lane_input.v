// Lane input register

module twe_lane_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         tb_valid,
    input  wire         tb_ready,
    input  wire [511:0] tb_data,
    output reg          beat_valid,
    output reg  [511:0] beat_data
);

    wire accept;
    wire data_clk;

    assign accept = tb_valid & tb_ready;

    // Gate the data register by the accepted beat
    twe_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (accept | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        beat_data <= tb_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

endmodule
