// Two-flop synchronizer

module twe_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first;
    reg [WIDTH-1:0] second;

    always @(posedge clk) begin
        first <= data_in;
        second <= first;
    end

    assign data_out = second;

endmodule
