// Top toggle counting bench
`timescale 1ns/1ps
module holm_twe_toggle_tb;
  import twe_bench_pkg::*;

  localparam real PERIOD_NS = 1.0;
  localparam real RING_HALF_NS = 5.003;
  localparam int MAX_TILES = 16;

  // Run settings
  string stream_name = "virus";
  string vcd_file = "toggles.vcd";
  int seed = 1;
  int tile_count = 16;
  int window_first = 3;
  int window_last = 12;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  event sampled;

  // Design ports
  logic [7:0] tb_valid = '0;
  wire [7:0] tb_ready;
  logic [4095:0] tb_data = '0;
  logic tb_flush_valid = 1'b0;
  wire tb_flush_ready;
  logic [39:0] tb_flush_addr = '0;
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
  logic axi_ready = 1'b1;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [47:0] scan_out;

  holm_twe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tb_valid      (tb_valid),
    .tb_ready      (tb_ready),
    .tb_data       (tb_data),
    .tb_flush_valid(tb_flush_valid),
    .tb_flush_ready(tb_flush_ready),
    .tb_flush_addr (tb_flush_addr),
    .tb_done_valid (tb_done_valid),
    .tb_done_rows  (tb_done_rows),
    .tb_done_error (tb_done_error),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_ready),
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
    .axi_wready    (axi_ready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (4'd0),
    .axi_bresp     (2'b00),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (48'd0),
    .scan_out      (scan_out)
  );

  // Tiles of the stream
  bit [511:0] tile_beats [MAX_TILES][LANES][BEATS];
  int tile_rows [MAX_TILES];
  int row_end [MAX_TILES];

  // Tile buffer, L2 slave and completion state
  int lane_tile [LANES];
  int lane_beat [LANES];
  int command_next = 0;
  int aw_count = 0;
  int w_count = 0;
  int b_owed = 0;
  int b_count = 0;
  int done_count = 0;
  int w_tile = 0;
  int last_beat_cycle = 0;
  int window_start_cycle = -1;
  int window_end_cycle = -1;
  realtime window_start_time = 0.0;
  realtime window_end_time = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // Stream patterns
  // P or its inverse by the parity of a sum, as the power virus picks its colors.
  function automatic bit [63:0] shade(int parity);
    return parity % 2 != 0 ? ~VIRUS_COLOR : VIRUS_COLOR;
  endfunction

  function automatic bit [255:0] distinct_pixel(bit [63:0] color);
    return {~color ^ 64'd3, color ^ 64'd2, ~color ^ 64'd1, color};
  endfunction

  function automatic bit [8191:0] stream_lane(int lane, int tile);
    bit [8191:0] pixels;
    bit [63:0] color;
    case (stream_name)
      "virus": return make_lane(KIND_VIRUS, lane, tile);
      "random_uniform": return make_lane(KIND_UNIFORM, lane, tile);
      "random_distinct": return make_lane(KIND_DISTINCT, lane, tile);
      "random_mixed": return make_lane(KIND_MIXED, lane, tile);
      default: ;
    endcase
    for (int p = 0; p < PIXELS; p++) begin
      case (stream_name)
        "inverted_beats": pixels[256 * p +: 256] = {4{shade(p >> 1)}};
        "two_colors": begin
          color = shade(lane + (p >> 1) + (p & 1) + (p >> 2) + tile);
          pixels[256 * p +: 256] = {~color, color, ~color, color};
        end
        "quarter_distinct": begin
          color = shade(lane + (p >> 1) + (p & 1) + tile);
          pixels[256 * p +: 256] = p % 4 == 0 ? distinct_pixel(color) : {4{color}};
        end
        "distinct_inverse": pixels[256 * p +: 256] = distinct_pixel(shade(lane + (p >> 1) + (p & 1) + tile));
        default: ;
      endcase
    end
    return pixels;
  endfunction

  function automatic bit known_stream();
    case (stream_name)
      "virus", "inverted_beats", "random_uniform", "two_colors", "quarter_distinct",
      "distinct_inverse", "random_distinct", "random_mixed": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Build and encode every tile of the stream
  task automatic build_stream();
    bit [8191:0] pixels;
    bit [255:0] mask_word;
    bit [8191:0] words;
    bit [79:0] beat_colors;
    int rows;
    for (int t = 0; t < tile_count; t++) begin
      tile_rows[t] = 4;
      for (int k = 0; k < LANES; k++) begin
        pixels = stream_lane(k, t);
        encode_lane(pixels, mask_word, words, rows, beat_colors);
        tile_rows[t] += rows;
        for (int b = 0; b < BEATS; b++) tile_beats[t][k][b] = pixels[512 * b +: 512];
      end
      row_end[t] = tile_rows[t] + (t > 0 ? row_end[t - 1] : 0);
    end
  endtask

  // Sample at each clk edge
  function automatic void sample_edge();
    for (int k = 0; k < LANES; k++)
      if (tb_valid[k] && tb_ready[k] === 1'b1) begin
        lane_beat[k]++;
        if (lane_beat[k] == BEATS) begin
          lane_beat[k] = 0;
          lane_tile[k]++;
          if (lane_tile[k] == tile_count) last_beat_cycle = cycle;
        end
      end
    if (tb_flush_valid && tb_flush_ready === 1'b1) command_next++;
    if (axi_awvalid === 1'b1 && axi_ready) aw_count++;
    if (axi_wvalid === 1'b1 && axi_ready) begin
      w_count++;
      if (axi_wlast === 1'b1) b_owed++;
      if (w_tile < tile_count && w_count == row_end[w_tile]) begin
        if (w_tile == window_first) window_start_cycle = cycle;
        if (w_tile == window_last) window_end_cycle = cycle;
        w_tile++;
      end
    end
    if (axi_bvalid && axi_bready === 1'b1) begin
      b_count++;
      b_owed--;
    end
    if (tb_done_valid === 1'b1) begin
      if (done_count >= tile_count) begin
        fail("tb_done_valid with no tile left to finish");
      end else begin
        if (tb_done_rows !== 8'(tile_rows[done_count]))
          fail($sformatf("tile %0d: tb_done_rows %0d, expected %0d", done_count, tb_done_rows, tile_rows[done_count]));
        if (tb_done_error !== 1'b0) fail($sformatf("tile %0d: tb_done_error set with every response OKAY", done_count));
        done_count++;
      end
    end
  endfunction

  // Drive after each clk edge
  // A lane holds its beat until accepted, and the data stay put while valid is low.
  function automatic void drive_edge();
    for (int k = 0; k < LANES; k++) begin
      tb_valid[k] = lane_tile[k] < tile_count;
      if (tb_valid[k]) tb_data[512 * k +: 512] = tile_beats[lane_tile[k]][k][lane_beat[k]];
    end
    tb_flush_valid = command_next < tile_count;
    tb_flush_addr = 40'h10_0000_0000 + 40'(command_next) * 40'h4000;
    axi_bvalid = b_owed > 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      sample_edge();
      -> sampled;
    end
    #(0.3 * PERIOD_NS);
    if (rst_n) drive_edge();

    // Open and close the dump between edges, where nothing moves
    #(0.6 * PERIOD_NS);
    if (cycle == window_start_cycle) begin
      window_start_time = $realtime;
      $dumpvars(0, dut);
      note($sformatf("dump opened after the last W beat of tile %0d", window_first));
    end
    if (cycle == window_end_cycle) begin
      window_end_time = $realtime;
      $dumpoff;
      $dumpflush;
      note($sformatf("dump closed after the last W beat of tile %0d", window_last));
    end
  end

  // Clocks
  initial begin
    #(PERIOD_NS);
    forever begin
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(2.37);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  task automatic finish_run();
    $display("%0.3f ns stream=%s seed=%0d: %0d of %0d tiles done, %0d bursts, %0d responses, %0d errors",
             $realtime, stream_name, seed, done_count, tile_count, aw_count, b_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    int limit;
    int start;
    void'($value$plusargs("stream=%s", stream_name));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("seed=%d", seed));
    if (!known_stream()) begin
      fail($sformatf("unknown stream %s", stream_name));
      finish_run();
    end
    seed_random(seed);
    for (int k = 0; k < LANES; k++) begin
      lane_tile[k] = 0;
      lane_beat[k] = 0;
    end

    // Shorter streams for the largest blocks
    // Two tiles follow the window, so that the lanes still take beats when it closes.
    if (stream_name == "distinct_inverse" || stream_name == "random_distinct") begin
      tile_count = 12;
      window_first = 2;
      window_last = 8;
    end
    build_stream();
    note($sformatf("stream %s: %0d tiles, %0d rows in tile 0, %0d rows in all", stream_name, tile_count, tile_rows[0],
                   row_end[tile_count - 1]));
    $dumpfile(vcd_file);

    // Reset both domains, the ring first
    #(40.0);
    ring_rst_n = 1'b1;
    #(20.4);
    rst_n = 1'b1;
    note("reset done");

    // Stream every tile and wait for each done
    limit = tile_count * 300 + 1000;
    start = cycle;
    while (done_count < tile_count && cycle - start < limit) @(sampled);
    if (done_count < tile_count)
      fail($sformatf("time-out: %0d of %0d tiles done after %0d cycles (%0d commands taken, W at tile %0d)", done_count, tile_count,
                     limit, command_next, w_tile));
    else
      note($sformatf("stream %s: %0d tiles done", stream_name, tile_count));
    repeat (4) @(sampled);

    // Report the window
    if (b_count != aw_count) fail($sformatf("%0d write responses for %0d bursts", b_count, aw_count));
    if (w_count != row_end[tile_count - 1]) fail($sformatf("%0d W beats, expected %0d", w_count, row_end[tile_count - 1]));
    if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle || window_end_time <= window_start_time) begin
      fail("the steady-state window was never closed");
    end else begin
      $display("window: tiles %0d to %0d, %0d tiles, %0d cycles of %0.3f ns, from %0.3f ns to %0.3f ns",
               window_first, window_last, window_last - window_first, window_end_cycle - window_start_cycle,
               PERIOD_NS, window_start_time, window_end_time);
      if (int'((window_end_time - window_start_time) / PERIOD_NS) != window_end_cycle - window_start_cycle)
        fail("window times and cycles disagree");
      note($sformatf("the lanes took their last beat %0d cycles after the window closed", last_beat_cycle - window_end_cycle));
      if (last_beat_cycle <= window_end_cycle) fail("the lanes ran out of beats inside the window");
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #(20000.0 * PERIOD_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

endmodule
