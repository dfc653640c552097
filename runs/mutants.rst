Holm-TWE mutant survivors
=========================

The last whole sign-off runs of both levels left six mutants alive: three of
the lane's draw and three of the top's. Each was traced through the RTL and
held against Holm-TWE interface, to find a run that fails on it and passes on
the design as built. None was found: five change no value that the interface
fixes, and the sixth changes only a rate that the lane as built does not reach
either. The testbenches and their lists of runs are therefore unchanged, and
the mutants entries under Not covered in Holm-TWE verification now give these
reasons.

The counts below come from runs of the working tree on top of commit 319eb7f,
with ``--only design,bench,coverage,mutants -j 4``. The release case of the
lane was measured with a copy of ``signoff/twe_lane.toml`` without its
``[[extra_bench]]`` table, run from the project root, so that only the top
testbench, which tests the lane where it stands, counts.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 44 30

   * - level
     - number
     - draw
     - change, as in ``mutants.csv``
     - what it changes
   * - lane
     - 1
     - all
     - ``rtl/lane/twe_lane_output.v:36: '~rst_n' stuck at 0, in the logic of
       u_output.u_word_a_gate.enable``
     - ``out_data`` while ``out_valid`` is low
   * - lane
     - 93
     - control
     - ``rtl/lane/twe_lane_equality.v:71: '~rst_n' stuck at 0, in the logic of
       u_equality.u_stage_gate.enable``
     - no port
   * - lane
     - 96
     - control
     - ``rtl/lane/twe_lane_reservation.v:67: bit 0 of a constant inverted in
       'beat_words == 2'd1', in the logic of u_reservation.room_with_pop``
     - ``tb_ready`` low for a cycle when the store holds words of the tile
       before
   * - top
     - 17
     - all
     - ``rtl/lane/twe_lane_input.v:22: '~rst_n' stuck at 0, in the logic of
       u_lane2.u_input.u_data_gate.enable``
     - no port
   * - top
     - 20
     - all
     - ``rtl/top/twe_staging_ram.v:12: u_staging.u_ram_b0.write stuck at 1 at
       pin we_in of u_staging.u_ram_b2.u_sram``
     - no port
   * - top
     - 22
     - all
     - ``rtl/common/twe_sync.v:14: u_ring_regs.u_sync.first[1] stuck at 1
       (Yosys's $dff, pin Q, bit 1 of 3)``
     - whether a write cut by a ring reset is done

Clock gates held open in reset
------------------------------

Lane 1, lane 93 and top 17 take ``~rst_n`` out of the enable of a clock gate in
front of a data register without reset: the output word register A, the
equality stage and lane 2's input data register. A fourth of the same kind,
top 27 (``u_lane2.u_fifo.g_entry[2].u_entry_gate.enable``), was proved
equivalent in the whole run, but its proof gave no answer in the runs below
and it then counted as a survivor. In each case the register keeps its old
content through the reset instead of loading whatever its input holds.
Every reader of these registers is qualified by a valid flag or a pointer that
the reset clears, and the register is written by the first beat or push after
the reset before that flag is set, so no tile, word or handshake changes.

The one value that does change is the lane's ``out_data`` for lane 1. During
the reset the ``out_data`` register reloads from word register A, so the port
shows the last word loaded before the reset, instead of the word at the
store's input, until the first grant. ``out_valid`` is low throughout, and the
lane output protocol defines ``out_data`` only in the cycle after a grant. At
the top, the drain chain takes a lane's data only in that cycle.

Staging write enable
--------------------

Top 20 holds the write enable of SRAM b2 (bank B, bits 383:256) high. The SRAM
then also writes at every read of bank B, with the write bus on the read row.
The kit's model returns the old row on such a read, so the AXI writer still
sends the right data, and the row is overwritten after it has been read.
Every row that a tile reads from a bank (the 4 header rows and the s_k rows of
each lane) is written for that tile before the writer starts on it, and the
writer reads each row once, so the damaged row is never read. A reset of
``clk`` restarts the staging order at bank A, which does not change this.

Ring reset seen by ``clk``
--------------------------

Top 22 holds the ``clk`` side's copy of ``ring_rst_n`` high. Normally that copy
falls two ``clk`` edges after ``ring_rst_n``, and the register side then stops
taking and serving requests. The node lowers its request only at the next
``ring_clk`` edge, so with the mutant a request raised just before the ring
reset can still be taken and served until the fall of the request reaches the
``clk`` side, up to one ``ring_clk`` period later. A write cut by the ring
reset in that window is then done, and the node, being in reset, never
answers it. Resets allows a cut access to be done completely or not at all,
and ``test=reset_ring`` accepts both, so no run can tell. After the release
both versions are in the same state before the node can raise its next
request.

Reservation survivor
--------------------

Lane 96 makes ``room_with_pop`` use ``fits_one_more`` instead of ``fits`` when
the beat in the input register completes one word. ``tb_ready`` then falls for
a cycle when a word is popped at that edge and the store, with the beat being
accepted and the next one, would be exactly full (5 words). The store never
overflows, so only the lane's rate can show the mutant. The interface fixes
the lane's own rate only for a tile with one color per pixel, which is read at
16 consecutive edges with a drain that grants within 6 edges.

If the tile starts with an empty store, such an edge never comes, whatever
the drain does. Its words complete at beats 3, 7, 11 and 15. At beats 3, 7 and
11 at most two earlier words can be reserved. At beat 15 three can, but
``tb_ready`` is then low after the beat-15 handshake, so the store is counted
at 4 words, not 5. The lane testbench's ``test=uniform_read`` grants every
word 1 to 6 edges after its credit and passes with the mutant.

The edge comes when words of the tile before are still in the store. A scratch
copy of the lane testbench sent one tile of each kind and then a tile with one
color per pixel, 8 times for each kind and round trip, with an idle drain. It
printed the longest read of the second tile and how many of the 8 took more
than 16 cycles. The testbench draws random values as it runs, so the mutant's
tiles are not the same as the design's:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - tile before
     - 2 edges
     - 3 edges
     - 4 edges
     - 5 edges
     - 6 edges
     - mutant, 4 edges
   * - one color
     - 16, 0
     - 16, 0
     - 16, 0
     - 16, 0
     - 16, 0
     - 16, 0
   * - all-distinct
     - 16, 0
     - 16, 0
     - 16, 0
     - 16, 0
     - 16, 0
     - 16, 0
   * - dense
     - 16, 0
     - 16, 0
     - 16, 0
     - 16, 0
     - 17, 8
     - 17, 7
   * - sparse
     - 16, 0
     - 16, 0
     - 16, 0
     - 16, 0
     - 17, 8
     - 16, 0
   * - mixed
     - 16, 0
     - 17, 2
     - 17, 3
     - 19, 4
     - 18, 5
     - 18, 2
   * - near colors
     - 17, 1
     - 17, 3
     - 17, 2
     - 18, 1
     - 18, 3
     - 18, 5
   * - palette
     - 18, 1
     - 17, 2
     - 16, 0
     - 18, 4
     - 21, 6
     - 18, 4

The first five columns are the design as built. It reads the tile in up to 21
cycles after a sparse, dense, mixed, palette or near-color tile, with gaps at
beats 1 to 4 and 9, which are reservation stalls and not a wait for the mask
register. Read literally, Tile-buffer data port promises 16 cycles here too,
while the store-depth argument of Holm-TWE specification counts only the
tile's own words. A check of the read after such tiles would fail on the
design, and one limited to the cases that pass (dense tiles up to 5 edges, for
instance) would test the gaps of the design rather than the interface. So no
run was added. Once the interface states whether the
16-cycle read needs an empty store, the mutant is either out of reach or
caught by the read after a dense tile.

For release 1.1 the interface states it: 16 cycles from an empty store, and
at most 20 after a held tile. The lane read check (``make check-lane-read``,
``tests/lane_read``) measures both on the lane as built, with a drain that
grants each word exactly 2 to 6 edges after its push and never lets the mask
take a due word's edge. It gives 16 and 20 (20 after a palette tile at 6
edges), and the same figures with 64 tries at each of seeds 1 to 5. The 21
above most likely came from the scratch drain, which could grant a word 7
edges after its push when a mask word took its edge, outside the interface's 6
edges. With the mutant applied (``tests/lane_read/mutant_96.patch``) the check
gives 16 and 20 as well and passes. The mutant reads 1 cycle slower after
dense tiles at 2 to 6 edges and after sparse tiles at 5 and 6, all inside the
stated bound, so it changes no behaviour that the interface fixes and stays a
survivor, listed with this reason.

While looking for another rate that the mutant could change, streams of equal
tiles with all-distinct lanes among one-color lanes were sent through a
scratch copy of the top testbench. The design as built took 65.2 cycles a tile
for 48-row tiles (all-distinct lane 0) and 64.4 for 60-row tiles (lanes 0 and
7), alternating 48 and 79, and 60 and 68, against the one row a cycle that
Throughput states for streams of equal-size tiles. The mutant took 65.2 and
65.0. Streams with 4 all-distinct lanes kept 84 cycles, and all-distinct tiles
132. The cause of the slow streams, and the same streams measured over tiles
2 to 10, are in Holm-TWE streams of lopsided tiles. No run checks them.

Counts
------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run
     - lane, all
     - lane, control
     - top, all
     - top, control
   * - whole sign-off runs, before this work
     - 29 of 30
     - 18 of 20
     - 27 of 30
     - 20 of 20
   * - ``signoff/twe_lane.toml``, with the lane testbench (2 runs)
     - 29 of 30
     - 18 of 20
     -
     -
   * - lane without its own testbench, the release case (2 runs)
     - 29 of 30
     - 18 of 20
     -
     -
   * - ``signoff/holm_twe.toml`` (3 runs)
     -
     -
     - 26 of 30
     - 20 of 20

Each configuration was run once before and once after an uncommitted change
of ``test=power_virus`` (16 tiles instead of 14) that the working tree also
holds, and the top once more alone. All runs of a row gave the same counts and
the same survivors.

The bars are 85% of the draw over all modules and 70% of the control draw.
Without its own testbench the lane reaches 96.7% and 90%, as with it. Its
coverage without that testbench is 156 of 156 lines and 108 of 108 branches,
and all 11 top runs passed on the unmutated RTL in every run above. The 7 runs
of the lane testbench passed too.

The top's count over all modules rests on the proofs. Top 27 was proved
equivalent in the whole run, but in all three top runs above its proof ended
at its time limit with no answer and it counted as a survivor, and the
replacement that the whole run had drawn for it (top 32, caught) was left out.
That left the top at 26 of 30 (86.7%), just above the bar, where one more
undecided proof would fail ``mutants``. The survivors of the top runs are 17,
20, 22 and 27. Both whole runs of the release build of commit cd26b5c
(``make signoff`` and ``make release``, ``runs/release.rst``) ended the same
way, with top 27 undecided and the top at 26 of 30.

The four-state simulator was not run, since this work changed no testbench.
The scratch copies of the testbenches used for the measurements above are not
part of the repository.
