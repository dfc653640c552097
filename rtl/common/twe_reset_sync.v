// Reset release synchronizer

module twe_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    output wire reset_n
);

    reg [1:0] holding;

    // Set at once and clear after two edges
    // The flops hold the reset as a one, so that the inverted output of the last flop drives reset_n
    // with no gate behind it.
    always @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n) begin
            holding <= 2'b11;
        end else begin
            holding <= {holding[0], 1'b0};
        end
    end

    assign reset_n = !holding[1];

endmodule
