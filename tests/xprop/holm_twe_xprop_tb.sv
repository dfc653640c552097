// Top control outputs after reset
`timescale 1ns/1ps
module holm_twe_xprop_tb;
  localparam real PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 60.0;
  localparam int CHECKED_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int ring_unknown_cycles = 0;
  int ring_cycles = 0;

  // Design ports, with data left unknown while valid is low
  wire [7:0] tb_ready;
  wire tb_flush_ready;
  wire tb_done_valid;
  wire [7:0] tb_done_rows;
  wire tb_done_error;
  wire axi_awvalid;
  wire [3:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_awlock;
  wire [3:0] axi_awcache;
  wire [2:0] axi_awprot;
  wire [3:0] axi_awqos;
  wire axi_wvalid;
  wire [511:0] axi_wdata;
  wire [63:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bready;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [47:0] scan_out;
  wire [11:0] controls = {tb_ready, tb_flush_ready, tb_done_valid, axi_awvalid, axi_wvalid};

  holm_twe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tb_valid      (8'b0),
    .tb_ready      (tb_ready),
    .tb_data       ({4096{1'bx}}),
    .tb_flush_valid(1'b0),
    .tb_flush_ready(tb_flush_ready),
    .tb_flush_addr ({40{1'bx}}),
    .tb_done_valid (tb_done_valid),
    .tb_done_rows  (tb_done_rows),
    .tb_done_error (tb_done_error),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awlock    (axi_awlock),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awqos     (axi_awqos),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bid       (4'bx),
    .axi_bresp     (2'bx),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'bx),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (48'b0),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The ring clock runs out of phase with clk
  initial begin
    #2.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Sample ring_out_valid from the second ring_clk edge after its reset ends
  always @(posedge ring_clk) begin
    if (ring_rst_n) ring_cycles++;
    if (checking && ring_cycles >= 2) begin
      #(0.1 * RING_PERIOD_NS);
      if ($isunknown(ring_out_valid)) begin
        ring_unknown_cycles++;
        if (ring_unknown_cycles <= 3) $display("xprop: ring_out_valid %b at %0.1f ns", ring_out_valid, $realtime);
      end
    end
  end

  initial begin
    $display("xprop: holm_twe in reset for %0.0f ns, then %0d clk cycles idle", RESET_NS, CHECKED_CYCLES);
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    // Sample the clk outputs from the second edge after the reset ends
    @(posedge clk);
    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(posedge clk);
      #(0.1 * PERIOD_NS);
      if ($isunknown({controls, axi_bready})) begin
        unknown_cycles++;
        if (unknown_cycles <= 3)
          $display("xprop: cycle %0d after reset: tb_ready %b tb_flush_ready %b tb_done_valid %b axi_awvalid %b axi_wvalid %b axi_bready %b",
                   cycle, tb_ready, tb_flush_ready, tb_done_valid, axi_awvalid, axi_wvalid, axi_bready);
      end
      if (cycle % 100 == 0) $display("xprop: %0d of %0d cycles", cycle, CHECKED_CYCLES);
    end

    if (ring_cycles < 10) begin
      $error("xprop: ring_clk ran only %0d cycles after its reset", ring_cycles);
      $display("BENCH FAIL");
    end
    else if (unknown_cycles == 0 && ring_unknown_cycles == 0) begin
      $display("xprop: tb_ready %b tb_flush_ready %b tb_done_valid %b axi_awvalid %b axi_wvalid %b axi_bready %b ring_out_valid %b",
               tb_ready, tb_flush_ready, tb_done_valid, axi_awvalid, axi_wvalid, axi_bready, ring_out_valid);
      $display("xprop: known in all %0d clk and %0d ring_clk cycles", CHECKED_CYCLES, ring_cycles - 1);
      $display("BENCH PASS");
    end
    else begin
      $error("xprop: a control output is unknown in %0d clk and %0d ring_clk cycles after reset", unknown_cycles, ring_unknown_cycles);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
