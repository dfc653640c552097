// Lane control outputs after reset
`timescale 1ns/1ps
module twe_lane_xprop_tb;
  localparam real PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int unknown_cycles = 0;
  int first_unknown = -1;

  // Design ports, with data left unknown while valid is low
  wire tb_ready;
  wire out_push;
  wire out_push_mask;
  wire [4:0] out_push_rows;
  wire out_valid;
  wire [511:0] out_data;
  wire [4:0] scan_out;

  twe_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tb_valid      (1'b0),
    .tb_ready      (tb_ready),
    .tb_data       ({512{1'bx}}),
    .out_push      (out_push),
    .out_push_mask (out_push_mask),
    .out_push_rows (out_push_rows),
    .out_grant     (1'b0),
    .out_grant_mask(1'b0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .scan_en       (1'b0),
    .scan_in       (5'b0),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    $display("xprop: twe_lane in reset for %0d cycles, then %0d cycles idle", RESET_CYCLES, CHECKED_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.3 * PERIOD_NS);
    rst_n = 1'b1;

    // Sample the control outputs from the edge that ends the reset on
    @(posedge clk);
    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(posedge clk);
      #(0.1 * PERIOD_NS);
      if ($isunknown({tb_ready, out_push, out_push_mask, out_valid})) begin
        unknown_cycles++;
        if (first_unknown < 0) first_unknown = cycle;
        if (unknown_cycles <= 3)
          $display("xprop: cycle %0d after reset: tb_ready %b out_push %b out_push_mask %b out_valid %b",
                   cycle, tb_ready, out_push, out_push_mask, out_valid);
      end
    end

    if (unknown_cycles == 0) begin
      $display("xprop: tb_ready %b out_push %b out_push_mask %b out_valid %b, known in all %0d cycles",
               tb_ready, out_push, out_push_mask, out_valid, CHECKED_CYCLES);
      $display("BENCH PASS");
    end
    else begin
      $error("xprop: a control output is unknown in %0d of %0d cycles after reset, first in cycle %0d",
             unknown_cycles, CHECKED_CYCLES, first_unknown);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
