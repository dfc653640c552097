// Lane scan shift bench
`timescale 1ns/1ps
module twe_lane_scan_tb;
  localparam int CHAINS = 5;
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

  // Design ports
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire tb_ready;
  wire out_push;
  wire out_push_mask;
  wire [4:0] out_push_rows;
  wire out_valid;
  wire [511:0] out_data;

  twe_lane dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .tb_valid      (1'b0),
    .tb_ready      (tb_ready),
    .tb_data       (512'b0),
    .out_push      (out_push),
    .out_push_mask (out_push_mask),
    .out_push_rows (out_push_rows),
    .out_grant     (1'b0),
    .out_grant_mask(1'b0),
    .out_valid     (out_valid),
    .out_data      (out_data),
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
