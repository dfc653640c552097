// Holm-TWE lane testbench
`timescale 1ns/1ps
module twe_lane_tb;
  import twe_bench_pkg::*;

  localparam int TILES = 64;
  localparam int LATENCY_LIMIT = 7;
  localparam int STORE_LIMIT = 5;

  // Run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 1.0;
  real watchdog_ns = 60000.0;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  realtime clk_rise_time = 0.0;
  int cycle = 0;
  bit checks_on = 1'b0;
  event sampled;
  int errors = 0;

  // Design ports
  logic tb_valid = 1'b0;
  wire tb_ready;
  logic [511:0] tb_data = '0;
  wire out_push;
  wire out_push_mask;
  wire [4:0] out_push_rows;
  logic out_grant = 1'b0;
  logic out_grant_mask = 1'b0;
  wire out_valid;
  wire [511:0] out_data;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

  twe_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .tb_valid(tb_valid),
    .tb_ready(tb_ready),
    .tb_data(tb_data),
    .out_push(out_push),
    .out_push_mask(out_push_mask),
    .out_push_rows(out_push_rows),
    .out_grant(out_grant),
    .out_grant_mask(out_grant_mask),
    .out_valid(out_valid),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Tile store
  bit [511:0] tile_beats [TILES][BEATS];
  bit [255:0] tile_mask [TILES];
  bit [511:0] tile_words [TILES][16];
  int tile_size [TILES];
  int tile_completer [TILES][16];
  int beat_cycle [TILES][BEATS];
  int tiles_created = 0;
  int tiles_released = 0;
  int epoch_first = 0;

  // Tile source
  int source_tile = 0;
  int source_beat = 0;
  bit source_accepted = 1'b0;
  bit after_last = 1'b0;
  int valid_percent = 100;
  int pause = 0;
  int pause_percent = 0;

  // Output tracking and drain
  int push_tile = 0;
  int push_word = 0;
  int mask_tile = 0;
  int pop_tile = 0;
  int pop_word = 0;
  int mask_pop_tile = 0;
  int credits = 0;
  int mask_credits = 0;
  int credit_edges [$];
  int mask_edges [$];
  int round_trip = 1;
  bit spread_trips = 1'b0;
  int credit_trips [$];
  int mask_trips [$];
  int expect_kind = 0;
  bit [511:0] expect_data;
  int grant_percent = 100;
  int mask_percent = 100;
  bit drain_stalled = 1'b0;
  bit drain_phases = 1'b0;
  int max_latency = 0;
  int store_max = 0;
  int words_popped = 0;
  int masks_popped = 0;
  int last_accept_cycle = 0;

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 50) $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("%0.3f ns test=%s seed=%0d: %0d tiles, %0d words and %0d masks popped, latency at most %0d, store at most %0d words, %0d errors",
             $realtime, test_name, seed, tiles_created, words_popped, masks_popped, max_latency, store_max, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic bit mid_cycle();
    realtime phase;
    phase = $realtime - clk_rise_time;
    return phase > 0.1 * period_ns && phase < 0.9 * period_ns;
  endfunction

  // Tile creation
  function automatic int create_tile(int kind);
    int tile;
    int slot;
    bit [8191:0] pixels;
    bit [8191:0] words;
    bit [79:0] beat_colors;
    int total;
    int word;
    tile = tiles_created;
    slot = tile % TILES;
    if (tile - pop_tile >= TILES) fail("bench: more tiles in flight than tile slots");
    pixels = make_lane(kind, random_below(LANES), tile);
    encode_lane(pixels, tile_mask[slot], words, tile_size[slot], beat_colors);
    for (int b = 0; b < BEATS; b++) begin
      tile_beats[slot][b] = pixels[512 * b +: 512];
      beat_cycle[slot][b] = 0;
    end
    for (int w = 0; w < 16; w++) tile_words[slot][w] = words[512 * w +: 512];

    // Find the beat that completes each word
    total = 0;
    word = 0;
    for (int b = 0; b < BEATS; b++) begin
      total += int'(beat_colors[5 * b +: 5]);
      while (word < tile_size[slot] && total >= 8 * (word + 1)) begin
        tile_completer[slot][word] = b;
        word++;
      end
    end
    while (word < tile_size[slot]) begin
      tile_completer[slot][word] = BEATS - 1;
      word++;
    end
    tiles_created++;
    return tile;
  endfunction

  // Samples at each clk edge
  function automatic void reset_models();
    epoch_first = tiles_created;
    tiles_released = epoch_first;
    source_tile = epoch_first;
    source_beat = 0;
    after_last = 1'b0;
    pause = 0;
    push_tile = epoch_first;
    push_word = 0;
    mask_tile = epoch_first;
    pop_tile = epoch_first;
    pop_word = 0;
    mask_pop_tile = epoch_first;
    credits = 0;
    mask_credits = 0;
    credit_edges.delete();
    mask_edges.delete();
    credit_trips.delete();
    mask_trips.delete();
    expect_kind = 0;
  endfunction

  function automatic void sample_outputs();
    int slot;
    int latency;
    int completer;
    int index;
    if ($isunknown({tb_ready, out_push, out_push_mask, out_valid}))
      fail($sformatf("unknown control output: tb_ready=%b out_push=%b out_push_mask=%b out_valid=%b", tb_ready, out_push, out_push_mask, out_valid));

    // Popped word of the previous grant
    if (expect_kind != 0) begin
      if (out_valid !== 1'b1) fail($sformatf("out_valid low in the cycle after a %s grant", expect_kind == 1 ? "word" : "mask"));
      else if (out_data !== expect_data) begin
        index = first_difference(out_data, expect_data);
        fail($sformatf("popped %s: out_data bits %0d+:64 are %h, expected %h", expect_kind == 1 ? "word" : "mask", 64 * index,
                       out_data[64 * index +: 64], expect_data[64 * index +: 64]));
      end
    end else if (out_valid === 1'b1) begin
      fail("out_valid high without a grant at the edge before");
    end
    expect_kind = 0;

    // Grants sampled at this edge
    if (out_grant) begin
      slot = pop_tile % TILES;
      expect_kind = 1;
      expect_data = tile_words[slot][pop_word];
      credits--;
      void'(credit_edges.pop_front());
      if (spread_trips) void'(credit_trips.pop_front());
      words_popped++;
      pop_word++;
      if (pop_word == tile_size[slot]) begin
        pop_word = 0;
        pop_tile++;
      end
    end
    if (out_grant_mask) begin
      expect_kind = 2;
      expect_data = {256'd0, tile_mask[mask_pop_tile % TILES]};
      mask_credits--;
      void'(mask_edges.pop_front());
      if (spread_trips) void'(mask_trips.pop_front());
      masks_popped++;
      mask_pop_tile++;
    end

    // Word credits and their latency
    if (out_push === 1'b1) begin
      slot = push_tile % TILES;
      if (push_tile >= tiles_created) begin
        fail("out_push with no word left to complete");
      end else begin
        completer = tile_completer[slot][push_word];
        latency = cycle - beat_cycle[slot][completer];
        if (push_tile > mask_tile) fail($sformatf("tile %0d: word pushed before the mask of tile %0d", push_tile, mask_tile));
        if (beat_cycle[slot][completer] == 0)
          fail($sformatf("tile %0d word %0d: out_push before beat %0d that completes it", push_tile, push_word, completer));
        else if (latency > LATENCY_LIMIT)
          fail($sformatf("tile %0d word %0d: out_push %0d cycles after beat %0d, at most %0d allowed", push_tile, push_word, latency, completer, LATENCY_LIMIT));
        if (beat_cycle[slot][completer] != 0 && latency > max_latency) max_latency = latency;
        credits++;
        credit_edges.push_back(cycle);
        if (spread_trips) credit_trips.push_back(random_range(1, round_trip));
        push_word++;
        if (push_word == tile_size[slot]) begin
          push_word = 0;
          push_tile++;
        end
      end
      if (credits > STORE_LIMIT) fail($sformatf("%0d words pushed and not popped, the store holds at most %0d", credits, STORE_LIMIT));
      if (credits > store_max) store_max = credits;
    end

    // Mask credit
    if (out_push_mask === 1'b1) begin
      slot = mask_tile % TILES;
      if (mask_tile >= tiles_created || beat_cycle[slot][BEATS - 1] == 0) begin
        fail($sformatf("out_push_mask before beat 15 of tile %0d", mask_tile));
      end else if (out_push_rows !== 5'(tile_size[slot])) begin
        fail($sformatf("tile %0d: out_push_rows %0d, expected %0d", mask_tile, out_push_rows, tile_size[slot]));
      end
      mask_credits++;
      mask_edges.push_back(cycle);
      if (spread_trips) mask_trips.push_back(random_range(1, round_trip));
      mask_tile++;
      if (mask_credits > 1) fail("a second out_push_mask before the mask word was popped");
    end
  endfunction

  function automatic void sample_source();
    int slot;
    source_accepted = 1'b0;
    if (after_last && tb_ready === 1'b1) fail("tb_ready high in the cycle after the edge that accepted beat 15");
    after_last = 1'b0;
    if (!(tb_valid && tb_ready === 1'b1)) return;
    source_accepted = 1'b1;
    last_accept_cycle = cycle;
    slot = source_tile % TILES;
    beat_cycle[slot][source_beat] = cycle;
    if (source_beat == BEATS - 1) begin
      after_last = 1'b1;
      source_beat = 0;
      source_tile++;
    end else begin
      source_beat++;
    end
  endfunction

  function automatic void sample_edge();
    if (rst_n !== 1'b1) begin
      reset_models();
      source_accepted = 1'b0;
      return;
    end
    if (!checks_on) return;
    sample_outputs();
    sample_source();
  endfunction

  // Drives after each clk edge
  function automatic void drive_source();
    if (rst_n !== 1'b1) begin
      tb_valid = 1'b0;
    end else if (!(tb_valid && !source_accepted)) begin
      tb_valid = 1'b0;
      if (pause > 0) begin
        pause--;
      end else if (source_tile < tiles_released && chance(valid_percent)) begin
        tb_valid = 1'b1;
        tb_data = tile_beats[source_tile % TILES][source_beat];
        if (pause_percent > 0 && chance(pause_percent)) pause = random_range(5, 40);
      end
    end
    if (!tb_valid) tb_data = {8{random64()}};
  endfunction

  function automatic void drive_drain();
    bit word_ok;
    bit mask_ok;
    out_grant = 1'b0;
    out_grant_mask = 1'b0;
    if (rst_n !== 1'b1 || drain_stalled) return;
    if (drain_phases && cycle % 64 == 0) begin
      case (random_below(4))
        0: grant_percent = 100;
        1: grant_percent = 50;
        2: grant_percent = 10;
        default: grant_percent = 0;
      endcase
      mask_percent = random_range(5, 100);
      round_trip = random_range(1, 8);
    end

    // Grant each word within 1 to round_trip edges after its credit, words first
    if (spread_trips) begin
      if (credits > 0 && credit_edges[0] + credit_trips[0] <= cycle + 1) out_grant = 1'b1;
      else if (mask_credits > 0 && mask_edges[0] + mask_trips[0] <= cycle + 1) out_grant_mask = 1'b1;
      return;
    end

    // Grant a word at least round_trip edges after its credit
    word_ok = credits > 0 && credit_edges[0] + round_trip <= cycle + 1 && chance(grant_percent);
    mask_ok = mask_credits > 0 && mask_edges[0] + round_trip <= cycle + 1 && chance(mask_percent);
    if (mask_ok && (!word_ok || chance(50))) out_grant_mask = 1'b1;
    else if (word_ok) out_grant = 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    sample_edge();
    -> sampled;
    #(0.3 * period_ns);
    drive_source();
    drive_drain();
  end

  // tb_ready and out_valid come from registers
  always @(tb_ready or out_valid) begin
    if (checks_on && rst_n === 1'b1 && mid_cycle()) fail("tb_ready or out_valid changed between clk edges");
  end

  // Clock and watchdog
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

  task automatic run_watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: test=%s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  endtask

  // Test helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  task automatic reset_lane(input int cycles);
    @(sampled);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    wait_cycles(cycles);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    note($sformatf("rst_n low for %0d cycles", cycles));
  endtask

  task automatic idle_drain(input int edges);
    drain_stalled = 1'b0;
    drain_phases = 1'b0;
    grant_percent = 100;
    mask_percent = 100;
    round_trip = edges;
  endtask

  task automatic wait_drained(input int limit, input string what);
    int start;
    start = cycle;
    while ((mask_pop_tile < tiles_released || pop_tile < tiles_released) && cycle - start < limit) @(sampled);
    if (mask_pop_tile < tiles_released || pop_tile < tiles_released)
      fail($sformatf("%s: %0d of %0d tiles popped after %0d cycles (source at tile %0d beat %0d, %0d words pushed of tile %0d)",
                     what, pop_tile - epoch_first, tiles_released - epoch_first, limit, source_tile, source_beat, push_word, push_tile));
    else note($sformatf("%s: %0d tiles popped", what, tiles_released - epoch_first));
  endtask

  function automatic int random_kind();
    case (random_below(8))
      0: return KIND_UNIFORM;
      1: return KIND_DISTINCT;
      2: return KIND_SPARSE;
      3: return KIND_DENSE;
      4: return KIND_PALETTE;
      5: return KIND_NEAR;
      default: return KIND_MIXED;
    endcase
  endfunction

  // Tile requests, all created by one process
  int request_kinds [$];
  int requests_open = 0;
  event tiles_requested;

  task automatic add_tiles(input int kind, input int count);
    for (int i = 0; i < count; i++) request_kinds.push_back(kind < 0 ? random_kind() : kind);
    requests_open = count;
    -> tiles_requested;
    wait (requests_open == 0);
    tiles_released = tiles_created;
  endtask

  always @(tiles_requested) begin
    while (request_kinds.size() > 0) void'(create_tile(request_kinds.pop_front()));
    requests_open = 0;
  end

  // Tests
  task automatic test_latency();
    valid_percent = 100;
    drain_phases = 1'b1;
    add_tiles(KIND_SPARSE, 2);
    add_tiles(KIND_DISTINCT, 2);
    add_tiles(-1, 24);
    wait_drained(20000, "latency");
    $display("FIGURE lane_max_latency %0d", max_latency);
  endtask

  task automatic uniform_tiles(input int count, input string what, inout int worst);
    int span;
    int first;
    first = tiles_created;
    add_tiles(KIND_UNIFORM, count);
    wait_drained(1000, what);
    for (int t = first; t < tiles_created; t++) begin
      span = beat_cycle[t % TILES][BEATS - 1] - beat_cycle[t % TILES][0] + 1;
      if (span > worst) worst = span;
      if (span != BEATS) fail($sformatf("%s: uniform tile %0d read in %0d cycles, expected 16", what, t, span));
    end
  endtask

  task automatic test_uniform_read();
    int worst;
    worst = 0;
    valid_percent = 100;

    // Idle drain at the longest round trip
    idle_drain(6);
    uniform_tiles(6, "round trip 6", worst);

    // Shorter round trips
    for (int edges = 1; edges < 6; edges++) begin
      idle_drain(edges);
      uniform_tiles(3, $sformatf("round trip %0d", edges), worst);
    end

    // Grant each word 1 to 6 edges after its credit
    idle_drain(6);
    spread_trips = 1'b1;
    uniform_tiles(24, "round trips of 1 to 6", worst);
    spread_trips = 1'b0;
    $display("FIGURE lane_uniform_read_cycles %0d", worst);
  endtask

  task automatic test_full_store();
    int kinds [4];
    int stop_beats [4];
    int accepted_before;
    kinds = '{KIND_SPARSE, KIND_DENSE, KIND_MIXED, KIND_UNIFORM};
    stop_beats = '{15, 12, 8, 0};
    valid_percent = 100;
    for (int round = 0; round < 4; round++) begin

      // Stall the drain as a tile comes to its end
      idle_drain(3);
      add_tiles(kinds[round], 6);
      while (source_beat != stop_beats[round]) @(sampled);
      drain_stalled = 1'b1;
      wait_cycles(150);
      accepted_before = last_accept_cycle;
      wait_cycles(150);
      if (last_accept_cycle != accepted_before) fail("lane still accepting beats 150 cycles into a drain stall");
      note($sformatf("round %0d: drain stalled at beat %0d, %0d words and %0d mask held, source at tile %0d beat %0d",
                     round, stop_beats[round], credits, mask_credits, source_tile - epoch_first, source_beat));

      // Release the drain
      drain_stalled = 1'b0;
      wait_drained(2000, $sformatf("full_store round %0d", round));
    end
    $display("FIGURE lane_max_latency %0d", max_latency);
  endtask

  task automatic test_random();
    valid_percent = random_range(50, 100);
    pause_percent = 3;
    drain_phases = 1'b1;
    for (int i = 0; i < 10; i++) begin
      add_tiles(-1, 6);
      wait_cycles(random_range(20, 200));
      valid_percent = random_range(30, 100);
    end
    wait_drained(30000, "random");
  endtask

  task automatic test_reset();
    // Reset while stalled in mid tile
    valid_percent = 100;
    idle_drain(random_range(1, 6));
    add_tiles(KIND_MIXED, 1);
    add_tiles(KIND_SPARSE, 2);
    while (source_tile != epoch_first + 1 || source_beat != 7) @(sampled);
    drain_stalled = 1'b1;
    wait_cycles(60);
    reset_lane(1);
    idle_drain(random_range(1, 6));
    add_tiles(KIND_MIXED, 2);
    wait_drained(2000, "tiles after a reset in mid tile");

    // Reset with a mask and words held
    mask_percent = 0;
    add_tiles(KIND_SPARSE, 2);
    while (!(mask_credits == 1 && source_tile == tiles_created - 1 && source_beat > 10)) @(sampled);
    drain_stalled = 1'b1;
    wait_cycles(20);
    reset_lane(4);
    idle_drain(random_range(1, 6));
    add_tiles(KIND_SPARSE, 2);
    wait_drained(2000, "tiles after a reset with a mask held");

    // Reset while words are popped
    drain_phases = 1'b1;
    add_tiles(-1, 3);
    while (!(out_valid === 1'b1 && source_beat > 3)) @(sampled);
    reset_lane(2);
    idle_drain(random_range(1, 6));
    add_tiles(-1, 3);
    wait_drained(3000, "tiles after a reset while popping");
  endtask

  task automatic test_power_virus();
    int first;
    int last;
    idle_drain(6);
    valid_percent = 100;
    first = tiles_created;
    add_tiles(KIND_VIRUS, 16);
    wait_drained(2000, "power_virus");
    last = tiles_created - 1;
    $display("FIGURE lane_power_virus_tile_cycles %s",
             $sformatf("%0.2f", real'(beat_cycle[(last - 1) % TILES][BEATS - 1] - beat_cycle[(first + 2) % TILES][BEATS - 1]) / real'(last - first - 3)));
  endtask

  task automatic finish_checks();
    wait_cycles(20);
    if (push_tile != tiles_released || mask_tile != tiles_released)
      fail($sformatf("%0d tiles released, words pushed to tile %0d, masks to tile %0d", tiles_released - epoch_first, push_tile - epoch_first, mask_tile - epoch_first));
    if (credits != 0 || mask_credits != 0) fail("words or masks left unpopped");
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 1.0;
    seed_random(seed);
    $display("test=%s seed=%0d clk %0.3f ns", test_name, seed, period_ns);
    fork
      run_clk();
      run_watchdog();
    join_none

    // Reset
    #0.2;
    rst_n = 1'b0;
    wait_cycles(3);
    checks_on = 1'b1;
    wait_cycles(7);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_cycles(2);

    case (test_name)
      "latency": test_latency();
      "uniform_read": test_uniform_read();
      "full_store": test_full_store();
      "random": test_random();
      "reset": test_reset();
      "power_virus": test_power_virus();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_checks();
    finish_run();
  end

endmodule
