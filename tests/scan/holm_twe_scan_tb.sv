// Top scan shift bench
`timescale 1ns/1ps
module holm_twe_scan_tb;
  localparam int CHAINS = 48;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;

  // Chain lengths and the bits shifted in
  int chain_length [CHAINS];
  bit shifted [CHAINS][MAX_LENGTH + PATTERN_BITS + 1];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest = 0;
  int edges;
  int seed = 1;
  int failures = 0;

  // Both clocks shift at the same rate, so clk and ring_clk share one source
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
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

  holm_twe dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .tb_valid      (8'b0),
    .tb_ready      (tb_ready),
    .tb_data       (4096'b0),
    .tb_flush_valid(1'b0),
    .tb_flush_ready(tb_flush_ready),
    .tb_flush_addr (40'b0),
    .tb_done_valid (tb_done_valid),
    .tb_done_rows  (tb_done_rows),
    .tb_done_error (tb_done_error),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b0),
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
    .axi_wready    (1'b0),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bid       (4'b0),
    .axi_bresp     (2'b0),
    .ring_clk      (clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Check one chain's output after an edge
  task automatic check_chain(input int chain, input int edge_number);
    int length;
    logic expected;
    length = chain_length[chain];
    if (edge_number < length) return;
    expected = shifted[chain][edge_number - length + 1] ^ length[0];
    compared[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3)
        $display("scan: chain %0d after edge %0d: scan_out %b, expected %b (bit %0d shifted in)",
                 chain, edge_number, scan_out[chain], expected, edge_number - length + 1);
    end
  endtask

  initial begin
    // Read the chain lengths
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain])
          || chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $error("scan: no usable +chain_length%0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    edges = longest + PATTERN_BITS;
    $display("scan: shifting %0d random bits through %0d chains of up to %0d flops at %0.1f ns", edges, CHAINS, longest, PERIOD_NS);

    // Shift with the input set at each falling edge
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted[chain][edge_number] = 1'($urandom);
        scan_in[chain] = shifted[chain][edge_number];
      end
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) check_chain(chain, edge_number);
      if (edge_number % 500 == 0) $display("scan: %0d of %0d edges", edge_number, edges);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, pattern %s, %0d bits compared, %0d wrong",
               chain, chain_length[chain], chain_length[chain] % 2 ? "inverted" : "kept", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS) failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $error("scan: %0d of %0d chains shifted wrongly", failures, CHAINS);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
