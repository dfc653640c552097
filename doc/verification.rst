Holm-TWE verification
=====================

Holm-TWE is checked against Holm-TWE interface by a reference model in Python
and by two self-checking testbenches, one for the top level ``holm_twe`` and one
for the lane ``twe_lane``. Both testbenches were written from the interface and
the specification alone. They drive the ports, model the tile buffer, the L2
fabric, the register ring and the drain, and compare every word that leaves the
design with their own model of the encoding. The test vectors in
``tests/cases`` tie that model to the Python model.

Reference model
---------------

``model/twe_model.py`` computes, for a tile of 256 pixels with 4 samples of 64
bits, each pixel's distinct colors and mask byte, each lane's color list, mask
word and row count s_k, the block with its header rows and sub-block offsets,
and the 16 tile-buffer beats of each lane. It also splits a block into INCR
bursts at a flush address and gives the steady-state cycles per tile of a
stream of equal tiles, which is the block's row count (36 for one color per
pixel, 132 for all-distinct tiles). Its self-test checks the mask examples of
the interface, the block sizes, zero padding, offsets, the beat layout and the
burst split:

.. code-block:: sh

   python3 model/twe_model.py --self-test

``model/make_cases.py`` writes six tiles and their expected results to
``tests/cases``. Every file starts with a comment line that names the script,
and ``$readmemh`` reads the rest.

================  ====================================================================
file               content
================  ====================================================================
``tiles.hex``      512-bit beats, tile t lane k beat b on line 128t + 16k + b
``blocks.hex``     512-bit block rows, tile t row r on line 132t + r, zero past the block
``info.hex``       64-bit words, 48 per tile: flush address, row count, s_0 to s_7,
                   burst count, then the address and beat count of each burst
================  ====================================================================

The tiles are: one color per pixel, all distinct, mixed, the five mask examples
of the interface in turn, lanes of very different sizes (4 to 16 rows, 5 rows
from 33 colors), and colors that differ in a single bit. Run the script again
after a change of the model and commit the new files.

Running the testbenches
-----------------------

Compile the files of ``rtl/lane.f`` and ``rtl/top.f``, the simulation models in
``tb/models``, and then ``tb/holm_twe_tb.f`` (top) or ``tb/twe_lane_tb.f``
(lane). With Verilator:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 4 --top holm_twe_tb -f rtl/lane.f -f rtl/top.f \
       tb/models/*.v -f tb/holm_twe_tb.f
   obj_dir/Vholm_twe_tb +test=random +seed=1 +period_ns=1

Run from the project root, because the ``vectors`` run reads ``tests/cases``.
Each run prints its progress, one line of totals, and ``BENCH PASS`` or
``BENCH FAIL`` as its last line. ``+period_ns`` sets the ``clk`` period (1.0 ns
by default). ``ring_clk`` runs at about 10 ns with a phase and a drift of a
few picoseconds a cycle that follow ``+seed``, so its edges never line up
with ``clk`` in a fixed way. A watchdog ends every run. The same runs also pass
in the four-state simulator, in which unknown values on control outputs are
caught.

Top testbench
-------------

The testbench holds the design once as ``dut``. Its models are:

* a tile buffer with one driver per lane and one for flush commands, which holds
  valid and data until accepted, drives random data while valid is low, and
  resets with ``rst_n`` by abandoning partly sent tiles and queued commands,
* an L2 slave with random ``axi_awready`` and ``axi_wready``, write responses in
  order after a random delay (long ones included) and only after both the
  burst's AW and its last W beat, random ``axi_bid``, error
  responses where a test plans them, and a port reset with ``rst_n``,
* a ring peer that keeps one request in flight, asserts that rule, and checks
  every packet that leaves the node.

Inputs change 0.3 cycles after each ``clk`` edge and are sampled at the edge,
and no output is judged until ``rst_n`` has been low for 3 edges. Every run
checks:

* every W beat against the expected block row, and every AW against the
  burst plan (address, length, at most 16 beats, no 4 KB crossing, address
  order, tiles in command order), with no AW and no W beat before its tile's
  command,
* AXI rules: a valid held until ready with a stable payload, ``axi_awid`` 0,
  ``axi_awsize`` 6, ``axi_awburst`` 1, ``axi_awlock`` 0, ``axi_wstrb`` all
  ones, W bursts in AW order with ``axi_wlast`` where the AW's length puts it
  (beats that come before their AW are held and checked when it is
  accepted), at most 16 bursts outstanding, ``axi_bready`` high out of reset,
* AWCACHE, AWPROT and AWQOS against CONTROL when each AW first goes valid,
* ``tb_done_valid`` in command order, only after the tile's last write
  response edge, with ``tb_done_rows`` and ``tb_done_error``,
* ``tb_ready`` low in the cycle after a lane's beat 15, and ``tb_ready``,
  ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` changing only at ``clk``
  edges, so ``tb_ready`` cannot depend on the same cycle's ``tb_valid``,
* no unknown value on a control output, and the ring rules below for every
  ring access.

The ring peer checks that an answer has hop count 0 and the request's address,
leaves 2 to 12 ``ring_clk`` cycles after the request's last flit, holds the
written value for a write, and that each flit of a passing packet comes out
to be sampled two ``ring_clk`` edges after the node sampled it, with the hop
count decremented for a request and unchanged for a response.

In the tables of runs, the findings column names the rows of Holm-TWE design
review that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - run
     - what it checks
     - findings
   * - ``test=uniform_stream``
     - First a tile with one color per pixel that the lanes send one at a
       time, 40 cycles apart, while the other lanes wait, so that the drain is
       otherwise idle. Each lane must accept its 16 beats at 16 consecutive
       edges. Prints ``FIGURE top_lane_read_cycles``, the longest read, and
       fails above 16. Then 8 random tiles with ``axi_wready`` toggled every
       cycle, and then high and low in runs of 1 to 3 cycles. Last, 14 tiles
       with one color per pixel, AXI never back-pressured, commands queued
       early. Prints ``FIGURE uniform_tile_cycles``, the mean interval between
       the last W beats of tiles 3 to 12, and fails above 36, so the AXI writer
       must be back at full rate after back-pressure and idle time.
     - R1, R3, S1, S2
   * - ``test=distinct_stream``
     - 10 all-distinct tiles in the same way. Prints ``FIGURE
       distinct_tile_cycles`` over tiles 2 to 8 and fails above 132.
     - R1, R3, S1
   * - ``test=random +seed=1``, ``+seed=2``
     - 40 random tiles: pixels of 1 to 4 colors, repeated patterns from a small
       palette, colors one bit apart, and lanes of different sizes within a pair.
       Random back-pressure in phases on AW and W, response delays up to 400
       cycles, lanes that pause, commands early and up to 300 cycles late.
       Seed 2 also queues 4 commands before any beat and sets junk in bits 5:0
       of the flush address. Ring traffic runs alongside, and the counters are
       read at the end.
     - R4, S1
   * - ``test=errors``
     - SLVERR and DECERR on chosen bursts of 8 tiles. Checks
       ``tb_done_error``, STATUS bit 1, ERROR_ADDR_LO and ERROR_ADDR_HI of the
       first failing tile, ERROR_COUNT, that writing 0 or 1 to STATUS changes
       nothing, and that writing 2 clears the bit and the address, after which
       a later failing tile is recorded. From release 1.5 the run ends with
       a slave that raises ``axi_awready`` only after it has seen
       ``axi_wvalid`` (0 and 6 cycles after), for one tile with one color per
       pixel at 0x1000 and for three at 0x1000, 0x1900 and 0x2200, each to be
       done by edge 36 (k + 3).
     - R9
   * - ``test=power_virus``
     - The power workload (see Power virus), 16 tiles. Prints ``FIGURE
       power_virus_tile_cycles`` and the window of the steady state, from the
       last W beat of tile 3 to that of tile 12, as ``FIGURE
       power_virus_from_ns`` and ``FIGURE power_virus_to_ns``. The two tiles
       after the window keep every lane reading until the window ends.
     - R3
   * - ``test=reset_clk``
     - ``rst_n`` alone, asserted between edges while a beat, a command and a
       W burst are offered and a ring read is in flight. The five readies and
       valids must fall at once and stay low, a ring read during the reset is
       answered with an error, the tile buffer and the L2 model reset with
       ``rst_n``. A beat on every lane and a command are offered in the first
       cycle after the release, and the following tiles are compared. A ring
       read in the first ``ring_clk`` cycle after the release must be answered
       OK. A second reset hits while an AW waits for ``axi_awready`` and the
       lanes are stalled in mid tile. Counters and CONTROL must be back at
       their reset values. From release 1.1 a third reset hits a stream of
       tiles with lane 0 all-distinct once an odd number of tiles since the
       last reset have had all four header rows granted, so the oldest tile
       still waiting is in bank B. The testbench finds that moment from its
       own view: it holds lane 5 in mid tile until W has finished every tile
       before, so the finished tiles are exactly those with all header rows
       granted. The 12 tiles after the release must all arrive, in order and
       equal to the model.
     - R5, R6, R7, R8, S4, E2
   * - ``test=reset_ring``
     - ``ring_rst_n`` alone while tiles stream: during a write whose answer is
       due, between the flits of a request, while a packet passes and while an
       answer leaves. ``ring_out_valid`` must fall at once, the cut write must
       be done completely or not at all, and a request in the first
       ``ring_clk`` cycle after each release must be answered OK. Then 16
       writes of CONTROL, each cut by a ring reset at its own offset from the
       edge at which the node takes the write off the ring, from 2.5 ns before
       it to 90 ns after it. The offsets step through the handshake with the
       ``clk`` domain and the answer's way out. After each reset CONTROL must
       read the old or the new value, the new one if the write was answered,
       and the same value twice. All tiles are compared and counted.
     - R8
   * - ``test=ring``
     - Register map after reset, writes to read-only registers, CONTROL with
       all ones and with a pattern, its effect on AWCACHE, AWPROT and AWQOS of
       later bursts, STATUS busy while a command waits for its tile, the
       counters, unmapped addresses answered with an error, and passing
       requests and responses.
     - R8, S5
   * - ``test=short_reset``
     - Ten ``rst_n`` pulses of 1.3 ns to 8.8 ns, each while a ring read is
       handled at a different point. Each read must be answered, with an error
       or with a valid CONTROL value. A read in the first ``ring_clk`` cycle
       after a pulse must be answered OK. Then the error window of Resets is
       checked edge by edge. Pulses of 1.7 ns and 23 ns end 0.4, 2.9, 5.3, 7.8
       and 9.6 ns after a ``ring_clk`` edge, and a write of CONTROL has its
       header sampled at each edge from 3 before to 4 after the first edge
       after the release. Each write must be answered as Resets states, and
       CONTROL must then hold its reset value after an error and the written
       value after an OK for a header at edge 2 or later. Tiles are compared
       afterwards.
     - R5, R8, S3
   * - ``test=vectors``
     - Checks the testbench's own model against ``tests/cases`` tile by tile
       (sizes, rows, burst plans), then sends those tiles with light
       back-pressure and compares the design with the Python results.
     - model
   * - ``test=lopsided_stream``
     - From release 1.1. Streams of 12 equal tiles in which the named lanes
       are all-distinct and the others have one color per pixel, AXI never
       back-pressured: lane 0, lane 3 and lane 7 alone (48-row tiles), lanes
       0 and 7 (60-row tiles), and lanes 0 to 3. Prints each stream's mean
       interval between the last W beats of tiles 2 to 10 and fails above 58
       for one dense lane, 63 for lanes 0 and 7 and 84 for lanes 0 to 3.
       Prints ``FIGURE lopsided_tile_cycles``, the worst of the three single
       lanes, and ``FIGURE lopsided_pair_tile_cycles``. Then 20 lopsided
       tiles under the random back-pressure phases. Every block is compared
       with the model.
     - E2, E3

Lane testbench
--------------

The lane testbench holds ``twe_lane`` as ``dut`` and models the tile buffer
and the drain. The drain follows the lane output protocol: it grants a color
word only with a credit, never both grants in one cycle, and the mask word
once for each ``out_push_mask``. It grants no earlier than a set round trip
after the credit, the number of edges from the one at which it samples
``out_push`` to the one at which the lane samples the grant. An idle drain
grants exactly at the round trip, so grants come on consecutive edges. Every
run checks:

* every popped word and mask word against the model, on ``out_data`` with
  ``out_valid`` in the cycle after the grant and at no other time, and a mask
  word with bits 511:256 zero,
* the latency from the edge that accepts the beat completing a word (beat 15
  for a flush word) to the edge at which ``out_push`` is sampled high, at most
  7, and never an ``out_push`` before that beat,
* ``out_push_mask`` after beat 15 and before any word of the next tile, with
  ``out_push_rows`` equal to s_k, and at most 5 words pushed and not popped,
* ``tb_ready`` low in the cycle after beat 15, ``tb_ready`` and ``out_valid``
  changing only at edges, and no unknown control output.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - run
     - what it checks
     - findings
   * - ``test=latency``
     - 28 tiles of all kinds against a drain whose rate and round trip (1 to 8
       edges) change every 64 cycles. Prints ``FIGURE lane_max_latency``.
     - R2
   * - ``test=uniform_read``
     - Tiles with one color per pixel and valid always high: 6 with an idle
       drain with a round trip of 6 edges, as Holm-TWE specification asks in
       Store depth, 3 at each round trip from 1 to 5 edges, and 24 with a
       drain that grants each word and mask word 1 to 6 edges after its
       credit, the delay drawn for each. Every tile must be accepted at 16
       consecutive edges. Prints ``FIGURE lane_uniform_read_cycles``, the
       longest read.
     - R1, S2
   * - ``test=full_store``
     - Four rounds in which the drain stalls for 300 cycles as a tile comes to
       its end (beat 15, 12, 8 and 0), with tiles of 33 colors, 127 colors,
       mixed and uniform. The lane must stop accepting, lose nothing and keep
       the latency. Prints ``FIGURE lane_max_latency``.
     - R2
   * - ``test=random +seed=1``, ``+seed=2``
     - 60 random tiles, random valid gaps and pauses, random grant rates,
       round trips and mask grant times.
     - R4
   * - ``test=reset``
     - ``rst_n`` for 1, 4 and 2 cycles: in mid tile with the drain stalled and
       the pipeline idle, with a mask word and color words held, and while
       words are popped. The tiles after each reset are compared.
     - R6
   * - ``test=power_virus``
     - The power workload as the lane sees it: 16 tiles of the virus pattern,
       valid always high, an idle drain with a round trip of 6 edges. Prints
       ``FIGURE lane_power_virus_tile_cycles``.
     - power

Power virus
-----------

The power workload is ``test=power_virus`` in both testbenches. Every tile has
one color per pixel. Pixel p of lane k in tile t has the color P or its
inverse, chosen by the parity of k + (p / 2) + (p mod 2) + (p / 8) + t, with P
= C3A50F965A3CF069. Every data bit of a lane's input therefore toggles between
the two pixels of a beat and between successive beats, except at the change of
color word every fourth beat. There the pattern makes the next color word the
inverse of the one before, so every bit of the store, the drain, staging and W
toggles from row to row. Neighbouring lanes are inverses of each other, and the
next tile starts inverted. AXI is never back-pressured and commands are queued
ahead.

No other pattern draws more current, for these reasons:

* With AXI never back-pressured the drain, the staging SRAMs and the AXI
  writer move one 512-bit row per cycle whatever the tiles hold, so only the
  lanes' share depends on the pattern.
* A block has at least 36 rows, so the lanes take at most 16 beats every 36
  cycles, and only a stream of one-color tiles reaches that rate. More colors
  add rows and slow all eight lanes in proportion. Each extra row removes 1/37
  of the activity of every lane, and adds the work of at most 8 colors in one
  lane. An all-distinct stream gives each lane 16 beats every 132 cycles, 27%
  of the virus's rate.
* At the 36-cycle rate only the sample values are left to choose, and the
  pattern toggles every data bit at nearly every step.

The price is the header: all masks are 0, so 4 rows of every 36 hold zeros. A
mask can only change with more colors, which costs more than it gives, as
above.

The argument is checked on the RTL by the toggle testbench
``tests/power/holm_twe_toggle_tb.sv``, which streams one pattern (``+stream=``)
into the top with AXI never back-pressured and the flush commands queued ahead,
and fails unless every tile finishes with its expected row count. It dumps every
net of ``holm_twe`` from the last W beat of tile 3 to that of tile 12 of a
16-tile stream (tile 2 to tile 8 of 12 tiles for 132 rows). Two tiles follow
the window, because in a 14-tile stream the lanes take their last beat about a
tile before tile 12 leaves on W. ``scripts/toggle_count.py`` then counts every
bit change in the window. A net is counted once, at the highest level at which
it appears, so the nets between a lane and the top count elsewhere. Clock nets,
the inside of the SRAM and clock gate models, and loop variables are left out.
Clock gating makes the lanes' clock activity follow their beat rate too, which
favours the virus further.

The patterns built from P choose, for each pixel, a color c that is P or ~P by
the parity of k + (p / 2) + (p mod 2) + t. The two-color pattern adds p / 4 to
the sum, so that each color word is the inverse of the one before, and has the
samples c, ~c, c, ~c. An all-distinct pixel has the samples c, ~c^1, c^2, ~c^3,
and in the pattern of one pixel in four it is every pixel p with p mod 4 = 0.
The pattern with equal words uses P in even beats and ~P in odd ones, in every
lane and tile. The random patterns come from the testbench model with seed 1.

``make toggles`` reproduces the table below. Its figures come from the run
of ``make toggles`` in the release clone of commit cd26b5c, which gave the
same counts as the runs on commits 319eb7f and 3c811ac.

.. list-table::
   :header-rows: 1
   :widths: 40 16 11 11 11 11

   * - stream
     - ``+stream=``
     - cycles a tile
     - toggles a cycle
     - in lanes
     - elsewhere
   * - virus pattern (``test=power_virus``)
     - ``virus``
     - 36
     - 18,842
     - 12,309
     - 6,533
   * - one color per pixel, inverted every beat, words equal
     - ``inverted_beats``
     - 36
     - 15,201
     - 12,622
     - 2,579
   * - one random color per pixel
     - ``random_uniform``
     - 36
     - 13,113
     - 8,590
     - 4,523
   * - two colors per pixel, P and its inverse in turn
     - ``two_colors``
     - 68
     - 14,340
     - 7,915
     - 6,425
   * - one pixel in four all-distinct with inverse colors, others one color
     - ``quarter_distinct``
     - 60
     - 15,888
     - 10,537
     - 5,351
   * - all-distinct with inverse colors (P, ~P^1, P^2, ~P^3)
     - ``distinct_inverse``
     - 132
     - 15,288
     - 8,499
     - 6,789
   * - all-distinct random colors
     - ``random_distinct``
     - 132
     - 8,743
     - 4,831
     - 3,912
   * - random mixed tiles
     - ``random_mixed``
     - 94.2
     - 10,308
     - 6,499
     - 3,809

The virus leads the next pattern, one pixel in four all-distinct, by 19%. The
pattern with equal words toggles slightly more inside the lanes than the virus
(12,622 against 12,309 a cycle), but its rows are all equal, so staging and W
hardly toggle and its total is 19% below the virus's.

Readings of the interface
-------------------------

These points are not fixed by the interface, and the testbenches take the
reading given here.

* The first cycle after a release is the first whole cycle after it. A ring
  request in the first ``ring_clk`` cycle after a release has its header
  sampled at the second ``ring_clk`` edge after the release, and the
  tile-buffer models offer a beat and a command to be sampled at the second
  ``clk`` edge after ``rst_n`` rises.
* A write answered with error changes no register.
* A ring reset may cut a write of CONTROL at any step, and whether the write
  is then done depends on where the two clocks stand. So the testbench
  accepts the old or the new value, and only the new one if the write was
  answered.
* A CONTROL write applies to every AW that first goes valid more than 4
  ``clk`` cycles after the answer's header left the node. Until then an AW may
  carry the old or the new value.
* A flush command's address bits 5:0 are ignored, so the random run with
  seed 2 sets them and expects aligned AW addresses.
* The lane's store holds at most 5 words (``LANE_FIFO_DEPTH`` of 3 and two
  output registers), so more than 5 words pushed and not popped fail.
* The 16-cycle read of a lane is checked with each mask word granted 1 to 6
  edges after ``out_push_mask``, or one edge later when a color word takes
  that edge. The interface sets the round trip for color words only, and a
  late mask grant holds the next tile's beat 15.

Results
-------

These results come from the RTL with ``LANE_FIFO_DEPTH`` 3. Every run was built
by Verilator and also run in the four-state simulator, with the same results.
The rows marked release 1.1 come from the patched copy that ``make eco-bench``
builds, where the other 11 top runs give the same figures as below except
the power virus's window, 257 ns to 581 ns.
In Verilator the 11 top runs take 1.2 s together and the 7 lane runs 0.1 s,
after a build of about 1 minute for the top and 10 s for the lane.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - run
     - result
     - figure
   * - top ``test=uniform_stream``
     - pass
     - ``top_lane_read_cycles`` 16 (16 for every lane), ``uniform_tile_cycles``
       36
   * - top ``test=distinct_stream``
     - pass
     - ``distinct_tile_cycles`` 132
   * - top ``test=random +seed=1``
     - pass
     - 40 tiles, 232 bursts, 14 bursts outstanding at most
   * - top ``test=random +seed=2``
     - pass
     - 40 tiles, 228 bursts, 16 bursts outstanding at most
   * - top ``test=errors``
     - pass
     -
   * - top ``test=power_virus``
     - pass
     - ``power_virus_tile_cycles`` 36, window 261 ns to 585 ns (release 1.0;
       257 ns to 581 ns on release 1.1's patched copy)
   * - top ``test=reset_clk``
     - pass
     -
   * - top ``test=reset_ring``
     - pass
     - writes cut 1.7 ns or more after the node takes them are done, earlier
       ones are not
   * - top ``test=ring``
     - pass
     -
   * - top ``test=short_reset``
     - pass
     - error for headers up to edge 1 and OK from edge 2, at every phase and
       both widths
   * - top ``test=vectors``
     - pass
     -
   * - top ``test=lopsided_stream`` (release 1.1)
     - pass
     - ``lopsided_tile_cycles`` 57.50 (lane 0 55.00, lane 3 57.50, lane 7
       55.25), ``lopsided_pair_tile_cycles`` 62, lanes 0 to 3 84
   * - top ``test=lopsided_stream`` on release 1.0's RTL
     - fail, as it must
     - lane 0 63.50, lane 3 65.00, lane 7 64.00, lanes 0 and 7 64.00, lanes
       0 to 3 84, so four bounds are exceeded
   * - lane read check (``make check-lane-read``)
     - pass
     - ``lane_read_empty_store_cycles`` 16, ``lane_read_after_store_cycles`` 20
   * - lane ``test=latency``
     - pass
     - ``lane_max_latency`` 6
   * - lane ``test=uniform_read``
     - pass
     - ``lane_uniform_read_cycles`` 16
   * - lane ``test=full_store``
     - pass
     - ``lane_max_latency`` 6
   * - lane ``test=random +seed=1``, ``+seed=2``
     - pass
     - 5 words held in the store at most
   * - lane ``test=reset``
     - pass
     -
   * - lane ``test=power_virus``
     - pass
     - ``lane_power_virus_tile_cycles`` 17

With ``LANE_FIFO_DEPTH`` 2, ``test=uniform_read`` failed. The store then
held 4 words, and a tile with one color per pixel took 19 cycles to read with
a round trip of 6 edges (16 at 1 and 2 edges, 17 at 3 and 4, 18 at 5), as
Holm-TWE specification predicts in Store depth. The top streams still reached 36
and 132 cycles a tile at that depth.

Each check was seen to fail at least once. A scratch copy of each testbench
placed a fault layer between ``dut`` and the testbench, and each of 48 faults
made its run fail with the matching message, while the same copies passed
without a fault. The faults were a flipped W or ``out_data`` bit, a lost
WLAST, a wrong AWLEN, AWADDR, AWSIZE or WSTRB, AWVALID dropped or AWADDR
changed while waiting, a W burst without its AW, an AW before its command, a
wrong ``tb_done_rows`` or ``tb_done_error``, an extra ``tb_done_valid``,
readies that stay high in reset or fall an edge late, a ``tb_ready`` that
follows ``tb_valid``, BREADY low for a cycle, AWCACHE that ignores CONTROL, a
missing, late, wrong-kind or corrupted ring answer, a lost middle flit, an
undecremented hop count, ``ring_out_valid`` in reset, a gap on W every 36
cycles, an outstanding limit of 8 in the checker, a late ``out_push`` or
``out_push_mask``, extra pushes, masks and ``out_valid`` pulses, a wrong
``out_push_rows``, a lost ``out_valid``, a ``tb_ready`` gap in a uniform tile,
and unknown values. A corrupted and a missing ``tests/cases`` made
``test=vectors`` fail, and a wrong mask or burst rule made the model's
self-test fail.

The checks of the reset window, the lane read at the top, the rate after W
back-pressure and the cut writes were seen to fail too. The lane read took 17
cycles for lanes 3 and 4 on the RTL in which the drain's arbiter took their
credit a cycle late. A copy of the design with one more flop in the node's
view of the ``clk`` reset answered a write with its header at edge 2 with
error. Mutants of the sign-off that end the node's view of the ``clk`` reset
an edge early, or let the ``clk`` side serve a request before the node has
seen the reset, failed ``test=short_reset`` with an OK answer at edge 1 and
with a write answered with error that had changed CONTROL. A mutant that keeps
the AXI writer's count of rows in flight 2 too high once W has drained made
the uniform stream after back-pressure take 110 cycles a tile. A fault layer
in a copy of the testbench that changed the first or the second CONTROL read
after a cut write made ``test=reset_ring`` fail. In the lane testbench, two
mutants of the reservation that lower ``tb_ready`` too early failed
``test=uniform_read`` at round trips of 2 and 5 edges and with drawn round
trips as well as at 6 edges.

Not covered
-----------

* The 32-bit counters are not run to their wrap.
* ``scan_en``, ``scan_in`` and ``scan_out`` are held at 0 and not checked. The
  scan shift simulation covers the chains.
* No run checks that the encoder refuses a fifth command while four are
  queued, only that it takes four before any beat.
* The ring master's rule of one request in flight binds the chip's master,
  and the testbench only checks that its own peer keeps it.
* Some mutants of the sign-off change no port, so no run can catch them:

  * A clock gate held open during reset in front of a data register without
    reset, such as the lane's input data register, its equality stage, a FIFO
    entry or an output word register. The register only loads more often, and
    its content is never used before a beat or a push writes it. For an output
    word register, the lane's ``out_data`` differs while ``out_valid`` is low,
    which the lane output protocol leaves open.
  * The write enable of a staging SRAM stuck high. The SRAM then writes the
    write bus into each row that the AXI writer reads, after the read. Every
    row of a bank is written again for the next tile before it is read again.
  * The ``clk`` side's view of ``ring_rst_n`` stuck high. The ``clk`` side
    then also serves a write that a ring reset cuts less than two ``clk``
    cycles after the node has raised it, which it otherwise drops. The
    interface allows both, since a cut access is done completely or not at
    all.

* A lane mutant that lowers ``tb_ready`` when a word is popped in the cycle in
  which the input beat completes a word, and the store would then be exactly
  full, is not caught. The store still never overflows. A tile with one color
  per pixel that starts with an empty store never fills the store that far,
  whatever the drain does, so its 16-cycle read is the same. After a tile
  whose words are still in the store, Tile-buffer data port allows up to 20
  cycles, and the lane read check (``make check-lane-read``) measures 20 on
  the lane as built and 20 with the mutant, which reads some tiles 1 cycle
  slower inside that bound (Holm-TWE mutant survivors, Reservation survivor).
  A tighter bound for each tile kind would test the lane's own gaps rather
  than the interface, so the mutant is left as a survivor.

* The testbench sees the drain's oldest-tile-first rule only through rate.
  The grant order never changes a block, and the oldest tile's flag falls back
  into step within two tiles, so a mutant that only leaves the flag without
  reset changes no figure of any run.
