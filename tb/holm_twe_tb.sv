// Holm-TWE top testbench
`timescale 1ns/1ps
module holm_twe_tb;
  import twe_bench_pkg::*;

  localparam int SLOTS = 64;
  localparam int SEQS = 1024;
  localparam int OUTSTANDING_LIMIT = 16;
  localparam int VECTOR_TILES = 6;
  localparam int INFO_WORDS = 48;
  localparam bit [31:0] ID_VALUE = 32'h5457_4501;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0003;
  localparam bit [31:0] CONTROL_BITS = 32'h0000_0F7F;
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_STATUS = 8'h02;
  localparam int REG_ERROR_ADDR_LO = 8'h03;
  localparam int REG_ERROR_ADDR_HI = 8'h04;
  localparam int REG_TILE_COUNT = 8'h05;
  localparam int REG_ROW_COUNT = 8'h06;
  localparam int REG_ERROR_COUNT = 8'h07;
  localparam int KIND_LANES_APART = 100;
  localparam int KIND_RANDOM = 101;
  localparam int LAYOUT_RANDOM = 0;
  localparam int LAYOUT_STREAM = 1;
  localparam int LAYOUT_ERRORS = 2;
  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_OK = 2;
  localparam int RING_ERROR = 3;
  localparam int WREADY_RANDOM = 0;
  localparam int WREADY_TOGGLE = 1;
  localparam int WREADY_BURSTS = 2;

  // Run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 1.0;
  real ring_half_ns = 5.0;
  real ring_phase_ns = 2.37;
  real watchdog_ns = 100000.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  realtime clk_rise_time = 0.0;
  realtime ring_rise_time = 0.0;
  int cycle = 0;
  int ring_cycle = 0;
  bit checks_on = 1'b0;
  bit ring_checks_on = 1'b0;
  int release_cycle = 0;
  int reset_edges = 0;
  event sampled;
  event ring_sampled;
  int errors = 0;

  // Tile buffer ports
  logic [7:0] tb_valid = '0;
  wire [7:0] tb_ready;
  logic [4095:0] tb_data = '0;
  logic tb_flush_valid = 1'b0;
  wire tb_flush_ready;
  logic [39:0] tb_flush_addr = '0;
  wire tb_done_valid;
  wire [7:0] tb_done_rows;
  wire tb_done_error;

  // AXI ports
  wire axi_awvalid;
  logic axi_awready = 1'b0;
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
  logic axi_wready = 1'b0;
  wire [511:0] axi_wdata;
  wire [63:0] axi_wstrb;
  wire axi_wlast;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  logic [3:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;

  // Ring and scan ports
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;

  holm_twe dut (
    .clk(clk),
    .rst_n(rst_n),
    .tb_valid(tb_valid),
    .tb_ready(tb_ready),
    .tb_data(tb_data),
    .tb_flush_valid(tb_flush_valid),
    .tb_flush_ready(tb_flush_ready),
    .tb_flush_addr(tb_flush_addr),
    .tb_done_valid(tb_done_valid),
    .tb_done_rows(tb_done_rows),
    .tb_done_error(tb_done_error),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Tile store
  bit [511:0] tile_beats [SLOTS][LANES][BEATS];
  bit [511:0] tile_rows [SLOTS][MAX_ROWS];
  int tile_row_count [SLOTS];
  bit [39:0] tile_address [SLOTS];
  int burst_count [SLOTS];
  bit [39:0] burst_address [SLOTS][MAX_BURSTS];
  int burst_length [SLOTS][MAX_BURSTS];
  int burst_row [SLOTS][MAX_BURSTS];
  bit [1:0] burst_response [SLOTS][MAX_BURSTS];
  int command_delay [SLOTS];
  int tile_lanes_sent [SLOTS];
  int tile_sent_cycle [SLOTS];
  int tile_responses [SLOTS];
  bit tile_failed [SLOTS];
  int tile_last_response [SLOTS];
  int tile_last_w_cycle [SLOTS];
  realtime tile_last_w_time [SLOTS];
  int tiles_created = 0;
  int epoch_first = 0;

  // Tile buffer model
  int lane_tile [LANES];
  int lane_beat [LANES];
  bit lane_accepted [LANES];
  bit lane_after_last [LANES];
  int lane_pause [LANES];
  bit [7:0] lane_hold = '0;
  int lane_first_accept [LANES];
  int lane_last_accept [LANES];
  int tiles_released = 0;
  int valid_percent = 100;
  int pause_percent = 0;
  int command_next = 0;
  int commands_released = 0;
  bit command_accepted = 1'b0;
  bit junk_low_bits = 1'b0;

  // AXI checker and L2 model
  int aw_tile = 0;
  int aw_burst = 0;
  int w_tile = 0;
  int w_burst = 0;
  int w_beat = 0;
  int aw_seq = 0;
  int w_seq = 0;
  int b_seq = 0;
  int seq_tile [SEQS];
  bit aw_waiting = 1'b0;
  bit [68:0] aw_saved;
  bit w_waiting = 1'b0;
  bit [576:0] w_saved;
  bit b_accepted = 1'b0;
  int b_due [$];
  bit [1:0] b_code [$];
  int last_due = 0;
  int awready_percent = 100;
  int wready_percent = 100;
  int wready_pattern = WREADY_RANDOM;
  int wready_left = 0;
  bit axi_phases = 1'b0;
  int b_delay_low = 1;
  int b_delay_high = 2;
  int b_long_percent = 0;
  int outstanding_max = 0;
  int aw_checked_with_control = 0;

  // Completion checker and register shadow
  int done_next = 0;
  bit [31:0] shadow_tiles = 0;
  bit [31:0] shadow_rows = 0;
  bit [31:0] shadow_failed = 0;
  bit shadow_error = 1'b0;
  bit [39:0] shadow_error_address = '0;
  bit [31:0] control_now = CONTROL_RESET;
  bit [31:0] control_other = CONTROL_RESET;
  bit control_other_ok = 1'b0;
  int control_other_until = 0;

  // Ring peer
  bit [15:0] ring_tx [$];
  int ring_tx_index = 0;
  int ring_header_cycle = 0;
  int ring_last_cycle = 0;
  int ring_wait = 0;
  bit [15:0] ring_expect [3];
  bit ring_expect_write = 1'b0;
  bit ring_busy = 1'b0;
  bit ring_done = 1'b0;
  bit ring_lost = 1'b0;
  bit [15:0] ring_rx [3];
  int ring_rx_count = 0;
  int ring_rx_header_cycle = 0;
  bit [15:0] ring_answer [3];
  int ring_packets = 0;

  // Vectors
  bit [511:0] vector_beats [0:VECTOR_TILES * LANES * BEATS - 1];
  bit [511:0] vector_rows [0:VECTOR_TILES * MAX_ROWS - 1];
  bit [63:0] vector_info [0:VECTOR_TILES * INFO_WORDS - 1];

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 50) $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  function automatic string number_text(real value);
    if (value == $floor(value)) return $sformatf("%0d", int'(value));
    return $sformatf("%0.2f", value);
  endfunction

  task automatic finish_run();
    $display("%0.3f ns test=%s seed=%0d: %0d tiles, %0d bursts, at most %0d outstanding, %0d ring packets, %0d errors",
             $realtime, test_name, seed, tiles_created, aw_seq, outstanding_max, ring_packets, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic bit mid_cycle();
    realtime phase;
    phase = $realtime - clk_rise_time;
    return phase > 0.1 * period_ns && phase < 0.9 * period_ns;
  endfunction

  // Tile creation
  function automatic bit [39:0] random_address();
    bit [63:0] value;
    bit [39:0] address;
    value = random64();
    address = {value[39:12], 12'h000};
    if (address > 40'hFF_FFFE_0000) address = address - 40'h10_0000;
    case (random_below(4))
      0: address[11:0] = 12'h000;
      1: address[11:6] = 6'(random_below(64));
      2: address[11:6] = 6'(64 - random_range(1, 8));
      default: address[11:6] = 6'(64 - random_range(9, 40));
    endcase
    return address;
  endfunction

  function automatic int lane_kind(int kind);
    int kinds [7];
    kinds = '{KIND_UNIFORM, KIND_DISTINCT, KIND_MIXED, KIND_SPARSE, KIND_DENSE, KIND_NEAR, KIND_PALETTE};
    if (kind != KIND_LANES_APART) return kind;
    return kinds[random_below(7)];
  endfunction

  function automatic void plan_bursts(int slot);
    int row;
    int beats;
    bit [39:0] address;
    address = {tile_address[slot][39:6], 6'b000000};
    row = 0;
    burst_count[slot] = 0;
    while (row < tile_row_count[slot]) begin
      beats = burst_beats(address, tile_row_count[slot] - row);
      burst_address[slot][burst_count[slot]] = address;
      burst_length[slot][burst_count[slot]] = beats;
      burst_row[slot][burst_count[slot]] = row;
      burst_response[slot][burst_count[slot]] = 2'b00;
      burst_count[slot]++;
      row += beats;
      address += 40'(64 * beats);
    end
  endfunction

  function automatic void clear_tile(int slot);
    command_delay[slot] = -1;
    tile_lanes_sent[slot] = 0;
    tile_sent_cycle[slot] = 0;
    tile_responses[slot] = 0;
    tile_failed[slot] = 1'b0;
    tile_last_response[slot] = 0;
    tile_last_w_cycle[slot] = 0;
    tile_last_w_time[slot] = 0.0;
  endfunction

  function automatic int create_tile(int kind, bit [39:0] address);
    int tile;
    int slot;
    int kinds [LANES];
    int sizes [LANES];
    bit [255:0] masks [LANES];
    bit [8191:0] words [LANES];
    bit [8191:0] pixels;
    bit [79:0] beat_colors;
    int row;
    tile = tiles_created;
    slot = tile % SLOTS;
    if (tile - done_next >= SLOTS) fail("bench: more tiles in flight than tile slots");
    for (int k = 0; k < LANES; k++) kinds[k] = lane_kind(kind);
    if (kind == KIND_LANES_APART)
      for (int k = 0; k < LANES; k += 2)
        if (kinds[k] == kinds[k + 1]) kinds[k + 1] = kinds[k] == KIND_DISTINCT ? KIND_UNIFORM : KIND_DISTINCT;

    // Build and encode the lanes
    for (int k = 0; k < LANES; k++) begin
      pixels = make_lane(kinds[k], k, tile);
      encode_lane(pixels, masks[k], words[k], sizes[k], beat_colors);
      for (int b = 0; b < BEATS; b++) tile_beats[slot][k][b] = pixels[512 * b +: 512];
    end

    // Assemble the block
    for (int j = 0; j < 4; j++) tile_rows[slot][j] = {masks[2 * j + 1], masks[2 * j]};
    row = 4;
    for (int k = 0; k < LANES; k++)
      for (int w = 0; w < sizes[k]; w++) begin
        tile_rows[slot][row] = words[k][512 * w +: 512];
        row++;
      end
    tile_row_count[slot] = row;
    tile_address[slot] = address;
    clear_tile(slot);
    plan_bursts(slot);
    tiles_created++;
    return tile;
  endfunction

  // Tile requests, all created by one process
  int request_kinds [$];
  bit [39:0] request_addresses [$];
  int requests_open = 0;
  event tiles_requested;

  task automatic add_tiles(input int kind, input int count, input int layout);
    bit [39:0] address;
    for (int i = 0; i < count; i++) begin
      case (layout)
        LAYOUT_STREAM: address = 40'h10_0000_0000 + 40'(i) * 40'h4000;
        LAYOUT_ERRORS: address = {4'hA, 4'(i), 32'h1234_5000 + 32'(i) * 32'h0001_1000};
        default: address = random_address();
      endcase
      request_kinds.push_back(kind == KIND_RANDOM ? random_kind() : kind);
      request_addresses.push_back(address);
    end
    requests_open = count;
    -> tiles_requested;
    wait (requests_open == 0);
  endtask

  always @(tiles_requested) begin
    while (request_kinds.size() > 0) void'(create_tile(request_kinds.pop_front(), request_addresses.pop_front()));
    requests_open = 0;
  end

  // Samples at each clk edge
  function automatic void check_reset_outputs();
    if (!checks_on) return;
    if (rst_n !== 1'b1) begin
      if ({tb_ready, tb_flush_ready, axi_bready, axi_awvalid, axi_wvalid} !== '0)
        fail($sformatf("ready or valid not low while rst_n is asserted: tb_ready=%b tb_flush_ready=%b axi_bready=%b axi_awvalid=%b axi_wvalid=%b",
                       tb_ready, tb_flush_ready, axi_bready, axi_awvalid, axi_wvalid));
      if (reset_edges > 1 && tb_done_valid !== 1'b0) fail("tb_done_valid while rst_n is asserted");
      return;
    end
    if ($isunknown({tb_ready, tb_flush_ready, tb_done_valid, axi_awvalid, axi_wvalid, axi_bready}))
      fail($sformatf("unknown control output: tb_ready=%b tb_flush_ready=%b tb_done_valid=%b axi_awvalid=%b axi_wvalid=%b axi_bready=%b",
                     tb_ready, tb_flush_ready, tb_done_valid, axi_awvalid, axi_wvalid, axi_bready));
    if (tb_done_valid === 1'b1 && $isunknown({tb_done_rows, tb_done_error})) fail("unknown tb_done_rows or tb_done_error");
    if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos}))
      fail("unknown AW payload");
    if (axi_wvalid === 1'b1 && $isunknown({axi_wlast, axi_wstrb})) fail("unknown WLAST or WSTRB");
    if (cycle >= release_cycle + 8 && axi_bready !== 1'b1) fail("axi_bready low out of reset");
  endfunction

  function automatic void sample_lanes();
    int slot;
    for (int k = 0; k < LANES; k++) begin
      lane_accepted[k] = 1'b0;
      if (lane_after_last[k] && rst_n === 1'b1 && tb_ready[k] === 1'b1)
        fail($sformatf("lane %0d: tb_ready high in the cycle after the edge that accepted beat 15", k));
      lane_after_last[k] = 1'b0;
      if (rst_n === 1'b1 && tb_valid[k] && tb_ready[k] === 1'b1) begin
        lane_accepted[k] = 1'b1;
        if (lane_beat[k] == 0) lane_first_accept[k] = cycle;
        if (lane_beat[k] == BEATS - 1) begin
          lane_last_accept[k] = cycle;
          slot = lane_tile[k] % SLOTS;
          lane_after_last[k] = 1'b1;
          lane_beat[k] = 0;
          lane_tile[k]++;
          tile_lanes_sent[slot]++;
          if (tile_lanes_sent[slot] == LANES) tile_sent_cycle[slot] = cycle;
        end else begin
          lane_beat[k]++;
        end
      end
    end
  endfunction

  function automatic void sample_command();
    command_accepted = 1'b0;
    if (rst_n === 1'b1 && tb_flush_valid && tb_flush_ready === 1'b1) begin
      command_accepted = 1'b1;
      command_next++;
    end
  endfunction

  function automatic bit control_matches(bit [31:0] value);
    return {axi_awqos, axi_awprot, axi_awcache} === {value[11:8], value[6:4], value[3:0]};
  endfunction

  function automatic void check_aw_start();
    if (axi_awid !== 4'd0 || axi_awsize !== 3'd6 || axi_awburst !== 2'd1 || axi_awlock !== 1'b0)
      fail($sformatf("AW fixed fields wrong: awid=%0d awsize=%0d awburst=%0d awlock=%0d", axi_awid, axi_awsize, axi_awburst, axi_awlock));
    if (control_matches(control_now)) begin
      aw_checked_with_control++;
    end else if (!(control_other_ok && cycle <= control_other_until && control_matches(control_other))) begin
      fail($sformatf("AW cache/prot/qos %h/%h/%h do not follow CONTROL %h", axi_awcache, axi_awprot, axi_awqos, control_now));
    end
  endfunction

  function automatic void sample_aw();
    bit [68:0] payload;
    int slot;
    payload = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos};
    if (rst_n !== 1'b1) begin
      aw_waiting = 1'b0;
      return;
    end
    if (aw_waiting) begin
      if (axi_awvalid !== 1'b1) fail("AWVALID fell before AWREADY");
      else if (payload !== aw_saved) fail("AW payload changed while AWVALID waited for AWREADY");
    end
    if (axi_awvalid !== 1'b1) begin
      aw_waiting = 1'b0;
      return;
    end
    if (!aw_waiting) check_aw_start();
    if (!axi_awready) begin
      aw_waiting = 1'b1;
      aw_saved = payload;
      return;
    end
    aw_waiting = 1'b0;

    // Match the AW with the next burst of the plan
    if (aw_tile >= tiles_created) begin
      fail("AW with no tile left to write");
      return;
    end
    if (aw_tile >= command_next) fail($sformatf("AW at %h for tile %0d before its flush command was accepted", axi_awaddr, aw_tile));
    slot = aw_tile % SLOTS;
    if (axi_awaddr !== burst_address[slot][aw_burst] || axi_awlen !== 8'(burst_length[slot][aw_burst] - 1))
      fail($sformatf("tile %0d burst %0d: AW addr %h len %0d, expected addr %h len %0d", aw_tile, aw_burst,
                     axi_awaddr, axi_awlen, burst_address[slot][aw_burst], burst_length[slot][aw_burst] - 1));
    seq_tile[aw_seq % SEQS] = aw_tile;
    aw_seq++;
    aw_burst++;
    if (aw_burst >= burst_count[aw_tile % SLOTS]) begin
      aw_burst = 0;
      aw_tile++;
    end
  endfunction

  function automatic int response_delay();
    if (b_long_percent > 0 && chance(b_long_percent)) return random_range(150, 400);
    return random_range(b_delay_low, b_delay_high);
  endfunction

  function automatic void sample_w();
    bit [576:0] payload;
    int slot;
    int row;
    int due;
    int index;
    payload = {axi_wdata, axi_wstrb, axi_wlast};
    if (rst_n !== 1'b1) begin
      w_waiting = 1'b0;
      return;
    end
    if (w_waiting) begin
      if (axi_wvalid !== 1'b1) fail("WVALID fell before WREADY");
      else if (payload !== w_saved) fail("W payload changed while WVALID waited for WREADY");
    end
    if (axi_wvalid !== 1'b1) begin
      w_waiting = 1'b0;
      return;
    end
    if (!axi_wready) begin
      w_waiting = 1'b1;
      w_saved = payload;
      return;
    end
    w_waiting = 1'b0;

    // Check the beat against the block
    if (w_beat == 0 && aw_seq <= w_seq) fail($sformatf("W beat of tile %0d burst %0d sent before its AW was accepted", w_tile, w_burst));
    if (w_tile >= tiles_created) begin
      fail("W beat with no tile left to write");
      return;
    end
    slot = w_tile % SLOTS;
    row = burst_row[slot][w_burst] + w_beat;
    if (axi_wdata !== tile_rows[slot][row]) begin
      index = first_difference(axi_wdata, tile_rows[slot][row]);
      fail($sformatf("tile %0d row %0d: W data bits %0d+:64 are %h, expected %h", w_tile, row, 64 * index,
                     axi_wdata[64 * index +: 64], tile_rows[slot][row][64 * index +: 64]));
    end
    if (axi_wstrb !== '1) fail("WSTRB not all ones");
    if (axi_wlast !== (w_beat == burst_length[slot][w_burst] - 1))
      fail($sformatf("tile %0d burst %0d beat %0d: WLAST=%b", w_tile, w_burst, w_beat, axi_wlast));
    w_beat++;
    if (w_beat < burst_length[slot][w_burst]) return;

    // Close the burst and plan its response
    due = cycle + response_delay();
    if (due < last_due) due = last_due;
    last_due = due;
    b_due.push_back(due);
    b_code.push_back(burst_response[slot][w_burst]);
    w_beat = 0;
    w_seq++;
    w_burst++;
    if (w_burst == burst_count[slot]) begin
      tile_last_w_cycle[slot] = cycle;
      tile_last_w_time[slot] = $realtime;
      w_burst = 0;
      w_tile++;
    end
  endfunction

  function automatic void sample_b();
    int slot;
    b_accepted = 1'b0;
    if (rst_n !== 1'b1 || !axi_bvalid || axi_bready !== 1'b1) return;
    b_accepted = 1'b1;
    if (b_seq >= w_seq) begin
      fail("bench: write response with no burst");
      return;
    end
    slot = seq_tile[b_seq % SEQS] % SLOTS;
    tile_responses[slot]++;
    if (axi_bresp[1]) tile_failed[slot] = 1'b1;
    tile_last_response[slot] = cycle;
    b_seq++;
  endfunction

  function automatic void sample_done();
    int slot;
    if (rst_n !== 1'b1 || tb_done_valid !== 1'b1) return;
    if (done_next >= tiles_created) begin
      fail("tb_done_valid with no tile left to finish");
      return;
    end
    slot = done_next % SLOTS;
    if (tile_responses[slot] != burst_count[slot])
      fail($sformatf("tile %0d: tb_done_valid after %0d of %0d write responses", done_next, tile_responses[slot], burst_count[slot]));
    else if (tile_last_response[slot] >= cycle)
      fail($sformatf("tile %0d: tb_done_valid at the edge of its last write response", done_next));
    if (tb_done_rows !== 8'(tile_row_count[slot]))
      fail($sformatf("tile %0d: tb_done_rows %0d, expected %0d", done_next, tb_done_rows, tile_row_count[slot]));
    if (tb_done_error !== tile_failed[slot])
      fail($sformatf("tile %0d: tb_done_error %b, expected %b", done_next, tb_done_error, tile_failed[slot]));
    shadow_tiles++;
    shadow_rows += 32'(tile_row_count[slot]);
    if (tile_failed[slot]) begin
      shadow_failed++;
      if (!shadow_error) shadow_address_set(tile_address[slot]);
    end
    done_next++;
  endfunction

  function automatic void shadow_address_set(bit [39:0] address);
    shadow_error = 1'b1;
    shadow_error_address = address;
  endfunction

  function automatic void sample_edge();
    int outstanding;
    if (rst_n !== 1'b1) reset_edges++;
    else reset_edges = 0;
    if (rst_n === 1'b1 && reset_edges == 0 && release_cycle < 0) release_cycle = cycle;
    check_reset_outputs();
    sample_lanes();
    sample_aw();
    sample_command();
    sample_w();
    sample_b();
    sample_done();
    outstanding = aw_seq - b_seq;
    if (outstanding > outstanding_max) outstanding_max = outstanding;
    if (outstanding > OUTSTANDING_LIMIT) fail($sformatf("%0d bursts outstanding, at most %0d allowed", outstanding, OUTSTANDING_LIMIT));
  endfunction

  // Drives after each clk edge
  function automatic void drive_lanes();
    int slot;
    for (int k = 0; k < LANES; k++) begin
      if (rst_n !== 1'b1) begin
        tb_valid[k] = 1'b0;
      end else if (!(tb_valid[k] && !lane_accepted[k])) begin
        tb_valid[k] = 1'b0;
        if (lane_pause[k] > 0) begin
          lane_pause[k]--;
        end else if (!lane_hold[k] && lane_tile[k] < tiles_released && lane_tile[k] < tiles_created && chance(valid_percent)) begin
          slot = lane_tile[k] % SLOTS;
          tb_valid[k] = 1'b1;
          tb_data[512 * k +: 512] = tile_beats[slot][k][lane_beat[k]];
          if (pause_percent > 0 && chance(pause_percent)) lane_pause[k] = random_range(10, 80);
        end
      end
      if (!tb_valid[k]) tb_data[512 * k +: 512] = {8{random64()}};
    end
  endfunction

  function automatic void drive_command();
    int slot;
    if (rst_n !== 1'b1) begin
      tb_flush_valid = 1'b0;
      return;
    end
    if (tb_flush_valid && !command_accepted) return;
    tb_flush_valid = 1'b0;
    tb_flush_addr = 40'(random64());
    if (command_next >= commands_released || command_next >= tiles_created) return;
    slot = command_next % SLOTS;
    if (command_delay[slot] >= 0 && (tile_lanes_sent[slot] < LANES || cycle < tile_sent_cycle[slot] + command_delay[slot])) return;
    tb_flush_valid = 1'b1;
    tb_flush_addr = tile_address[slot];
    if (junk_low_bits) tb_flush_addr[5:0] = 6'(random_below(64));
  endfunction

  function automatic void drive_axi();
    if (rst_n !== 1'b1) begin
      axi_awready = 1'b1;
      axi_wready = 1'b1;
      axi_bvalid = 1'b0;
      return;
    end
    if (axi_phases && cycle % 128 == 0) begin
      case (random_below(5))
        0: begin awready_percent = 100; wready_percent = 100; end
        1: begin awready_percent = 70; wready_percent = 80; end
        2: begin awready_percent = 30; wready_percent = 50; end
        3: begin awready_percent = 100; wready_percent = 20; end
        default: begin awready_percent = 0; wready_percent = 0; end
      endcase
    end
    axi_awready = chance(awready_percent);
    case (wready_pattern)
      WREADY_TOGGLE: axi_wready = !axi_wready;
      WREADY_BURSTS: begin
        if (wready_left == 0) begin
          axi_wready = !axi_wready;
          wready_left = random_range(1, 3);
        end
        wready_left--;
      end
      default: axi_wready = chance(wready_percent);
    endcase

    // Write responses in order
    if (axi_bvalid && b_accepted) axi_bvalid = 1'b0;
    if (!axi_bvalid && b_due.size() > 0 && b_due[0] <= cycle) begin
      axi_bvalid = 1'b1;
      axi_bresp = b_code.pop_front();
      axi_bid = 4'(random_below(16));
      void'(b_due.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    sample_edge();
    -> sampled;
    #(0.3 * period_ns);
    drive_lanes();
    drive_command();
    drive_axi();
  end

  // Reset of the clk domain
  function automatic void reset_models();
    epoch_first = tiles_created;
    for (int k = 0; k < LANES; k++) begin
      lane_tile[k] = epoch_first;
      lane_beat[k] = 0;
      lane_after_last[k] = 1'b0;
      lane_pause[k] = 0;
    end
    tiles_released = epoch_first;
    command_next = epoch_first;
    commands_released = epoch_first;
    aw_tile = epoch_first;
    aw_burst = 0;
    w_tile = epoch_first;
    w_burst = 0;
    w_beat = 0;
    aw_seq = 0;
    w_seq = 0;
    b_seq = 0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    b_due.delete();
    b_code.delete();
    last_due = 0;
    done_next = epoch_first;
    shadow_tiles = 0;
    shadow_rows = 0;
    shadow_failed = 0;
    shadow_error = 1'b0;
    shadow_error_address = '0;
    control_now = CONTROL_RESET;
    control_other_ok = 1'b0;
    release_cycle = -1;
  endfunction

  always @(negedge rst_n) begin
    reset_models();
    if (checks_on) begin
      #0.001;
      if ({tb_ready, tb_flush_ready, axi_bready, axi_awvalid, axi_wvalid} !== '0)
        fail($sformatf("ready or valid did not fall at once with rst_n: tb_ready=%b tb_flush_ready=%b axi_bready=%b axi_awvalid=%b axi_wvalid=%b",
                       tb_ready, tb_flush_ready, axi_bready, axi_awvalid, axi_wvalid));
    end
  end

  // Ready and valid change only after clk edges
  always @(tb_ready or axi_awvalid or axi_wvalid or axi_bready) begin
    if (checks_on && rst_n === 1'b1 && mid_cycle())
      fail($sformatf("tb_ready, axi_awvalid, axi_wvalid or axi_bready changed between clk edges (tb_valid=%b)", tb_valid));
  end

  // Ring peer
  function automatic void ring_packet();
    int gap;
    ring_packets++;
    if (ring_wait == 0) begin
      fail($sformatf("unexpected ring packet %h %h %h", ring_rx[0], ring_rx[1], ring_rx[2]));
      return;
    end
    if (ring_wait == 1) begin
      if (ring_rx[0][15:12] != 4'd0 || ring_rx[0][11:10] < 2'd2 || ring_rx[0][9:8] != 2'd0 || ring_rx[0][7:0] != ring_expect[0][7:0])
        fail($sformatf("answer header %h to request %h", ring_rx[0], ring_expect[0]));
      gap = ring_rx_header_cycle - ring_last_cycle;
      if (gap < 2 || gap > 12) fail($sformatf("answer left %0d ring_clk cycles after the request's last flit, allowed 2 to 12", gap));
      if (ring_expect_write && {ring_rx[1], ring_rx[2]} != {ring_expect[1], ring_expect[2]})
        fail($sformatf("write answer holds %h%h, written %h%h", ring_rx[1], ring_rx[2], ring_expect[1], ring_expect[2]));
    end else begin
      if ({ring_rx[0], ring_rx[1], ring_rx[2]} != {ring_expect[0], ring_expect[1], ring_expect[2]})
        fail($sformatf("passing packet left as %h %h %h, expected %h %h %h", ring_rx[0], ring_rx[1], ring_rx[2],
                       ring_expect[0], ring_expect[1], ring_expect[2]));
      if (ring_rx_header_cycle != ring_header_cycle + 2)
        fail($sformatf("passing packet left %0d ring_clk cycles after it came in, expected 2", ring_rx_header_cycle - ring_header_cycle));
    end
    ring_answer = ring_rx;
    ring_wait = 0;
    ring_busy = 1'b0;
    ring_done = 1'b1;
  endfunction

  function automatic void ring_sample();
    if (ring_rst_n !== 1'b1) begin
      if (ring_checks_on && ring_out_valid !== 1'b0) fail("ring_out_valid not low while ring_rst_n is asserted");
      ring_rx_count = 0;
      return;
    end
    if (ring_checks_on && $isunknown(ring_out_valid)) fail("unknown ring_out_valid");
    if (ring_out_valid === 1'b1) begin
      if (ring_rx_count == 0) ring_rx_header_cycle = ring_cycle;
      ring_rx[ring_rx_count] = ring_out_data;
      ring_rx_count++;
      if (ring_rx_count == 3) begin
        ring_packet();
        ring_rx_count = 0;
      end
    end else if (ring_rx_count != 0) begin
      fail("ring packet flits not on consecutive ring_clk cycles");
      ring_rx_count = 0;
    end

    // Give up on a missing answer
    if (ring_wait == 1 && ring_rx_count == 0 && ring_cycle > ring_last_cycle + 12) begin
      fail($sformatf("no answer to ring request %h within 12 ring_clk cycles", ring_expect[0]));
      ring_wait = 0;
      ring_busy = 1'b0;
      ring_lost = 1'b1;
    end
    if (ring_wait == 2 && ring_rx_count == 0 && ring_cycle > ring_header_cycle + 2) begin
      fail($sformatf("passing packet %h did not leave 2 ring_clk cycles after it came in", ring_expect[0]));
      ring_wait = 0;
      ring_busy = 1'b0;
      ring_lost = 1'b1;
    end
  endfunction

  function automatic void ring_drive();
    if (ring_tx.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx.pop_front();
      if (ring_tx_index == 0) ring_header_cycle = ring_cycle + 1;
      if (ring_tx_index == 2) ring_last_cycle = ring_cycle + 1;
      ring_tx_index = (ring_tx_index + 1) % 3;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'(random64());
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_sample();
    -> ring_sampled;
    #3.0;
    ring_drive();
  end

  always @(negedge ring_rst_n) begin
    ring_rx_count = 0;
    if (ring_wait != 0) begin
      ring_wait = 0;
      ring_busy = 1'b0;
      ring_lost = 1'b1;
    end
    if (ring_checks_on) begin
      #0.001;
      if (ring_out_valid !== 1'b0) fail("ring_out_valid did not fall at once with ring_rst_n");
    end
  end

  task automatic ring_access(input int kind, input int hop, input int address, input bit [31:0] data,
                             output int answer_kind, output bit [31:0] answer_data);
    bit [15:0] header;
    while (ring_tx.size() != 0) @(ring_sampled);
    assert (!ring_busy) else fail("ring peer: a packet sent while another is in flight");
    header = {4'(hop), 2'(kind), 2'b00, 8'(address)};
    ring_busy = 1'b1;
    ring_done = 1'b0;
    ring_lost = 1'b0;
    ring_header_cycle = 1 << 30;
    ring_last_cycle = 1 << 30;
    ring_expect[1] = data[31:16];
    ring_expect[2] = data[15:0];
    ring_expect_write = kind == RING_WRITE;
    if (kind < RING_OK && hop == 0) begin
      ring_wait = 1;
      ring_expect[0] = header;
    end else begin
      ring_wait = 2;
      ring_expect[0] = kind < RING_OK ? {4'(hop - 1), header[11:0]} : header;
    end
    ring_tx.push_back(header);
    ring_tx.push_back(data[31:16]);
    ring_tx.push_back(data[15:0]);
    while (!(ring_done || ring_lost)) @(ring_sampled);
    answer_kind = ring_lost ? -1 : int'(ring_answer[0][11:10]);
    answer_data = {ring_answer[1], ring_answer[2]};
  endtask

  task automatic read_register(input int address, output bit [31:0] value, output int kind);
    ring_access(RING_READ, 0, address, 32'(random64()), kind, value);
  endtask

  task automatic expect_register(input int address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    int kind;
    read_register(address, value, kind);
    if (kind != RING_OK) fail($sformatf("read of %s answered with kind %0d", name, kind));
    else if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
    else note($sformatf("%s = %h", name, value));
  endtask

  task automatic write_register(input int address, input bit [31:0] value, input int expected_kind, input string name);
    bit [31:0] answer;
    int kind;
    ring_access(RING_WRITE, 0, address, value, kind, answer);
    if (kind != expected_kind) fail($sformatf("write of %h to %s answered with kind %0d, expected %0d", value, name, kind, expected_kind));
  endtask

  task automatic write_control(input bit [31:0] value);
    bit [31:0] answer;
    int kind;
    control_other = value & CONTROL_BITS;
    control_other_ok = 1'b1;
    control_other_until = 1 << 30;
    ring_access(RING_WRITE, 0, REG_CONTROL, value, kind, answer);
    if (kind == RING_OK) begin
      control_other = control_now;
      control_now = value & CONTROL_BITS;
      control_other_until = cycle + 4;
      aw_checked_with_control = 0;
    end else begin
      fail($sformatf("write of %h to CONTROL answered with kind %0d", value, kind));
    end
  endtask

  task automatic expect_counters(input bit busy);
    expect_register(REG_STATUS, {30'd0, shadow_error, busy}, "STATUS");
    expect_register(REG_ERROR_ADDR_LO, shadow_error_address[31:0], "ERROR_ADDR_LO");
    expect_register(REG_ERROR_ADDR_HI, {24'd0, shadow_error_address[39:32]}, "ERROR_ADDR_HI");
    expect_register(REG_TILE_COUNT, shadow_tiles, "TILE_COUNT");
    expect_register(REG_ROW_COUNT, shadow_rows, "ROW_COUNT");
    expect_register(REG_ERROR_COUNT, shadow_failed, "ERROR_COUNT");
  endtask

  // Clocks
  task automatic run_clk();
    #(period_ns);
    forever begin
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  task automatic run_ring_clk();
    #(ring_phase_ns);
    forever begin
      ring_rise_time = $realtime;
      ring_clk = 1'b1;
      #(ring_half_ns);
      ring_clk = 1'b0;
      #(ring_half_ns);
    end
  endtask

  task automatic run_watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: test=%s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  endtask

  // Test helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(ring_sampled);
  endtask

  task automatic release_tiles(input int last);
    tiles_released = last;
    commands_released = last;
  endtask

  task automatic wait_done(input int last, input int limit, input string what);
    int start;
    start = cycle;
    while (done_next < last && cycle - start < limit) @(sampled);
    if (done_next < last) fail($sformatf("%s: %0d of %0d tiles finished after %0d cycles (AW at tile %0d, W at tile %0d, %0d bursts outstanding)",
                                         what, done_next - epoch_first, last - epoch_first, limit, aw_tile, w_tile, aw_seq - b_seq));
    else note($sformatf("%s: %0d tiles finished", what, last - epoch_first));
  endtask

  task automatic quiet_axi();
    axi_phases = 1'b0;
    awready_percent = 100;
    wready_percent = 100;
    wready_pattern = WREADY_RANDOM;
    b_delay_low = 1;
    b_delay_high = 2;
    b_long_percent = 0;
  endtask

  task automatic initial_reset();
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    release_cycle = -1;
    wait_cycles(3);
    checks_on = 1'b1;
    wait_ring_cycles(2);
    ring_checks_on = 1'b1;
    wait_ring_cycles(2);
    #(4.1);
    ring_rst_n = 1'b1;
    wait_cycles(10);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    wait_cycles(10);
    note("reset done");
  endtask

  function automatic real mean_interval(int first, int last);
    return real'(tile_last_w_cycle[last % SLOTS] - tile_last_w_cycle[first % SLOTS]) / real'(last - first);
  endfunction

  task automatic print_intervals(input int first, input int last);
    string line;
    line = "intervals between last W beats:";
    for (int t = first + 1; t <= last; t++)
      line = {line, $sformatf(" %0d", tile_last_w_cycle[t % SLOTS] - tile_last_w_cycle[(t - 1) % SLOTS])};
    note(line);
  endtask

  // Tests
  task automatic stream(input int kind, input int count, output int first);
    quiet_axi();
    valid_percent = 100;
    first = tiles_created;
    add_tiles(kind, count, LAYOUT_STREAM);
    release_tiles(tiles_created);
    wait_done(tiles_created, count * 300 + 1000, "stream");
  endtask

  task automatic test_stream(input int kind, input int count, input int skip, input string figure, input int goal);
    int first;
    real mean;
    stream(kind, count, first);
    print_intervals(first, first + count - 1);
    mean = mean_interval(first + skip, first + count - 2);
    $display("FIGURE %s %s", figure, number_text(mean));
    if (mean > real'(goal)) fail($sformatf("%s is %0.2f cycles a tile, at most %0d allowed", figure, mean, goal));
  endtask

  task automatic lane_read();
    int first;
    int span;
    int worst;
    int start;
    string line;
    quiet_axi();
    valid_percent = 100;
    worst = 0;
    line = "lane read cycles:";
    lane_hold = '1;
    first = tiles_created;
    add_tiles(KIND_UNIFORM, 1, LAYOUT_STREAM);
    release_tiles(tiles_created);

    // Let one lane at a time send its beats into an idle drain
    for (int k = 0; k < LANES; k++) begin
      wait_cycles(40);
      lane_hold = ~(8'd1 << k);
      start = cycle;
      while (lane_tile[k] == first && cycle - start < 200) @(sampled);
      lane_hold = '1;
      if (lane_tile[k] == first) begin
        fail($sformatf("lane %0d alone: tile not read after 200 cycles, at beat %0d", k, lane_beat[k]));
        span = cycle - start;
      end else begin
        span = lane_last_accept[k] - lane_first_accept[k] + 1;
      end
      line = {line, $sformatf(" %0d", span)};
      if (span > worst) worst = span;
      if (span > BEATS) fail($sformatf("lane %0d alone: tile with one color per pixel read in %0d cycles, at most 16 allowed", k, span));
    end
    lane_hold = '0;
    note(line);
    $display("FIGURE top_lane_read_cycles %0d", worst);
    wait_done(tiles_created, 2000, "lane read");
  endtask

  task automatic w_pressure();
    quiet_axi();
    valid_percent = 100;
    b_delay_low = 0;
    b_delay_high = 12;

    // Toggle axi_wready every cycle
    wready_pattern = WREADY_TOGGLE;
    add_tiles(KIND_RANDOM, 4, LAYOUT_RANDOM);
    release_tiles(tiles_created);
    wait_done(tiles_created, 4000, "axi_wready toggled every cycle");

    // Hold axi_wready high and low for 1 to 3 cycles
    wready_pattern = WREADY_BURSTS;
    wready_left = 0;
    add_tiles(KIND_RANDOM, 4, LAYOUT_RANDOM);
    release_tiles(tiles_created);
    wait_done(tiles_created, 4000, "axi_wready in runs of 1 to 3 cycles");
    quiet_axi();
  endtask

  task automatic test_uniform_stream();
    lane_read();
    w_pressure();
    test_stream(KIND_UNIFORM, 14, 3, "uniform_tile_cycles", 36);
  endtask

  task automatic test_power_virus();
    int first;
    real mean;
    // Stream two tiles past the window, so that the lanes never run dry inside it
    stream(KIND_VIRUS, 16, first);
    print_intervals(first, first + 15);
    mean = mean_interval(first + 3, first + 12);
    $display("FIGURE power_virus_tile_cycles %s", number_text(mean));
    $display("FIGURE power_virus_from_ns %0d", int'(tile_last_w_time[(first + 3) % SLOTS]));
    $display("FIGURE power_virus_to_ns %0d", int'(tile_last_w_time[(first + 12) % SLOTS]));
    if (mean > 36.0) fail($sformatf("power virus stream is %0.2f cycles a tile, at most 36 allowed", mean));
  endtask

  function automatic int random_kind();
    case (random_below(10))
      0: return KIND_UNIFORM;
      1: return KIND_DISTINCT;
      2, 3: return KIND_LANES_APART;
      4: return KIND_PALETTE;
      5: return KIND_SPARSE;
      default: return KIND_MIXED;
    endcase
  endfunction

  task automatic ring_background(input int count);
    bit [31:0] value;
    int kind;
    int hop;
    int address;
    for (int i = 0; i < count; i++) begin
      wait_ring_cycles(random_range(2, 30));
      if (chance(50)) begin
        read_register(REG_ID, value, kind);
        if (kind != RING_OK || value !== ID_VALUE) fail($sformatf("ID read during traffic gave kind %0d value %h", kind, value));
      end else begin
        kind = random_below(2);
        hop = random_range(1, 15);
        address = random_below(256);
        ring_access(kind, hop, address, 32'(random64()), kind, value);
      end
    end
  endtask

  task automatic test_random();
    int count;
    count = 40;
    axi_phases = 1'b1;
    b_delay_low = 0;
    b_delay_high = 12;
    b_long_percent = 6;
    pause_percent = 2;
    valid_percent = random_range(60, 100);
    junk_low_bits = seed % 2 == 0;
    add_tiles(KIND_RANDOM, count, LAYOUT_RANDOM);
    for (int tile = 0; tile < count; tile++) begin
      case (random_below(5))
        0, 1: command_delay[tile % SLOTS] = -1;
        2, 3: command_delay[tile % SLOTS] = random_range(0, 40);
        default: command_delay[tile % SLOTS] = random_range(100, 300);
      endcase
    end

    // Queue commands before any beat
    if (seed % 2 == 0) begin
      for (int i = 0; i < 4; i++) command_delay[i % SLOTS] = -1;
      commands_released = 4;
      wait_cycles(40);
      if (command_next < 4) fail($sformatf("only %0d of 4 flush commands accepted before any beat", command_next));
      else note("4 flush commands queued before any beat");
    end

    fork
      begin
        for (int i = 0; i < count; i += 6) begin
          release_tiles(i + 6 > count ? count : i + 6);
          wait_cycles(random_range(50, 400));
          valid_percent = random_range(40, 100);
        end
        wait_done(count, 60000, "random");
      end
      ring_background(12);
    join
    wait_ring_cycles(4);
    expect_counters(1'b0);
  endtask

  task automatic test_errors();
    axi_phases = 1'b1;
    b_delay_low = 0;
    b_delay_high = 30;
    add_tiles(KIND_MIXED, 8, LAYOUT_ERRORS);
    burst_response[1][1] = 2'b10;
    burst_response[3][burst_count[3] - 1] = 2'b11;
    burst_response[5][0] = 2'b10;
    for (int b = 0; b < burst_count[6]; b++) burst_response[6][b] = 2'b11;

    // Errors set the sticky bit and the first address
    release_tiles(4);
    wait_done(4, 8000, "errors, first group");
    wait_ring_cycles(4);
    expect_counters(1'b0);
    write_register(REG_STATUS, 32'h0000_0000, RING_OK, "STATUS");
    write_register(REG_STATUS, 32'h0000_0001, RING_OK, "STATUS");
    expect_register(REG_STATUS, 32'h0000_0002, "STATUS after writing 0 and 1");

    // Write 1 to clear
    write_register(REG_STATUS, 32'h0000_0002, RING_OK, "STATUS");
    shadow_error = 1'b0;
    shadow_error_address = '0;
    expect_counters(1'b0);

    // A new first failing tile after the clear
    release_tiles(8);
    wait_done(8, 8000, "errors, second group");
    wait_ring_cycles(4);
    expect_counters(1'b0);
  endtask

  task automatic test_ring();
    bit [31:0] value;
    int kind;
    int start;

    // Register map after reset
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL");
    expect_counters(1'b0);

    // Writes to read-only registers
    write_register(REG_ID, 32'h1234_5678, RING_OK, "ID");
    write_register(REG_TILE_COUNT, 32'h0000_0055, RING_OK, "TILE_COUNT");
    write_register(REG_ROW_COUNT, 32'h0000_0066, RING_OK, "ROW_COUNT");
    write_register(REG_ERROR_ADDR_LO, 32'h0000_0077, RING_OK, "ERROR_ADDR_LO");
    write_register(REG_ERROR_COUNT, 32'h0000_0088, RING_OK, "ERROR_COUNT");
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_counters(1'b0);

    // CONTROL keeps its defined bits
    write_control(32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h0000_0F7F, "CONTROL after writing all ones");
    write_control(32'h0000_0A5C);
    expect_register(REG_CONTROL, 32'h0000_0A5C, "CONTROL");

    // Addresses outside the map
    ring_access(RING_READ, 0, 8'h08, 32'h0, kind, value);
    if (kind != RING_ERROR) fail($sformatf("read of address 08 answered with kind %0d", kind));
    ring_access(RING_READ, 0, 8'hFF, 32'h0, kind, value);
    if (kind != RING_ERROR) fail($sformatf("read of address FF answered with kind %0d", kind));
    ring_access(RING_WRITE, 0, 8'h40, 32'hCAFE_F00D, kind, value);
    if (kind != RING_ERROR) fail($sformatf("write to address 40 answered with kind %0d", kind));

    // Packets for other nodes pass
    ring_access(RING_READ, 1, REG_ID, 32'h1111_2222, kind, value);
    ring_access(RING_WRITE, 15, REG_CONTROL, 32'h0000_0123, kind, value);
    ring_access(RING_WRITE, 1, REG_CONTROL, 32'h0000_0456, kind, value);
    ring_access(RING_OK, 0, REG_CONTROL, 32'h0000_0789, kind, value);
    ring_access(RING_ERROR, 9, 8'hFF, 32'hDEAD_BEEF, kind, value);
    ring_access(RING_OK, 4, REG_STATUS, 32'h0000_0001, kind, value);
    expect_register(REG_CONTROL, 32'h0000_0A5C, "CONTROL after passing writes");
    note("forwarding checked");

    // Busy while a command waits for its tile
    add_tiles(KIND_LANES_APART, 6, LAYOUT_RANDOM);
    commands_released = 3;
    start = cycle;
    while (command_next < 1 && cycle - start < 200) @(sampled);
    if (command_next < 1) fail("flush command not accepted without beats");
    expect_register(REG_STATUS, 32'h0000_0001, "STATUS with a command waiting");

    // AWs follow CONTROL
    tiles_released = 3;
    wait_done(3, 8000, "ring, first group");
    if (aw_checked_with_control == 0) fail("no AW seen with CONTROL A5C");
    write_control(32'h0000_0B63);
    release_tiles(6);
    wait_done(6, 8000, "ring, second group");
    if (aw_checked_with_control == 0) fail("no AW seen with CONTROL B63");
    wait_ring_cycles(4);
    expect_counters(1'b0);
  endtask

  task automatic test_vectors();
    bit [8191:0] pixels;
    bit [255:0] mask;
    bit [8191:0] words;
    bit [79:0] beat_colors;
    int sizes [LANES];
    int rows;
    int tile;
    int slot;
    int base;
    bit agree;
    $readmemh("tests/cases/tiles.hex", vector_beats);
    $readmemh("tests/cases/blocks.hex", vector_rows);
    $readmemh("tests/cases/info.hex", vector_info);
    axi_phases = 1'b0;
    awready_percent = 70;
    wready_percent = 80;
    b_delay_low = 0;
    b_delay_high = 20;
    for (int v = 0; v < VECTOR_TILES; v++) begin
      base = v * INFO_WORDS;
      if (vector_info[base + 1] < 36 || vector_info[base + 1] > 132) begin
        fail($sformatf("vector %0d: no block size in tests/cases/info.hex", v));
        vector_info[base + 1] = 36;
      end

      // Compare the bench model with the vectors
      agree = 1'b1;
      rows = 4;
      for (int k = 0; k < LANES; k++) begin
        for (int b = 0; b < BEATS; b++) pixels[512 * b +: 512] = vector_beats[(v * LANES + k) * BEATS + b];
        encode_lane(pixels, mask, words, sizes[k], beat_colors);
        if (64'(sizes[k]) != vector_info[base + 2 + k]) agree = 1'b0;
        if (vector_rows[v * MAX_ROWS + k / 2][256 * (k % 2) +: 256] != mask) agree = 1'b0;
        for (int w = 0; w < sizes[k]; w++)
          if (vector_rows[v * MAX_ROWS + rows + w] != words[512 * w +: 512]) agree = 1'b0;
        rows += sizes[k];
      end
      if (64'(rows) != vector_info[base + 1]) agree = 1'b0;

      // Load the tile with the model's expectation
      tile = tiles_created;
      slot = tile % SLOTS;
      for (int k = 0; k < LANES; k++)
        for (int b = 0; b < BEATS; b++) tile_beats[slot][k][b] = vector_beats[(v * LANES + k) * BEATS + b];
      for (int r = 0; r < MAX_ROWS; r++) tile_rows[slot][r] = vector_rows[v * MAX_ROWS + r];
      tile_row_count[slot] = int'(vector_info[base + 1]);
      tile_address[slot] = vector_info[base][39:0];
      clear_tile(slot);
      plan_bursts(slot);
      if (64'(burst_count[slot]) != vector_info[base + 10]) agree = 1'b0;
      for (int b = 0; b < burst_count[slot] && b < 18; b++)
        if (64'(burst_address[slot][b]) != vector_info[base + 11 + 2 * b] || 64'(burst_length[slot][b]) != vector_info[base + 12 + 2 * b])
          agree = 1'b0;
      tiles_created++;
      if (!agree) fail($sformatf("vector %0d: bench model disagrees with the reference model", v));
      else note($sformatf("vector %0d: %0d rows, %0d bursts, bench model agrees with the reference model", v, rows, burst_count[slot]));
    end
    release_tiles(tiles_created);
    wait_done(tiles_created, 20000, "vectors");
  endtask

  task automatic reset_point(input int limit, input bit need_beat, input bit need_w, input bit need_command, output bit found);
    int start;
    start = cycle;
    found = 1'b0;
    while (!found && cycle - start < limit) begin
      @(sampled);
      #(0.45 * period_ns);
      found = (!need_beat || (tb_valid & tb_ready) != 0) && (!need_w || (axi_wvalid === 1'b1 && axi_wready && w_beat > 0)) &&
              (!need_command || tb_flush_ready === 1'b1);
    end
  endtask

  task automatic test_reset_clk();
    bit [31:0] value;
    int kind;
    bit found;

    // Round 1: rst_n during beats, a W burst and a ring access
    axi_phases = 1'b0;
    awready_percent = 90;
    wready_percent = 70;
    b_delay_low = 10;
    b_delay_high = 60;
    valid_percent = 80;
    add_tiles(KIND_LANES_APART, 8, LAYOUT_RANDOM);
    for (int tile = 3; tile < 8; tile++) command_delay[tile % SLOTS] = random_range(100, 200);
    release_tiles(8);
    reset_point(6000, 1'b1, 1'b1, 1'b0, found);
    if (!found) fail("reset_clk: no cycle with a beat and a W beat in transfer");
    fork
      read_register(REG_TILE_COUNT, value, kind);
      begin
        wait_ring_cycles(1);
        reset_point(100, 1'b1, 1'b1, 1'b1, found);
        if (!found) reset_point(200, 1'b1, 1'b0, 1'b0, found);
        note($sformatf("rst_n asserted with tb_valid&tb_ready=%b tb_flush_ready=%b axi_wvalid=%b, W at tile %0d burst %0d beat %0d, %0d bursts outstanding",
                       tb_valid & tb_ready, tb_flush_ready, axi_wvalid, w_tile, w_burst, w_beat, aw_seq - b_seq));
        rst_n = 1'b0;
      end
    join
    if (kind != RING_OK && kind != RING_ERROR) fail("ring access across rst_n got no answer");
    read_register(REG_STATUS, value, kind);
    if (kind != RING_ERROR) fail($sformatf("ring read while rst_n is asserted answered with kind %0d, expected 3", kind));
    else note("ring answers error while rst_n is asserted");
    wait_cycles(100);

    // Release with a beat and a command waiting
    add_tiles(KIND_RANDOM, 6, LAYOUT_RANDOM);
    release_tiles(tiles_created);
    @(sampled);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    fork
      begin
        wait_ring_cycles(1);
        read_register(REG_ID, value, kind);
        if (kind != RING_OK) fail($sformatf("ID read with its header at the second ring_clk edge after rst_n rose answered with kind %0d, expected OK", kind));
      end
      wait_done(tiles_created, 10000, "reset_clk, tiles after the first reset");
    join
    wait_ring_cycles(10);
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL after rst_n");
    expect_counters(1'b0);

    // Round 2: rst_n with AW waiting and commands queued
    awready_percent = 0;
    wready_percent = 0;
    add_tiles(KIND_MIXED, 6, LAYOUT_RANDOM);
    release_tiles(tiles_created);
    wait_cycles(300);
    if (axi_awvalid !== 1'b1) fail("reset_clk: no AW waiting before the second reset");
    @(sampled);
    #(0.2 * period_ns);
    note("rst_n asserted with an AW waiting");
    rst_n = 1'b0;
    awready_percent = 100;
    wready_percent = 100;
    b_delay_low = 1;
    b_delay_high = 4;
    wait_cycles(30);
    add_tiles(KIND_RANDOM, 4, LAYOUT_RANDOM);
    release_tiles(tiles_created);
    @(sampled);
    #(0.7 * period_ns);
    rst_n = 1'b1;
    wait_done(tiles_created, 8000, "reset_clk, tiles after the second reset");
    wait_ring_cycles(10);
    expect_counters(1'b0);
  endtask

  task automatic ring_reset_pulse(input int cycles);
    #(4.3);
    ring_rst_n = 1'b0;
    wait_ring_cycles(cycles);
    #(6.1);
    ring_rst_n = 1'b1;
    note($sformatf("ring_rst_n pulse of %0d ring_clk cycles", cycles));
    wait_ring_cycles(1);
  endtask

  // Cut a write by a ring reset at an offset from the edge at which the node takes it, a negative one before it
  task automatic cut_write(input real offset, input bit [31:0] old_value, input bit [31:0] new_value, output bit done);
    bit [31:0] value;
    bit [31:0] again;
    int kind;
    int write_kind;
    write_control(old_value);
    control_other = new_value;
    control_other_ok = 1'b1;
    control_other_until = 1 << 30;
    fork
      ring_access(RING_WRITE, 0, REG_CONTROL, new_value, write_kind, value);
      begin
        wait (ring_busy);
        while (ring_last_cycle > ring_cycle) @(ring_sampled);
        if (offset >= 0.0) @(ring_sampled);
        #(offset < 0.0 ? 2.0 * ring_half_ns + offset : offset);
        ring_rst_n = 1'b0;
        wait_ring_cycles(2);
        #(3.3);
        ring_rst_n = 1'b1;
        wait_ring_cycles(1);
      end
    join

    // The write is done completely or not at all, and read back the same twice
    read_register(REG_CONTROL, value, kind);
    done = value === new_value;
    if (kind != RING_OK) fail($sformatf("read in the first ring_clk cycle after ring_rst_n answered with kind %0d", kind));
    else if (value !== old_value && value !== new_value)
      fail($sformatf("CONTROL reads %h after a write of %h over %h cut %0.1f ns after the request", value, new_value, old_value, offset));
    else if (write_kind == RING_OK && value !== new_value)
      fail($sformatf("write of %h answered OK before the ring reset, CONTROL reads %h", new_value, value));
    if (kind == RING_OK) begin
      read_register(REG_CONTROL, again, kind);
      if (kind != RING_OK || again !== value) fail($sformatf("second CONTROL read gave kind %0d value %h after %h", kind, again, value));
      control_now = value;
      control_other = value === old_value ? new_value : old_value;
      control_other_until = cycle + 4;
    end
  endtask

  task automatic cut_writes();
    real offsets [16];
    bit done;
    string line;
    offsets = '{-2.5, 0.2, 0.7, 1.2, 1.7, 2.2, 2.7, 3.2, 3.7, 4.2, 4.7, 6.1, 12.4, 21.0, 33.0, 90.0};
    line = "writes cut -2.5 to 90.0 ns after the edge at which the node took them:";
    for (int i = 0; i < 16; i++) begin
      cut_write(offsets[i], i % 2 == 0 ? 32'h0000_0A5C : 32'h0000_0B63, i % 2 == 0 ? 32'h0000_0B63 : 32'h0000_0A5C, done);
      line = {line, done ? " done" : " not"};
    end
    note(line);
  endtask

  task automatic test_reset_ring();
    bit [31:0] value;
    int kind;
    bit [31:0] tiles_before;
    axi_phases = 1'b1;
    b_delay_low = 0;
    b_delay_high = 20;
    valid_percent = 70;
    add_tiles(KIND_RANDOM, 14, LAYOUT_RANDOM);
    release_tiles(tiles_created);
    write_control(32'h0000_0A5C);

    // Cut a write while its answer is due
    control_other = 32'h0000_0B63;
    control_other_ok = 1'b1;
    control_other_until = 1 << 30;
    fork
      ring_access(RING_WRITE, 0, REG_CONTROL, 32'h0000_0B63, kind, value);
      begin
        wait (ring_busy);
        while (ring_last_cycle > ring_cycle) @(ring_sampled);
        @(ring_sampled);
        ring_reset_pulse(4);
      end
    join
    if (kind != -1) note($sformatf("cut write answered with kind %0d before the reset", kind));
    read_register(REG_CONTROL, value, kind);
    if (kind != RING_OK) fail($sformatf("read in the first ring_clk cycle after ring_rst_n answered with kind %0d", kind));
    else if (value !== 32'h0000_0A5C && value !== 32'h0000_0B63) fail($sformatf("CONTROL reads %h after a cut write of B63 over A5C", value));
    else note($sformatf("CONTROL after the cut write: %h", value));
    if (kind == RING_OK) begin
      control_now = value;
      control_other = value == 32'h0000_0A5C ? 32'h0000_0B63 : 32'h0000_0A5C;
      control_other_until = cycle + 4;
    end

    // Cut a write at each step of the handshake with the clk domain
    cut_writes();

    // Cut a request between its flits
    fork
      ring_access(RING_READ, 0, REG_ID, 32'h0, kind, value);
      begin
        wait (ring_busy);
        while (ring_header_cycle > ring_cycle) @(ring_sampled);
        ring_reset_pulse(5);
      end
    join
    tiles_before = shadow_tiles;
    read_register(REG_TILE_COUNT, value, kind);
    if (kind != RING_OK) fail($sformatf("read in the first ring_clk cycle after ring_rst_n answered with kind %0d", kind));
    else if (value > shadow_tiles || value < tiles_before) fail($sformatf("TILE_COUNT reads %0d, %0d to %0d tiles done during the read", value, tiles_before, shadow_tiles));

    // Cut a passing packet
    fork
      ring_access(RING_WRITE, 3, REG_CONTROL, 32'h0000_0FFF, kind, value);
      begin
        wait (ring_busy);
        while (ring_header_cycle > ring_cycle) @(ring_sampled);
        ring_reset_pulse(4);
      end
    join
    read_register(REG_ID, value, kind);
    if (kind != RING_OK || value !== ID_VALUE) fail($sformatf("ID read after a cut passing packet: kind %0d value %h", kind, value));

    // Cut an answer on its way out
    fork
      ring_access(RING_READ, 0, REG_ID, 32'h0, kind, value);
      begin
        wait (ring_busy);
        while (ring_rx_count != 1) @(ring_sampled);
        ring_reset_pulse(3);
      end
    join
    write_control(32'h0000_0A5C);
    expect_register(REG_CONTROL, 32'h0000_0A5C, "CONTROL");

    // Tiles went on
    wait_done(tiles_created, 30000, "reset_ring");
    wait_ring_cycles(4);
    expect_counters(1'b0);
  endtask

  // Send a write with its header at ring_clk edge E(header_edge), E(1) being the first edge after rst_n rises
  task automatic reset_window_case(input int header_edge, input real phase, input real width, output int kind);
    bit [31:0] value;
    int read_kind;
    realtime start;
    realtime fall_time;
    realtime header_time;
    real ring_period;
    int start_cycle;
    bit after_fall;
    write_control(32'h0000_0A5C);
    wait_ring_cycles(2);
    ring_period = 2.0 * ring_half_ns;
    @(ring_sampled);
    start = ring_rise_time;
    start_cycle = ring_cycle;
    fall_time = start + 4.0 * ring_period + phase - width;
    header_time = start + real'(4 + header_edge) * ring_period;

    // Release rst_n a phase after edge E(0) and send the write so that its header meets E(header_edge)
    fork
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
      begin
        wait_ring_cycles(3 + header_edge);
        ring_access(RING_WRITE, 0, REG_CONTROL, 32'h0000_0B63, kind, value);
      end
    join
    if (ring_header_cycle != start_cycle + 4 + header_edge) fail("bench: reset window header at the wrong ring_clk edge");

    // Error up to E(1) once the reset is on, OK from E(2)
    after_fall = header_time > fall_time;
    if (kind < 0) fail($sformatf("no answer to a write with its header at edge %0d after a %0.1f ns rst_n pulse", header_edge, width));
    else if (header_edge >= 2 && kind != RING_OK)
      fail($sformatf("write with its header at edge %0d after rst_n rose answered with kind %0d, expected OK", header_edge, kind));
    else if (header_edge < 2 && after_fall && kind != RING_ERROR)
      fail($sformatf("write with its header at edge %0d after rst_n rose, during the %0.1f ns reset, answered with kind %0d, expected error",
                     header_edge, width, kind));

    // A write answered with error leaves CONTROL at its reset value
    wait_ring_cycles(4);
    read_register(REG_CONTROL, value, read_kind);
    if (read_kind != RING_OK) fail($sformatf("CONTROL read after the reset window answered with kind %0d", read_kind));
    else if (kind == RING_ERROR && value !== CONTROL_RESET)
      fail($sformatf("write of B63 answered with error left CONTROL at %h, expected %h", value, CONTROL_RESET));
    else if (kind == RING_OK && header_edge >= 2 && value !== 32'h0000_0B63)
      fail($sformatf("write of B63 answered OK after the reset left CONTROL at %h", value));
    else if (value !== CONTROL_RESET && value !== 32'h0000_0B63)
      fail($sformatf("CONTROL reads %h after a reset and a write of B63", value));
    control_now = value;
  endtask

  task automatic reset_window();
    real phases [5];
    real widths [2];
    int kind;
    string line;
    phases = '{0.4, 2.9, 5.3, 7.8, 9.6};
    widths = '{1.7, 23.0};
    for (int w = 0; w < 2; w++)
      for (int p = 0; p < 5; p++) begin
        line = $sformatf("rst_n pulse of %0.1f ns released %0.1f ns after a ring_clk edge, answers for headers at edges -3 to 4:", widths[w], phases[p]);
        for (int h = -3; h <= 4; h++) begin
          reset_window_case(h, phases[p], widths[w], kind);
          line = {line, kind == RING_OK ? " OK" : kind == RING_ERROR ? " error" : " none"};
        end
        note(line);
      end
  endtask

  task automatic test_short_reset();
    bit [31:0] value;
    int kind;
    real offset;
    real width;
    int answers [4];
    answers = '{0, 0, 0, 0};
    for (int i = 0; i < 10; i++) begin
      write_control(32'h0000_0A5C);
      offset = 2.1 + 6.7 * i;
      width = 1.3 + 0.83 * i;
      fork
        read_register(REG_CONTROL, value, kind);
        begin
          wait (ring_busy);
          while (ring_header_cycle > ring_cycle) @(ring_sampled);
          #(offset);
          @(sampled);
          #(0.45 * period_ns);
          rst_n = 1'b0;
          #(width);
          rst_n = 1'b1;
        end
      join
      if (kind == RING_OK && value !== 32'h0000_0A5C && value !== CONTROL_RESET) fail($sformatf("CONTROL read across a short reset gave %h", value));
      if (kind < 0) fail($sformatf("no answer to a ring read across a %0.2f ns rst_n pulse", width));
      else answers[kind]++;
      note($sformatf("rst_n pulse of %0.2f ns, %0.1f ns after the request: answer kind %0d", width, offset, kind));
      wait_ring_cycles(10);
    end

    // Request in the first ring_clk cycle after a short reset
    @(sampled);
    #(0.45 * period_ns);
    rst_n = 1'b0;
    #(2.3);
    rst_n = 1'b1;
    wait_ring_cycles(1);
    read_register(REG_CONTROL, value, kind);
    if (kind != RING_OK) fail($sformatf("read with its header at the second ring_clk edge after a short reset answered with kind %0d, expected OK", kind));
    wait_ring_cycles(10);
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL after short resets");
    note($sformatf("short resets: %0d answers OK, %0d answers error", answers[2], answers[3]));

    // Answers around the release, for short and long resets
    reset_window();

    // Tiles after the short resets
    quiet_axi();
    add_tiles(KIND_RANDOM, 4, LAYOUT_RANDOM);
    release_tiles(tiles_created);
    wait_done(tiles_created, 6000, "short_reset, tiles after");
    wait_ring_cycles(4);
    expect_counters(1'b0);
  endtask

  task automatic finish_checks();
    wait_cycles(20);
    if (done_next != tiles_released) fail($sformatf("%0d tiles released, %0d finished", tiles_released - epoch_first, done_next - epoch_first));
    if (aw_tile != done_next || w_tile != done_next || b_seq != aw_seq)
      fail($sformatf("AXI traffic left over: AW at tile %0d, W at tile %0d, %0d responses of %0d bursts", aw_tile, w_tile, b_seq, aw_seq));
    if (axi_awvalid === 1'b1 || axi_wvalid === 1'b1) fail("AXI valid left high after the last tile");
    if (ring_busy || ring_tx.size() != 0) fail("ring access left in flight");
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 1.0;
    seed_random(seed);
    ring_half_ns = 5.0 + 0.001 * (1 + seed % 3);
    ring_phase_ns = 2.37 + 0.731 * (seed % 11);
    case (test_name)
      "random", "reset_ring": watchdog_ns = 200000.0;
      default: watchdog_ns = 100000.0;
    endcase
    for (int k = 0; k < LANES; k++) begin
      lane_tile[k] = 0;
      lane_beat[k] = 0;
      lane_after_last[k] = 1'b0;
      lane_pause[k] = 0;
    end
    $display("test=%s seed=%0d clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test_name, seed, period_ns, 2.0 * ring_half_ns, ring_phase_ns);
    fork
      run_clk();
      run_ring_clk();
      run_watchdog();
    join_none
    initial_reset();
    case (test_name)
      "uniform_stream": test_uniform_stream();
      "distinct_stream": test_stream(KIND_DISTINCT, 10, 2, "distinct_tile_cycles", 132);
      "power_virus": test_power_virus();
      "random": test_random();
      "errors": test_errors();
      "ring": test_ring();
      "reset_clk": test_reset_clk();
      "reset_ring": test_reset_ring();
      "short_reset": test_short_reset();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_checks();
    finish_run();
  end

endmodule
