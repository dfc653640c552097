// Holm-TWE lane read after a held store
`timescale 1ns/1ps
module twe_lane_read_tb;
  import twe_bench_pkg::*;

  localparam int KINDS = 7;
  localparam int FIRST_TRIP = 2;
  localparam int LAST_TRIP = 6;
  localparam int STORE_LIMIT = 5;
  localparam int DRAIN_LIMIT = 400;

  // Run settings
  int seed = 1;
  int tries = 8;
  int read_bound = 20;
  real period_ns = 1.0;
  real watchdog_ns;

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

  // Kinds of the tile before
  int kinds [KINDS] = '{KIND_UNIFORM, KIND_DISTINCT, KIND_DENSE, KIND_SPARSE, KIND_MIXED, KIND_NEAR, KIND_PALETTE};
  string kind_names [KINDS] = '{"one color", "all-distinct", "dense", "sparse", "mixed", "near colors", "palette"};

  // Tile source
  bit [511:0] source_beats [$];
  int accept_cycles [$];
  int beats_accepted = 0;
  bit source_accepted = 1'b0;
  bit after_last = 1'b0;

  // Expected output
  bit [511:0] expected_words [$];
  bit [255:0] expected_masks [$];
  int expected_rows [$];
  int words_released = 0;
  int masks_released = 0;
  int words_pushed = 0;
  int masks_pushed = 0;
  int words_popped = 0;
  int masks_popped = 0;
  int tiles_sent = 0;

  // Drain
  int round_trip = LAST_TRIP;
  int credit_edges [$];
  int mask_edges [$];
  int expect_kind = 0;
  bit [511:0] expect_data;

  // Results
  int worst_after_store = 0;
  int worst_empty_store = 0;
  int reads_measured = 0;

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 50) $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("%0.3f ns seed=%0d tries=%0d READ_BOUND=%0d: %0d reads, %0d tiles, %0d words and %0d masks popped, %0d errors",
             $realtime, seed, tries, read_bound, reads_measured, tiles_sent, words_popped, masks_popped, errors);
    $display("FIGURE lane_read_after_store_cycles %0d", worst_after_store);
    $display("FIGURE lane_read_empty_store_cycles %0d", worst_empty_store);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string column(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic bit mid_cycle();
    realtime phase;
    phase = $realtime - clk_rise_time;
    return phase > 0.1 * period_ns && phase < 0.9 * period_ns;
  endfunction

  // Tile creation
  function automatic void add_tile(int kind);
    bit [8191:0] pixels;
    bit [8191:0] words;
    bit [255:0] mask_word;
    bit [79:0] beat_colors;
    int rows;
    pixels = make_lane(kind, random_below(LANES), tiles_sent);
    encode_lane(pixels, mask_word, words, rows, beat_colors);
    for (int b = 0; b < BEATS; b++) source_beats.push_back(pixels[512 * b +: 512]);
    for (int w = 0; w < rows; w++) expected_words.push_back(words[512 * w +: 512]);
    expected_masks.push_back(mask_word);
    expected_rows.push_back(rows);
    words_released += rows;
    masks_released++;
    tiles_sent++;
  endfunction

  // Samples at each clk edge
  function automatic void sample_outputs();
    int index;
    if ($isunknown({tb_ready, out_push, out_push_mask, out_valid}))
      fail($sformatf("unknown control output: tb_ready=%b out_push=%b out_push_mask=%b out_valid=%b", tb_ready, out_push, out_push_mask, out_valid));

    // Check the word popped at the edge before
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

    // Take the grants sampled at this edge
    if (out_grant) begin
      if (cycle - credit_edges[0] != round_trip)
        fail($sformatf("bench: word granted %0d edges after its out_push, round trip %0d", cycle - credit_edges[0], round_trip));
      void'(credit_edges.pop_front());
      expect_kind = 1;
      expect_data = expected_words.pop_front();
      words_popped++;
    end
    if (out_grant_mask) begin
      void'(mask_edges.pop_front());
      expect_kind = 2;
      expect_data = {256'd0, expected_masks.pop_front()};
      masks_popped++;
    end

    // Count the credits
    if (out_push === 1'b1) begin
      if (words_pushed >= words_released) fail("out_push with no word left to complete");
      words_pushed++;
      credit_edges.push_back(cycle);
      if (credit_edges.size() > STORE_LIMIT)
        fail($sformatf("%0d words pushed and not popped, the store holds at most %0d", credit_edges.size(), STORE_LIMIT));
    end
    if (out_push_mask === 1'b1) begin
      if (masks_pushed >= masks_released || expected_rows.size() == 0) begin
        fail("out_push_mask with no tile left to end");
      end else begin
        if (out_push_rows !== 5'(expected_rows[0]))
          fail($sformatf("out_push_rows %0d, expected %0d", out_push_rows, expected_rows[0]));
        void'(expected_rows.pop_front());
      end
      masks_pushed++;
      mask_edges.push_back(cycle);
      if (mask_edges.size() > 1) fail("a second out_push_mask before the mask word was popped");
    end
  endfunction

  function automatic void sample_source();
    source_accepted = 1'b0;
    if (after_last && tb_ready === 1'b1) fail("tb_ready high in the cycle after the edge that accepted beat 15");
    after_last = 1'b0;
    if (!(tb_valid && tb_ready === 1'b1)) return;
    source_accepted = 1'b1;
    accept_cycles.push_back(cycle);
    void'(source_beats.pop_front());
    if (beats_accepted % BEATS == BEATS - 1) after_last = 1'b1;
    beats_accepted++;
  endfunction

  // Drives after each clk edge
  function automatic void drive_source();
    if (rst_n !== 1'b1) begin
      tb_valid = 1'b0;
    end else if (!(tb_valid && !source_accepted)) begin
      tb_valid = 1'b0;
      if (source_beats.size() > 0) begin
        tb_valid = 1'b1;
        tb_data = source_beats[0];
      end
    end
    if (!tb_valid) tb_data = {8{random64()}};
  endfunction

  // Grant each word round_trip edges after its out_push. The mask takes the first edge after that with no word due,
  // so that no word is granted late.
  function automatic void drive_drain();
    out_grant = 1'b0;
    out_grant_mask = 1'b0;
    if (rst_n !== 1'b1) return;
    if (credit_edges.size() > 0 && credit_edges[0] + round_trip <= cycle + 1) out_grant = 1'b1;
    else if (mask_edges.size() > 0 && mask_edges[0] + round_trip <= cycle + 1) out_grant_mask = 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && checks_on) begin
      sample_outputs();
      sample_source();
    end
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
    fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_run();
  endtask

  // Test steps
  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_drained(input string what);
    int start;
    start = cycle;
    while ((source_beats.size() > 0 || words_popped < words_released || masks_popped < masks_released) && cycle - start < DRAIN_LIMIT)
      @(sampled);
    if (source_beats.size() > 0 || words_popped < words_released || masks_popped < masks_released) begin
      fail($sformatf("%s: not drained after %0d cycles, %0d beats left, %0d of %0d words and %0d of %0d masks popped",
                     what, DRAIN_LIMIT, source_beats.size(), words_popped, words_released, masks_popped, masks_released));
      finish_run();
    end
  endtask

  function automatic int try_seed(int kind_index, int trip, int try_index);
    return ((seed * 16 + kind_index) * 16 + trip) * 256 + try_index;
  endfunction

  // Send the tile before, if any, and a tile with one color per pixel right behind it, from an empty store
  task automatic read_try(input int kind_index, input int trip, input int try_index, output int read, output string stalls);
    int first;
    round_trip = trip;
    seed_random(try_seed(kind_index, trip, try_index));
    accept_cycles.delete();
    if (kind_index < KINDS) add_tile(kinds[kind_index]);
    add_tile(KIND_UNIFORM);
    wait_drained($sformatf("%s, round trip %0d, try %0d", kind_index < KINDS ? kind_names[kind_index] : "empty store", trip, try_index));

    // Measure the one-color tile
    first = accept_cycles.size() - BEATS;
    read = accept_cycles[first + BEATS - 1] - accept_cycles[first] + 1;
    stalls = "";
    for (int b = 1; b < BEATS; b++)
      if (accept_cycles[first + b] - accept_cycles[first + b - 1] > 1)
        stalls = {stalls, stalls == "" ? "" : " ", $sformatf("%0d", b)};
    if (stalls == "") stalls = "none";
    reads_measured++;
  endtask

  // One case: all tries of one kind before at one round trip
  task automatic read_case(input int kind_index, input int trip);
    int read;
    int longest;
    int over;
    int limit;
    string name;
    string stalls;
    string longest_stalls;
    name = kind_index < KINDS ? kind_names[kind_index] : "empty store";
    limit = kind_index < KINDS ? read_bound : BEATS;
    longest = 0;
    over = 0;
    longest_stalls = "none";
    for (int try_index = 0; try_index < tries; try_index++) begin
      read_try(kind_index, trip, try_index, read, stalls);
      if (read < BEATS) fail($sformatf("bench: %s, round trip %0d, try %0d: read in %0d cycles, less than a beat a cycle", name, trip, try_index, read));
      if (read > BEATS) over++;
      if (read > longest) begin
        longest = read;
        longest_stalls = stalls;
      end
      if (read > limit)
        fail($sformatf("%s, round trip %0d, try %0d (try seed %0d): one-color tile read in %0d cycles, bound %0d, stalls before beats %s",
                       name, trip, try_index, try_seed(kind_index, trip, try_index), read, limit, stalls));
    end
    if (kind_index < KINDS) begin
      if (longest > worst_after_store) worst_after_store = longest;
    end else begin
      if (longest > worst_empty_store) worst_empty_store = longest;
    end
    $display("%s%s%s%s%s", column(name, 15), column($sformatf("%0d", trip), 12), column($sformatf("%0d", longest), 14),
             column($sformatf("%0d of %0d", over, tries), 12), longest_stalls);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tries=%d", tries));
    void'($value$plusargs("READ_BOUND=%d", read_bound));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 1.0;
    watchdog_ns = period_ns * (20000.0 + 5000.0 * real'(tries > 0 ? tries : 0));
    $display("seed=%0d tries=%0d READ_BOUND=%0d clk %0.3f ns", seed, tries, read_bound, period_ns);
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

    // Refuse settings that would measure nothing
    if (tries < 1) fail($sformatf("tries=%0d measures no read", tries));
    if (read_bound < BEATS) fail($sformatf("READ_BOUND=%0d is below the %0d beats of a tile", read_bound, BEATS));

    // Reads from an empty store, then after each kind of tile
    $display("%s%s%s%s%s", column("tile before", 15), column("round trip", 12), column("longest read", 14), column("over 16", 12),
             "stalls before beats, longest read");
    if (tries >= 1) begin
      for (int trip = FIRST_TRIP; trip <= LAST_TRIP; trip++) read_case(KINDS, trip);
      for (int kind_index = 0; kind_index < KINDS; kind_index++)
        for (int trip = FIRST_TRIP; trip <= LAST_TRIP; trip++) read_case(kind_index, trip);
    end

    // Check that the store ends empty
    wait_cycles(20);
    if (words_pushed != words_released || masks_pushed != masks_released)
      fail($sformatf("%0d words and %0d masks released, %0d and %0d pushed", words_released, masks_released, words_pushed, masks_pushed));
    if (credit_edges.size() != 0 || mask_edges.size() != 0) fail("words or masks left unpopped");
    finish_run();
  end

endmodule
