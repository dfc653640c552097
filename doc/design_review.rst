Holm-TWE design review
======================

The specification was reviewed before any design work by working concrete
cases through it and recomputing its budgets: area and pin counts against the
floorplan, timing across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case
were kept. Each one was fixed in the specification, and no requirement was
eased.

A run marked "testbench" is one of the self-checking runs of the testbench. A
run marked "layout" becomes possible once the floorplan and placement of that
level exist.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 22 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - run
   * - R1
     - high
     - The reservation counted one word per beat up to L4 behind a registered
       ``tb_ready``. A tile with one color per pixel then took 24 to 40 cycles
       to read at depth 2 and 48 or more at depth 1, so the lane fell behind
       the drain's 36 cycles a tile.
     - Exact reservation from the distinct-color flags, with one word only for
       the beat not yet seen. ``LANE_FIFO_DEPTH`` is chosen among the depths
       that meet the 16-cycle read and the sustained rates, nearest 28,000
       cells.
     - Lane bench, 16-cycle read with a round trip of 6 edges. Top bench,
       uniform and distinct streams (36 and 132 cycles a tile).
     - testbench
   * - R2
     - high
     - Neither the flush word nor the mask word was reserved. With 33 colors in
       a tile and a full FIFO at its end, beat 0 of the next tile reached the
       packer with no free word and waited 13 to 15 cycles against the limit
       of 7, or a word was lost.
     - Beat 15 reserves two words. The mask word has its own register, and the
       next beat 15 waits until it is free. ``tb_ready`` is low for one cycle
       after beat 15, which gives the flush word its own write cycle.
     - Lane bench, tile ends into a full store with a stalled drain, latency
       measured at ``out_push`` for every word (at most 7).
     - testbench
   * - R3
     - high
     - Grants for the next tile waited until the whole bank was free. With 7 to
       9 cycles from grant to write, two uniform tiles took 79 cycles (39.5 a
       tile against 36) and all-distinct tiles 135.5 against 132.
     - Bank release by region. The writer starts a bank as soon as the tile's
       last write is in.
     - Top bench, uniform and distinct streams, figures
       ``bench_uniform_tile_cycles`` (at most 36) and
       ``bench_distinct_tile_cycles`` (at most 132).
     - testbench
   * - R4
     - medium
     - The two masks of a header pair entered lane 1's chain register in the
       same cycle, both in bits 255:0, so one was lost or both were ORed, and
       s_k rode on the data word. A lane granted on two consecutive cycles
       with an edge-triggered grant popped one word for two grants.
     - The odd lane's chain stage moves its mask to bits 511:256 and the pair
       is merged in the chain. s_k travels on ``out_push_rows``. Every cycle
       with a grant high pops one word.
     - Top bench, mixed tiles with different s_k in a pair, compared with the
       model. A lane granted on consecutive edges.
     - testbench
   * - R5
     - medium
     - ``tb_ready``, ``tb_flush_ready`` and ``axi_bready`` came from flops with
       a synchronous reset and were still high at the edge where ``rst_n``
       arrived, so a transfer was taken and then cleared.
     - Every ready and every AXI valid at the top's ports is gated by its
       domain's asynchronously asserted internal reset.
     - Top bench, each reset asserted between two edges during a transfer, no
       transfer completes.
     - testbench
   * - R6
     - medium
     - A stage whose clock gate was off during a stall kept its fill position
       and partial word through a synchronous reset, so the first tile after
       reset was packed behind stale colors.
     - The reset forces every clock gate open.
     - Top bench, reset in mid-tile while a lane is stalled, then a tile
       compared with the model. Netlist runs from random start states.
     - testbench
   * - R7
     - high
     - A reset of ``clk`` alone in mid-burst dropped WVALID without a
       handshake and left the fabric waiting for the rest of the burst. Late
       responses of the old tile were counted for the next one.
     - The AXI port belongs to the ``clk`` reset domain and the fabric resets
       its side with ``rst_n``. A reset drops every tile in flight without
       ``tb_done_valid``. The integration notes say so.
     - Top bench, ``rst_n`` in mid-burst with the L2 model's port reset
       together, then the next tiles compared with the model.
     - testbench
   * - R8
     - medium
     - Across a reset of one domain the ring handshake had no outcome. A packet
       for the node while ``clk`` was in reset was never answered, read data
       could be sampled while being cleared, and a request held across the
       reset was performed twice.
     - Each domain's reset state is synchronized into the other. While
       ``clk`` is in reset the node answers its own requests with an error,
       and a request held across a reset is ignored until the other side
       drops it.
     - Top bench, each reset alone in the middle of a ring access, and a ring
       access in the first cycle after each reset ends.
     - testbench
   * - R9
     - medium
     - SLVERR and DECERR responses were counted like OKAY, so ``tb_done``
       reported an incomplete block as written.
     - ``tb_done_error`` is the OR of BRESP[1] over the tile's bursts, and a
       sticky register holds the first failing tile's address.
     - Top bench with error responses from the L2 model.
     - testbench
   * - R10
     - high
     - The lanes abutted the north edge, where the top had no rows, so the
       4,244 north ports had no port buffer, which sign-off requires at every
       digital port.
     - A row of top cells about 5 um high along the north edge holds the port
       buffers, and the lane's tile-buffer budget includes the buffer's delay.
     - Sign-off electrical check of the top. Floorplan check of pin sides and
       the north row.
     - layout
   * - R11
     - medium
     - The lane was counted at 4,400 flops. The stage table needs about 5,400,
       which with 22,000 other cells fills a 69 um by 110 um lane to about 56%
       before clock tree and repair, and four chains would each exceed 1,300
       flops.
     - The lane is planned at about 9,000 um2 (78 um by 116 um) with 5 chains,
       and the strip at about 885 um by 145 um. The first synthesis sets the
       outline at 52%.
     - Utilization of the placed lane in the floorplan check. Chain lengths in
       the scan shift simulation.
     - layout

Second reading
--------------

A second reading of the fixed specification raised five more points. Each is
now settled by a rule in Holm-TWE specification, and where the ports see it, in
Holm-TWE interface.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 22 8

   * - id
     - severity
     - failing case
     - done
     - covered by
     - run
   * - S1
     - high
     - With early release the drain writes a bank while the AXI writer still
       reads it, and both need the single port of the same SRAM in one cycle.
       Nothing said which one waits.
     - A word is granted only when its row has been read and the bank's
       remaining reads are due to finish before it lands. A write takes the
       SRAM from a read that meets it, and the read waits (specification,
       Staging and bank release).
     - Top bench, mixed streams with AXI back-pressure, compared with the
       model. Uniform and distinct streams without back-pressure, with no
       idle cycle on W.
     - testbench
   * - S2
     - high
     - At the last beat of a tile with one color per pixel the reservation
       must cover beat 11's word in flight, the unseen beat 14, and beat 15
       with its flush word, 4 words in all. A store of 3 words or fewer
       cannot read the tile in 16 cycles.
     - The store is the FIFO and two output word registers that the
       reservation counts, and the unused skid register of L1 is removed. The
       depth then follows from the drain's round trip, and depth 3 also has to
       fit five scan chains (specification, Reservation, Store depth and Scan
       chains).
     - Lane bench, 16-cycle read with a round trip of 6 edges. Scan shift
       simulation for the chain lengths.
     - testbench, layout
   * - S3
     - medium
     - A ``clk`` reset shorter than a ``ring_clk`` period can fall between two
       ``ring_clk`` edges, so a synchronizer that samples it misses it and the
       node serves a request from cleared registers instead of answering with
       an error.
     - The ring sees the ``clk`` reset through a reset synchronizer on
       ``ring_clk`` whose asynchronous clear is ``rst_n`` (specification,
       Resets).
     - Top bench, an ``rst_n`` pulse shorter than a ``ring_clk`` period during
       a ring access, answered with an error.
     - testbench
   * - S4
     - high
     - After a ``clk`` reset the lanes start again at beat 0. A tile buffer
       that carries on with a partly sent tile shifts every later tile by the
       beats it had sent, and its queued commands no longer match the tiles.
     - The tile buffer resets with ``rst_n``, abandons partly sent tiles and
       queued commands, and starts every lane at beat 0 with new commands
       (specification, Resets, and the integration notes).
     - Top bench, ``rst_n`` in mid-tile with the tile-buffer model reset
       together, then new tiles compared with the model.
     - testbench
   * - S5
     - medium
     - A node has no slot for its answer while it passes another packet, so
       two requests in flight on the ring can make two packets collide.
     - The ring master keeps one request in flight on the whole ring and waits
       for the answer (specification, Register ring, and the integration
       notes).
     - The top bench's ring peer keeps to the rule. The rule binds the chip's
       ring master, so no run inside the design can check it.
     - testbench
