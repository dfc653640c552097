Holm-TWE design review
======================

The specification was reviewed before any design work by working concrete
cases through it and recomputing its budgets: area and pin counts against the
floorplan, timing across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case
were kept. Each one was fixed in the specification, and no requirement was
eased.

The covering runs are named as Holm-TWE verification names them. A top run is
a run of the top testbench and a lane run one of the lane testbench. Every
testbench run named here was last made on the RTL of commit dd2d3d8 with the
testbenches of commit 9d4935c, and passed (``BENCH PASS``) in Verilator and in
the four-state simulator. Layout checks are named by the make target or the
sign-off check that makes them.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 25 26 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R1
     - high
     - The reservation counted one word per beat up to L4 behind a registered
       ``tb_ready``. A tile with one color per pixel then took 24 to 40 cycles
       to read at depth 2 and 48 or more at depth 1, so the lane fell behind
       the drain's 36 cycles a tile.
     - Exact reservation from the distinct-color flags, with one word only for
       the beat not yet seen. ``LANE_FIFO_DEPTH`` is 3, the depth nearest
       28,000 cells among those that meet the 16-cycle read and the sustained
       rates.
     - Lane ``test=uniform_read`` (``lane_uniform_read_cycles`` 16). Top
       ``test=uniform_stream`` (``top_lane_read_cycles`` 16 for every lane,
       ``uniform_tile_cycles`` 36) and ``test=distinct_stream``
       (``distinct_tile_cycles`` 132).
     - passed
   * - R2
     - high
     - Neither the flush word nor the mask word was reserved. With 33 colors in
       a tile and a full FIFO at its end, beat 0 of the next tile reached the
       packer with no free word and waited 13 to 15 cycles against the limit
       of 7, or a word was lost.
     - Beat 15 reserves two words. The mask word has its own register, and the
       next beat 15 waits until it is free. ``tb_ready`` is low for one cycle
       after beat 15, which gives the flush word its own write cycle.
     - Lane ``test=latency`` and ``test=full_store``, which measure the latency
       at ``out_push`` for every word (``lane_max_latency`` 6, at most 7).
     - passed
   * - R3
     - high
     - Grants for the next tile waited until the whole bank was free. With 7 to
       9 cycles from grant to write, two uniform tiles took 79 cycles (39.5 a
       tile against 36) and all-distinct tiles 135.5 against 132.
     - Bank release by region. The writer starts a bank as soon as the tile's
       last write is in.
     - Top ``test=uniform_stream`` and ``test=distinct_stream``, whose figures
       the sign-off goals ``bench_uniform_tile_cycles`` (at most 36) and
       ``bench_distinct_tile_cycles`` (at most 132) hold. Top
       ``test=power_virus`` (``power_virus_tile_cycles`` 36).
     - passed
   * - R4
     - medium
     - The two masks of a header pair entered lane 1's chain register in the
       same cycle, both in bits 255:0, so one was lost or both were ORed, and
       s_k rode on the data word. A lane granted on two consecutive cycles
       with an edge-triggered grant popped one word for two grants.
     - The odd lane's chain stage moves its mask to bits 511:256 and the pair
       is merged in the chain. s_k travels on ``out_push_rows``. Every cycle
       with a grant high pops one word.
     - Top ``test=random +seed=1`` and ``+seed=2`` (lanes of different sizes
       within a pair) and ``test=vectors``, compared with the model. Lane
       ``test=uniform_read``, whose idle drain grants on consecutive edges, and
       lane ``test=random``.
     - passed
   * - R5
     - medium
     - ``tb_ready``, ``tb_flush_ready`` and ``axi_bready`` came from flops with
       a synchronous reset and were still high at the edge where ``rst_n``
       arrived, so a transfer was taken and then cleared.
     - Every ready and every AXI valid at the top's ports is gated by its
       domain's asynchronously asserted internal reset.
     - Top ``test=reset_clk`` (each ready and valid falls at once during a
       transfer), ``test=reset_ring`` (``ring_out_valid``) and
       ``test=short_reset``.
     - passed
   * - R6
     - medium
     - A stage whose clock gate was off during a stall kept its fill position
       and partial word through a synchronous reset, so the first tile after
       reset was packed behind stale colors.
     - The reset forces every clock gate open.
     - Top ``test=reset_clk`` (a second reset while the lanes are stalled in
       mid tile, then tiles compared with the model). Lane ``test=reset``.
       The sign-off check ``gatesim``, which runs the top testbench on a
       level's synthesized and routed netlists from three random start states
       and from all ones.
     - testbench runs passed, ``gatesim`` passed on the lane and not run on
       the top
   * - R7
     - high
     - A reset of ``clk`` alone in mid-burst dropped WVALID without a
       handshake and left the fabric waiting for the rest of the burst. Late
       responses of the old tile were counted for the next one.
     - The AXI port belongs to the ``clk`` reset domain and the fabric resets
       its side with ``rst_n``. A reset drops every tile in flight without
       ``tb_done_valid``. The integration notes say so.
     - Top ``test=reset_clk``, with ``rst_n`` in mid-burst and the L2 model's
       port reset together, then the next tiles compared with the model.
     - passed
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
     - Top ``test=reset_clk``, ``test=reset_ring`` (16 CONTROL writes cut at
       every step of the handshake), ``test=short_reset`` and ``test=ring``.
     - passed
   * - R9
     - medium
     - SLVERR and DECERR responses were counted like OKAY, so ``tb_done``
       reported an incomplete block as written.
     - ``tb_done_error`` is the OR of BRESP[1] over the tile's bursts, and a
       sticky register holds the first failing tile's address.
     - Top ``test=errors``.
     - passed
   * - R10
     - high
     - The lanes abutted the north edge, where the top had no rows, so the
       4,244 north ports had no port buffer, which sign-off requires at every
       digital port.
     - A row of top cells 5.4 um high along the north edge holds the port
       buffers, and the lane's tile-buffer budget includes the buffer's delay.
     - ``make check-floorplan`` (pin sides and the north row) on the placed
       top, with 4,238 north port buffers held under their pins. The sign-off
       check ``electrical`` of the routed top.
     - floorplan check passed, ``electrical`` not run (top not routed)
   * - R11
     - medium
     - The lane was counted at 4,400 flops. The stage table needs about 5,400,
       which with 22,000 other cells fills a 69 um by 110 um lane to about 56%
       before clock tree and repair, and four chains would each exceed 1,300
       flops.
     - The lane has 5 chains, and the first synthesis sets the outline at 52%.
       At depth 3 this gave 68.688 um by 98.280 um for 6,464 flops, and a
       strip of 792.4 um by 128.5 um.
     - ``make check-floorplan`` (lane utilization 54.3% placed, 52% at the
       floorplan). Chain lengths traced in the routed lane (1,292 and 1,293
       flops). The scan shift simulation through every chain.
     - floorplan check and chain trace passed, scan shift simulation not
       run yet

Second reading
--------------

A second reading of the fixed specification raised five more points. Each is
now settled by a rule in Holm-TWE specification, and where the ports see it, in
Holm-TWE interface.

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 25 26 10

   * - id
     - severity
     - failing case
     - outcome
     - covered by
     - result
   * - S1
     - high
     - With early release the drain writes a bank while the AXI writer still
       reads it, and both need the single port of the same SRAM in one cycle.
       Nothing said which one waits.
     - Rule settled, and writes win. A word is granted only when its region
       has been read and the bank's remaining reads and the writes in flight
       into it are at most 8. A write takes the bank from a read that meets
       it, and the read waits a cycle (specification, Staging and bank
       release).
     - Top ``test=random +seed=1`` and ``+seed=2``, mixed tiles with AW and W
       back-pressure, compared with the model. A counter bound into staging
       in a scratch build found 128 and 137 reads that waited for a write in
       these runs, and none in ``test=distinct_stream``. Top
       ``test=uniform_stream`` and ``test=distinct_stream`` keep W at 36 and
       132 cycles a tile without back-pressure.
     - passed
   * - S2
     - high
     - At the last beat of a tile with one color per pixel the reservation
       must cover beat 11's word in flight, the unseen beat 14, and beat 15
       with its flush word, 4 words in all. A store of 3 words or fewer
       cannot read the tile in 16 cycles.
     - Fixed. The store is the FIFO of depth 3 and two output word registers
       that the reservation counts, 5 words in all, and the unused skid
       register of L1 is removed. The lane's 6,464 flops fit five chains of
       at most 1,293 (specification, Reservation and Store depth).
     - Lane ``test=uniform_read`` (round trips of 1 to 6 edges,
       ``lane_uniform_read_cycles`` 16). Top ``test=uniform_stream``, which
       reads a uniform tile through each lane alone (``top_lane_read_cycles``
       16 for every lane).
     - passed
   * - S3
     - medium
     - A ``clk`` reset shorter than a ``ring_clk`` period can fall between two
       ``ring_clk`` edges, so a synchronizer that samples it misses it and the
       node serves a request from cleared registers instead of answering with
       an error.
     - Fixed. The ring sees the ``clk`` reset through a reset synchronizer on
       ``ring_clk`` whose asynchronous clear is ``rst_n`` (specification,
       Resets).
     - Top ``test=short_reset``, with ``rst_n`` pulses of 1.3 ns to 8.8 ns
       during ring reads and the error window of Holm-TWE interface, Resets,
       checked edge by edge.
     - passed
   * - S4
     - high
     - After a ``clk`` reset the lanes start again at beat 0. A tile buffer
       that carries on with a partly sent tile shifts every later tile by the
       beats it had sent, and its queued commands no longer match the tiles.
     - Settled in Holm-TWE interface, Resets. The tile buffer resets with
       ``rst_n``, abandons partly sent tiles and queued commands, and starts
       every lane at beat 0 with new commands.
     - Top ``test=reset_clk``, with ``rst_n`` in mid-tile and the tile-buffer
       model reset together, then new tiles compared with the model.
     - passed
   * - S5
     - medium
     - A node has no slot for its answer while it passes another packet, so
       two requests in flight on the ring can make two packets collide.
     - Settled. The ring master keeps one request in flight on the whole ring
       and waits for the answer (specification, Register ring, and the
       integration notes).
     - The top testbench's ring peer keeps to the rule and asserts it in every
       run with ring traffic. The rule binds the chip's ring master, so no run
       inside the design can check it.
     - passed (the peer's assertion)

Sign-off checks of function
---------------------------

The sign-off checks ``lock``, ``design``, ``bench`` and ``mutants`` passed on
both levels, on the RTL and testbenches of commit 9d4935c. The lane's
``bench`` runs the lane where it stands in the top testbench.

=====  ==========================  ==========================
level  mutants caught              control mutants caught
=====  ==========================  ==========================
top    27 of 30 (3 equivalent)     20 of 20
lane   29 of 30                    18 of 20
=====  ==========================  ==========================

The whole sign-off of the routed lane also passed ``gatesim`` on all 11 runs,
from every start state, on the synthesized and the routed netlist.

Not yet run
-----------

* The sign-off check ``gatesim`` (R6) of the top, which needs the routed top.
* The sign-off check ``electrical`` of the top (R10), which needs the routed
  top.
* The scan shift simulation through every chain (R11). The lane's chains
  have only been traced by connection.

Review of the ECO drain_order
-----------------------------

Release 1.1 changes the drain arbiter of the routed top of release 1.0 by a
functional ECO (Holm-TWE specification, Drain). The plan of the ECO was read
against the released arbiter and the sign-off rules, and cases were worked
through it. The oldest-tile-first rule only narrows the arbiter's choice to
requests that are already legal, and the grant order never changes a block,
so the rule is functionally safe. Four faults of the plan were fixed, and no
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 25 26 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - E1
     - high
     - The bank qualifier (an AND per requester, a 12-input OR and a select)
       stood in series ahead of the round-robin pick, about 4 gate levels or
       120 to 145 ps at SS against the top's 54.4 ps of slack. The fallback of
       registering an XNOR gained nothing, since the XNOR is not on the path.
     - The pick is four priority searches side by side over masked copies of
       the requests (oldest bank above the pointer, oldest bank, other bank
       above the pointer, other bank) and a 4:1 priority select, about one
       gate level more. The arbiter's slack is read on the release's routed
       layout and on the patched synthesized netlist before any layout work.
     - ``make eco-arbiter-paths``: worst arbiter setup path 61.1 ps on the
       release's routed layout, 143.7 ps on the release's synthesized
       netlist and 132.0 ps on the patched one (ideal clocks, no wires). The
       ECO's sign-off timing in both modes at both corners.
     - passed: the ECO's sign-off ``slack`` 42 of 42, worst setup +49.3 ps at SS, the arbiter's ``room_b[3]`` +58.0 ps by sign-off and +31.9 ps by the flat own check
   * - E2
     - medium
     - The top testbench has 11 runs and sign-off allows 12. Three new runs
       made 14, and the ECO's ``design`` check failed.
     - One new run, ``test=lopsided_stream``, with a back-pressured phase
       after its measured tiles. The lopsided stream with a ``clk`` reset
       while the oldest bank is B joins ``test=reset_clk``.
     - ``design`` check of ``holm_twe_drain_order``. ``test=lopsided_stream``
       and ``test=reset_clk`` compare every block with the model.
     - passed: ``design`` 14 of 14 with 12 runs, ``bench`` 16 of 16
   * - E3
     - medium
     - A pair goal of 64 cycles equals release 1.0's mean, and any grant order
       gives correct blocks, so a mutant with the flag stuck at bank A passes
       every run and the unchanged arbiter meets the goal. The top's mutant
       score already sits at its bar (26 of 30).
     - Pair goal at most 63. ``test=lopsided_stream`` fails when a stream's
       mean exceeds its bound (58 for one dense lane, 63 for lanes 0 and 7,
       84 for lanes 0 to 3), so rate faults are caught. The two top
       sign-offs run one after the other.
     - ``mutants`` of ``holm_twe_drain_order``, the goals
       ``bench_lopsided_tile_cycles`` and ``bench_lopsided_pair_tile_cycles``,
       and ``test=lopsided_stream`` failing on release 1.0's RTL.
     - passed: goals 57.5 and 62, mutants 26 of 30 and control 20 of 20; release 1.0's RTL fails the run at 65 and 64
   * - E4
     - low
     - The stage repaired timing after fill on a routed layout, where new
       buffers find no free site, and a resize outside the arbiter moves a
       cell that the ``frozen`` check of placement then reports.
     - The stage removes fill, replaces the cones, places, repairs, reroutes
       incrementally and fills last. Repair sizes only new cells, with the
       released cells held.
     - ``frozen``, ``routing`` and ``drc`` of ``holm_twe_drain_order``.
     - passed: ``frozen`` 6 of 6 (0 released cells moved or resized), ``routing`` 5 of 5, ``drc`` 3 of 3 on 208 of 1,040 windows

The results of E1 to E4 come from the sign-off run of ``holm_twe_drain_order``
and the own checks in ``make signoff`` on commit 7c81847, and from ``make
eco-bench-release`` (``runs/eco_drain_order.rst``).

Review of the lane power recovery
---------------------------------

Release 1.2 respins the lane for power inside release 1.1's routed top, with
the lane's abstract as released (Holm-TWE architecture, lane power recovery).
The plan's power arithmetic was read against the way sign-off counts a
hardened block: the top counts each of the eight lanes at the lane run's own
``power_mw``, so a lane at 6.0 mW leaves the strip at about 153.1 mW, inside
153.2. The setup floor of 40 ps in the lane leaves about 30 ps in flat timing,
which reads the lane's paths about 9 ps worse. Three faults of the plan were
fixed, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 25 26 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - P1
     - high
     - The top's tree was balanced against the released lane's insertion
       (101 to 126 ps at FF over 7 levels, about 17 ps a level). A lane tree
       one level shorter clocks every lane register about 17 ps earlier
       against the frozen top, so lane-to-top hold (``out_valid``,
       ``out_data``, ``tb_ready``) loses 17 ps against +9.8 ps in sign-off and
       +7.9 ps flat. The lane's own sign-off cannot see it, since its port
       budgets count from its own mean arrival.
     - The lane's mean clock arrival stays within 5 ps of release 1.0's at SS
       and FF (goals on ``clock_latency_ns`` and
       ``clock_arrival_clk_func_FF_ns``), the respun views' input hold and
       least clock-to-output arcs are compared with release 1.0's within 5
       ps before the top is signed off (``make power-compare-views``), a
       shorter tree is allowed only with its insertion restored at the root,
       and the LEF must equal release 1.0's (``make power-lef-lane``).
     - Goals of ``twe_lane_power``; the view comparison; ``holm_twe_power``
       timing and flat timing in both modes.
     - passed: lane arrival 206.1 and 122.3 ps (goals 201.3 to 211.3 and 117.5 to 127.5), arcs within 3.23 ps, LEF equal; top sign-off hold +9.8 ps, flat hold +6.2 ps at FF in both modes
   * - P2
     - medium
     - The top's layout is release 1.1's ECO DEF and its ``[frozen]`` start
       is the same DEF, so sign-off stops with "frozen.start is the final
       layout itself" and the check that cannot run fails every run of
       ``holm_twe_power``.
     - The plan named release 1.1's ECO database as the layout, with the
       ECO's DEF as the start. Sign-off cannot read that database ("incompatible
       database schema revision 0.139 > 0.129"), so the configuration names
       a byte-for-byte copy of the DEF, ``frozen`` stays open with a
       ``tool:`` row in ``signoff/pending``, and ``make power-top-frozen``
       stands in: the top's DEF, database and netlist are release 1.1's byte
       for byte, and release 1.1's GDS matches its release checksum.
     - ``frozen`` (open, ``tool:``), ``macros`` of ``holm_twe_power``;
       ``power-top-frozen`` and its case with one cell moved.
     - open at ``frozen`` (``tool:``); ``power-top-frozen`` passed and its case failed as it must; ``macros`` 11 of 11. With the start moved to release 1.0's routed top and release 1.1's exceptions, ``frozen`` passed alone, 6 of 6 (build of 3e0b8ba), and the ``tool:`` row is gone
   * - P3
     - low
     - The plan said the locked ``tb/`` keeps every bound, but the lopsided
       bounds live in the ECO's testbench patch, which was not locked.
     - The ECO's two patches are locked beside ``tb/`` and ``rtl/``.
     - Sign-off's ``lock`` check.
     - passed: ``lock`` 2 of 2 in both runs

The results of P1 to P3 come from the sign-off runs of ``twe_lane_power``
and ``holm_twe_power`` and the own checks of release 1.2, made step by step on
the build of commit 75cf792 and again in one ``make signoff`` in a fresh clone
of commit 4cc0c2e, with the same results (``runs/release_1_2.rst``).

Review of the 1.1 GHz grade (after release 1.2)
-----------------------------------------------

Release 1.3 is a 1.1 GHz grade of release 1.1's design, both levels laid out
anew at 909 ps with their abstracts kept (Holm-TWE architecture, a 1.1 GHz
grade). The plan's budgets were recomputed at 909 ps: the port roundings leave
the block's share smaller in every case (409.05 to 410, 454.5 to 455, 499.95
to 500 ps). Three faults of the plan were fixed, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 25 26 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - G1
     - high
     - The grade named the released design files, whose ``clk`` has a period
       of 1.0 ns. Sign-off runs every bench at the design file's period and
       requires the power run within 1% of the SDC's, so ``power`` fails in
       ``twe_lane_fast`` at 1.000 against 0.909 ns, ``ir`` has no power, the
       top's ``levels`` follows, and the vectors and IR maps would be those of
       1.0 GHz.
     - The grade has its own design files, ``designs/twe_lane_fast.json`` and
       ``designs/holm_twe_fast.json``, with ``clk`` at 0.909 ns
       (``period_ns`` and ``target_ns``); the power virus window moves to
       about 237 to 532 ns, and the vectors run at 909 ps
       (``VECTOR_PERIOD_NS``).
     - ``power`` and ``ir`` of both grade runs; the window figures in
       ``runs/fast_grade.rst``.
     - passed: ``power`` 4 of 4 in both runs (the bench runs ``clk`` at 0.91 ns, the SDC 0.909), window 237 to 531 ns; ``ir`` 2 of 2, lane 0.109% and 0.116%, top 1.272% and 1.126%
   * - G2
     - medium
     - The locked ``max_delay_ns`` of 0.909 binds the longest
       ``set_max_delay`` in every mode, and the constraints bounded the two
       reset assertions as well as the two crossings at 1,000 ps. Making only
       the period and the port budgets variables leaves the resets at 1.0 ns,
       so ``sdc`` fails in both modes; a bound written as the mode's period
       gives ``shift`` 10 ns and fails the same way.
     - One variable, ``crossing_bound``, holds both resets and both
       crossings: 909 ps in the grade in both modes and 1,000 ps in the
       releases, stated in the specification and the integration notes.
     - ``sdc`` and ``slack`` of ``holm_twe_fast`` in both modes.
     - passed: ``sdc`` 23 of 23 and ``slack`` 42 of 42 of ``holm_twe_fast``, longest ``set_max_delay`` 0.909 ns; reset recovery +432.5 ps at SS
   * - G3
     - low
     - The released configurations carry ``shift`` entries for ``tb_`` and
       ``axi_`` and ``func`` entries for the chain ends at the 1.0 GHz values
       (0.45, 0.50, 0.55), while the constraints use one budget in both
       modes. Carried over, they fail against the grade's 0.410.
     - ``signoff/holm_twe_fast.toml`` gives those entries the grade's values
       (0.410, 0.455 and 0.500); the lane's follow from the top's floorplan
       (460 ps on the tile-buffer ports and chain ends,
       ``runs/lane_port_budgets.rst``).
     - ``sdc`` of both grade runs.
     - passed: ``sdc`` 20 of 20 of ``twe_lane_fast`` and 23 of 23 of ``holm_twe_fast``

The results of G1 to G3 come from the sign-off runs of ``twe_lane_fast`` and
``holm_twe_fast`` on the build of commit a72c982, and the fresh clone's
``make signoff`` (commit d95933d) and ``make release`` (commit b321476) gave
the same, with SIGNOFF PASS on both levels (``runs/fast_grade.rst``).

Review of the spare-cell base and the metal-only ECO (after release 1.3)
------------------------------------------------------------------------

Release 1.4 lays the 1.1 GHz grade out again with spare cell groups in both
levels, as the base for metal-only changes. The metal-only ECO reviewed with
it was ``ro_write_error`` (Holm-TWE architecture, spare cells and a
metal-only ECO), which no release has made. Release 1.5 is the ECO
``axi_wvalid``, reviewed in the next section. The group's 13 cells, the lane's margin of
36 spare flops under the chain limit, the seven release checksums and the
ECO's decode against the register map were recomputed and hold. The ECO takes
four gates of one group (XNOR2, OAI22, inverter, NAND2). Four faults of the
plan were fixed, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 25 26 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - S1
     - high
     - Release 1.4's layouts had no checksum. After it lands, a change to a
       shared flow file (the spare stage, a grade variable) lays out its lane
       again, and release 1.5's ``[frozen]`` table, which reads the top's DEF
       with ``twe_lane`` as one block, still passes while the eight lanes
       streamed into its GDS no longer match the base masks.
     - Release 1.4's lane and top GDS checksums join the seven
       (``RELEASE_SPARES_LANE_GDS`` and ``RELEASE_SPARES_TOP_GDS``), and
       ``make release-1.4-gds`` checks all nine before anything reads the
       base. Release 1.5 streams release 1.4's lane GDS as built, checked by
       its checksum.
     - ``make signoff`` showing nine checksums OK; release 1.5's GDS stream.
     - passed: ``make signoff`` in the fresh clone of commit 38a095a showed the nine checksums OK (base lane ``6066914c...``, top ``638476c2...``), as the step-by-step build did; release 1.5 streams the base's lane after the same check
   * - S2
     - medium
     - The plan clocked every spare flop in the ring's region on
       ``ring_clk``, but about 95 of the region's flops (``twe_ring_regs``:
       ``held_*``, ``answer_*``, ``control``, the handshake) are on ``clk``.
       The nearest ``clk`` spare flop would stand east of x = 32.9 um, and a
       fix in ``twe_ring_regs`` needing a register could only use a
       ``ring_clk`` flop, an unlisted crossing that ``crossings`` fails.
     - Each spare flop takes the clock of the registers around it: the group
       beside the register side has its flop on ``clk`` and the group beside
       the ring node on ``ring_clk``.
     - The spare check (clock of each spare flop against its eight nearest
       registers, and one flop of each clock in the band's west end);
       ``crossings`` of ``holm_twe_spares``.
     - passed: spare check, ``west_ring_clk`` flop on ``ring_clk`` and ``west_clk`` flop on ``clk``, each on its neighbours' clock; ``crossings`` 7 of 7 of ``holm_twe_spares``
   * - S3
     - medium
     - The north rows hold logic (the reset gates of ``tb_ready``, the gates
       that drive ``tb_flush_ready`` and ``tb_done_*``) but got no spares. On
       M1 to M4 alone, a fix there reaches a band group only through a 5.4 um
       channel and down the lane, about 290 um of M3 there and back, about
       236 ps of wire RC against about 0.47 ns inside the block for
       ``tb_ready`` at 0.909 ns.
     - The north rows get groups with flops on ``clk``, within 40 um of every
       north-row position. The plan's nine groups (one over each lane and one
       over the center) leave the rows over the center about 70 um from a
       group, so the grid is derived from the floorplan like the others: 12
       groups at a pitch of 65.9 um.
     - The spare check's distance rule over the north rows.
     - passed: spare check, north rows 36.85 um at worst of 40 (12 groups), band and center 29.78 of 30
   * - S4
     - low-medium
     - "At most 36 spare flops in a lane" did not hold the 1,300-flop limit
       per chain. The stitcher cuts the lane's flops into columns of 1,292 and
       1,293, leaving room for 7 or 8 spare flops in each chain; a 4 by 8 grid
       (32 groups) put 8 flops in one column and three chains at 1,301.
     - Spare flops are inserted before the chains are stitched, so the
       stitcher balances them, with 36 as the lane's total. The lane takes a
       4 by 6 grid, 24 flops.
     - The scan shift check and the floorplan and scan targets (chain
       lengths) of the base.
     - passed: lane chains of 1,297 and 1,298 flops (floorplan and scan targets 34 of 34), scan shift of both levels

The results of S1 to S4 come from one ``make signoff`` in a fresh clone of
commit 38a095a, with SIGNOFF PASS on ``twe_lane_spares`` and
``holm_twe_spares`` and the own checks 11 of 11 (``runs/spares.rst``).

Review of the ECO axi_wvalid (after release 1.4)
------------------------------------------------

Release 1.5 lets W lead AW by a metal-only change on release 1.4's routed top
(Holm-TWE specification, W ahead of AW). The review worked the writer through
W ahead of AW at the outstanding limit, at the 4 KB split, with a slave that
waits for WVALID under W back-pressure and with ``rst_n`` in mid traffic, and
traced the routed netlist around the changed gate. W order equals AW order,
the outstanding count covers every burst whose AW is accepted, and tying A1
low is the whole change: the gate's output feeds only the pop and the W valid,
and the nine registers left over (5 credit, 3 first marks, ``arrive_first``)
with their 47 gates reach no other register or port. Six low faults were
fixed, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 26 25 26 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - W1
     - low
     - A slave that answers each burst after its WLAST without waiting for
       the AW handshake (AXI3's rule) answers a third burst that the
       splitter has not issued yet, while AWREADY is held low. The outstanding
       count wraps and a stale tile flag is popped. Release 1.4 never met such
       a slave, because W waited for AW.
     - Holm-TWE interface, AXI write master, and the integration notes, L2
       fabric, state that a burst's response must follow both its AW
       handshake and its last W beat, and how far W can lead.
     - The bench's L2 slave answers only after both.
     - passed: every run of the patched bench
   * - W2
     - low
     - "The writer raises ``axi_awvalid`` without waiting for W" fails a
       check written from it: with WREADY held low the read of a tile stops
       after 4 rows, and the next tile's first AW waits until the tile before
       has been read.
     - The interface says that a burst's AW never waits for its own W beats
       and that the next tile's AWs wait for the tile before to be read.
     - The wording.
     - done
   * - W3
     - low
     - No run combined the waiting slave with W back-pressure, and no run
       asserted ``rst_n`` while W beats had been sent ahead of their AW.
     - ``test=errors`` adds three tiles with WREADY high half the time, and
       ``test=reset_clk`` a reset with AWREADY low while W leads.
     - The two phases.
     - passed: tiles done at edges 140, 220 and 276; reset with 20 W bursts
       sent and 19 AWs accepted, then 4 tiles checked
   * - W4
     - low
     - The ECO stage checked the layers of the two changed nets alone. The
       router also moved a jog of ``net35137`` on M2 to M4, and a neighbour
       pushed above M4 would only have failed at sign-off's ``frozen``.
     - The stage records the wires of every net near the gate and the tie
       and stops when one changes above M4, so the next tie is tried.
     - The stage's own check.
     - passed: 8,345 nets recorded, ``net35137`` moved on M1 to M4 alone
   * - W5
     - low
     - The ``[frozen]`` layers stopped at M9, while the technology also has
       V9 and Pad.
     - Both join the layers.
     - ``frozen``.
     - passed
   * - W6
     - low
     - The request words' crossing reason said that they are written at the
       edge that raises the request and held until the handshake ends. The
       address and write flag are written at the header and data bits 31:16 a
       flit later, and the word is replaced as the request falls.
     - The reasons and the comment in ``twe_ring_regs`` say that the words
       are written no later than the edge that raises the request, held until
       it falls and copied once by the register side.
     - ``crossings``.
     - passed

The results of W1, W4, W5 and W6 come from one ``make signoff`` in a fresh
clone of commit 0ae70d8, with SIGNOFF PASS on ``twe_lane_spares`` and
``holm_twe_axi_wvalid`` and the own checks 12 of 12, and the edges of W3 from
the patched bench at 909 ps on the build of the same commit
(``runs/axi_wvalid.rst``).
