Holm-TWE specification
======================

Holm-TWE is the multisample tile writeback encoder of a shader core. When a
tile is flushed, it reads the per-sample colors of the 16x16 tile (4x MSAA,
64-bit samples) from the tile buffer, keeps the distinct colors of each pixel
together with an 8-bit fragment-pointer mask, and writes the compressed block
to L2 through a 512-bit AXI4 write port. Each of the GPU's ten shader cores has
one encoder. The encoder is built on ASAP7 for 1.0 GHz at the slow corner
(0.63 V, 100 C) as a strip of about 238,000 cells and eight SRAMs.

The design has two levels. The lane ``twe_lane`` is a hardened partition that
encodes two tile rows. The top level ``holm_twe`` places it eight times and adds
the drain, the staging SRAMs, the AXI writer and the register ring. The ports,
data formats and registers are specified in Holm-TWE interface, and this
document does not repeat them.

Names
-----

The sign-off limits, the constraints and the layout scripts find the design by
these names, and they must be kept exactly.

=====================  ===============================================================
item                    name
=====================  ===============================================================
top level               ``holm_twe``
hardened partition      ``twe_lane``, instances ``u_lane0`` to ``u_lane7`` from west to east
lane parameter          ``LANE_FIFO_DEPTH``, 1 to 3
functional clock        ``clk``, 1.0 GHz, both levels
register ring clock     ``ring_clk``, 100 MHz, asynchronous to ``clk``, top only
resets                  ``rst_n`` for ``clk``, ``ring_rst_n`` for ``ring_clk``
modes                   ``func``, and ``shift`` (scan shift at 100 MHz on both clocks)
staging SRAM            ``fakeram_256x128`` inside ``twe_staging_ram``, eight instances
=====================  ===============================================================

Compressed block
----------------

A tile holds 256 pixels of four samples, which is 65,536 bits or 128 rows of
512 bits. The block starts with 4 header rows that hold the mask bytes of all
256 pixels (2,048 bits). One sub-block per lane follows in lane order. Lane k's
sub-block holds the distinct colors of its 32 pixels in pixel order, 8 colors
a row, in s_k = 4 to 16 rows. A block has 36 rows when every pixel has one
color and 132 rows when all samples differ.

The header builder places sub-block k at row 4 + s_0 + ... + s_(k-1). The
block carries no offset table, because a decoder finds the same offsets from
the mask bytes. Holm-TWE interface, Compressed block, gives the bit layout.

Lane
----

Pipeline
~~~~~~~~

A lane takes one beat of two pixels (512 bits) per cycle on its tile-buffer
port, 16 beats per tile. It counts the beats and needs no tile marker. In the
table, edge e is the edge that accepts the beat.

.. list-table::
   :header-rows: 1
   :widths: 8 26 12 54

   * - stage
     - unit
     - loaded at
     - work
   * - L1
     - ``twe_lane_input``
     - e
     - input register
   * - L2
     - ``twe_lane_equality``
     - e+1
     - six 64-bit compares per pixel, fragment pointers, mask bytes and
       distinct-color flags
   * - L3
     - ``twe_lane_select``
     - e+2
     - each pixel's 1 to 4 distinct colors moved to the front, counts c0 and c1
   * - L4
     - ``twe_lane_pair_merge``
     - e+3
     - the odd pixel's colors placed behind the even pixel's, up to 8 colors
       with n = c0 + c1
   * - L5
     - ``twe_lane_packer``
     - e+4
     - shift by the fill position into the packer, fill = (fill + n) mod 8 in
       the same cycle, a completed word into the store write register
   * - L6
     - ``twe_lane_fifo``, ``twe_lane_output``
     - e+5
     - store write, ``out_push``

Beside the pipeline, ``twe_lane_reservation`` drives ``tb_ready`` and
``twe_lane_mask`` collects the mask bytes into the tile's 256-bit mask word.

A pair adds at most 8 colors to at most 7 pending ones, so a beat completes at
most one word. After beat 15 the packer writes its partial word as the flush
word, unless the fill position is 0. Because the packer replaces every slot at
and above the fill position as it shifts, the flush word is zero past the last
color without a reset of the data.

L5 is the critical stage. Shift and fill update close in one cycle because the
shifter takes its select straight from the fill register while the new fill
position is computed beside it. The shifter's wide eight-way selection is bound
by wiring rather than by gates, which is why the lane is placed at 52%
utilization.

Latency
~~~~~~~

Holm-TWE interface, Tile-buffer data port, limits the latency from the edge
that accepts a beat to ``out_push`` of the word that the beat's last color
completes to 7 cycles. ``out_push`` is sampled high at the edge that writes the
word into the store, which gives:

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - word
     - signal sampled high at
     - margin
   * - color word
     - ``out_push``, e+5
     - 2 cycles
   * - flush word
     - ``out_push``, e+6 of beat 15
     - 1 cycle
   * - mask word
     - ``out_push_mask``, e+4 of beat 15
     - before the next tile's first ``out_push`` (e+7 at the earliest)

The bound holds in every store and drain state, because a beat that has been
accepted never waits. All flow control happens at the port.

Reservation
~~~~~~~~~~~

``tb_ready`` comes from a register. At every edge the lane sets it only if the
store has room for all of the following:

* every word that the beats past L1 have completed or will complete and that
  the drain has not yet popped,
* the words of the beat in L1, counted exactly from the distinct-color flags
  that L2 computes from it,
* one word for the beat that the port may accept at this edge, which the lane
  has not seen yet,
* one word for the beat after it, and a second one if that beat is beat 15
  (for its flush word).

A word that the drain pops at the same edge frees its place at once. The count
is exact apart from the one unseen beat, because a beat completes at most one
word and the lane knows the fill position ahead of every beat. Beat 15 is
accepted only when the mask register is free, and ``tb_ready`` is low in the
cycle after it to give the flush word a store write cycle of its own.

The store is the FIFO of ``LANE_FIFO_DEPTH`` words (``twe_lane_fifo``) and two
output word registers behind it (``twe_lane_output``), ``LANE_FIFO_DEPTH`` + 2
words in all, and the reservation counts every one of them. A separate register
drives ``out_data`` with the popped word, which then leaves the lane from a
flop. L1 has no skid register. It would never fill, because under this
reservation an accepted beat never waits, and its flops now pay for one of the
output word registers.

Store depth
~~~~~~~~~~~

The store needs the most room at the end of a tile with one color per pixel
that is read while the drain is otherwise idle. Number the edges from the one
that accepts beat 0. Beats 3, 7, 11 and 15 complete words, and their
``out_push`` comes at edges 8, 12, 16 and 20. The ``tb_ready`` value that
accepts beat 15 is set at edge 14. At that edge the store must have room for
beat 11's word, which is still in the pipeline, for beat 14, which is being
accepted and is not yet seen, and for beat 15 and its flush word. These are 4
words, so a store of 3 words never reads this tile in 16 cycles, and depth 1
fails. The store must also still hold every earlier word that the drain has not
popped by edge 14:

* At depth 2 (4 words), beat 7's word must be popped by edge 14, which is 2
  edges after its ``out_push``.
* At depth 3 (5 words), only beat 3's word must be popped by edge 14, which is
  6 edges after its ``out_push``.

A lane's round trip is the number of edges from the one at which the drain
samples ``out_push`` to the one at which the lane samples ``out_grant`` for
that word, with no other lane competing. The drain keeps the round trip at 6
edges or fewer for every lane (see Drain). A credit and a grant each pass a
register in the band and the arbiter registers its decision, which makes 3
edges the shortest round trip of any lane. Depth 3 is therefore the depth that
reads such a tile in 16 cycles, and depth 2 is not. When you measure the
16-cycle read at the lane's own port, grant with a round trip of 6 edges.

``LANE_FIFO_DEPTH`` is fixed once the first synthesis has counted the lane. It
is the depth nearest 28,000 cells among those that meet the 16-cycle read and
the sustained 36 and 132 cycles per tile. Each word of depth adds about 1,000
cells (512 flops and the wider read selection). Depth 3 must also fit the five
scan chains of the lane (see Sizes and margins).

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

The data registers of the pipeline, the store and the mask register are clock
gated through ``twe_clock_gate`` and load only when they take a valid beat or
word. The enable of every gate includes the inverted reset. While ``rst_n`` is
low every gate is therefore open, and the synchronous reset reaches every
register behind it. Each gate takes ``scan_en`` on its test enable.

Only control registers are reset: the beat count, fill position, pointers,
valid flags and ``tb_ready``. Data registers have no reset, because no data is
used without its valid flag. The lane's ``rst_n`` is a synchronous copy of the
top's reset, registered once per lane. After reset the lane is at beat 0 with an
empty store and a free mask register.

Top level
---------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - work
   * - ``twe_tile_sequencer``
     - Queues the flush commands, matches the k-th command with the k-th tile,
       and reports ``tb_done_*`` once every write response of the tile is in.
       It also keeps the counters and the first failing address for the
       registers.
   * - ``twe_drain`` with ``twe_drain_arbiter`` and ``twe_drain_chain``
     - Credit counters and a round-robin arbiter at the center, a grant
       pipeline, a credit register and a merge-chain register for every lane,
       and the staging write register.
   * - ``twe_header_builder``
     - Takes s_k from ``out_push_rows``, forms the sub-block offsets and the
       block size, and passes the read plan of a finished tile to the AXI
       writer.
   * - ``twe_staging`` with ``twe_staging_ram``
     - Banks A and B of four SRAMs each, written by the drain and read by the
       AXI writer.
   * - ``twe_axi_writer``
     - Reads the block from staging in order and sends it as INCR bursts on AW
       and W, then collects the responses on B.
   * - ``twe_ring_node``
     - One node of the daisy-chained register ring, on ``ring_clk``.
   * - ``twe_ring_regs``
     - The registers, on ``clk``, reached from the node through a request and
       acknowledge handshake.
   * - ``twe_reset_sync``, ``twe_sync``, ``twe_clock_gate``
     - Reset synchronizers, two-flop synchronizers and clock gates. No other
       unit contains these cells.

Drain
~~~~~

The drain writes one staging row per cycle. For every lane the arbiter keeps the
number of color words that the lane has offered (``out_push``) and that are not
yet granted, and a flag for a held mask word (``out_push_mask``). Each cycle it
grants one of these:

* one color word of one lane, round robin over the lanes that have a credit and
  may write into their bank (see Staging and bank release),
* one header row, which is the mask words of a lane pair (2k, 2k+1) whose color
  words of the tile have all been granted and whose masks are both held.

A grant travels to its lane through the lane's grant pipeline, the lane pops the
word, and the word travels to the center on a merge chain. The west chain runs
east from lane 0 to lane 3, and the east chain runs west from lane 7 to lane 4.
Each chain has one register under each lane, which takes the lane's word or
passes on the word from upstream. The grant pipelines are sized so that every
lane's word reaches the center the same number of cycles after the arbiter's
decision. Lanes 0 and 7, whose words pass four chain registers, have the
shortest grant pipeline, and lanes 3 and 4 have one three registers longer. A
chain register therefore never has to hold two words. The chain register of an
odd lane moves its mask word into bits 511:256, and the two mask words of a
header pair reach that register in the same cycle and are merged into one row.

Lane k's color word j of a tile goes to row 4 + 16k + j of the tile's bank, and
header row m goes to row m. A bank therefore holds a whole tile (132 rows at
most) at fixed places, and the AXI writer reads out only the rows in use.

The round trip is longest for lanes 3 and 4, which have the longest grant
pipeline. To keep it at 6 edges, the arbiter counts a credit in the cycle in
which it arrives from the lane's credit register, and registers its decision at
the next edge. The grant pipeline of lanes 3 and 4 then adds 4 registers, the
last one in the band under the lane, and lanes 0 and 7 have a round trip of 3
edges.

Staging and bank release
~~~~~~~~~~~~~~~~~~~~~~~~

Staging has two banks, A and B, of 256 rows of 512 bits. Each bank is four
``twe_staging_ram`` instances side by side, and SRAM j of a bank holds bits
128j+127:128j. Tiles use A and B in turn from reset. With single-port SRAMs, a
bank does one read or one write per cycle.

The AXI writer starts on a bank as soon as the drain's last write of the tile is
in. It reads the 4 header rows, then rows 4 + 16k to 4 + 16k + s_k - 1 of each
lane in lane order, one row per cycle while W moves.

The drain may write the next tile into a bank while the writer still reads the
tile before, which hides the drain's grant-to-write latency at the change of
bank. A lane's word is granted into a bank only when both of these hold:

* the row it lands on has been read for the tile before in that bank, or that
  tile did not use the row,
* while the writer reads that bank, the writer's remaining reads of the bank
  are due to finish before the write lands.

In a stream of equal tiles without back-pressure these rules let the drain and
the writer each move one row per cycle with no gap between tiles. The writer's
reads can fall behind the schedule that a grant assumed, under AXI
back-pressure or at the limit of outstanding bursts. A write that then meets a
read on the same SRAM takes it, and the read waits a cycle, because a word on a merge chain cannot be held while the writer's read
pipeline can. The first rule keeps the data correct, since the row being
written has already been read. W can therefore show idle cycles under
back-pressure and in streams of mixed tiles, but never in a stream of equal
tiles without back-pressure.

The kit's behavioural model of ``fakeram_256x128`` ORs a write into the old
contents of the row, and its read output is unknown after an edge without
``ce_in``. A staging row is written again every second tile, so simulation uses
the project's own model of the SRAM with a plain write. The read register in
staging loads only in the cycle after a read.

AXI writer
~~~~~~~~~~

The AXI writer sends the block as INCR bursts from the tile's address, as
Holm-TWE interface, AXI write master, describes. It issues each AW ahead of its
data and takes AWCACHE, AWPROT and AWQOS from CONTROL for each burst. The AXI
inputs are registered before they steer the SRAM read pipeline, which keeps
the 500 ps input budget off the SRAM address path. Because ``axi_wready`` is
seen a cycle late, a buffer of three rows on W holds the rows that the read
pipeline has already started and lets W take one row every cycle.

Register ring
~~~~~~~~~~~~~

``twe_ring_node`` runs on ``ring_clk`` at the west end of the band. It passes
packets for other nodes with a fixed latency and takes its own requests off the
ring, as Holm-TWE interface, Register ring, describes. For its own request it
raises a request to ``twe_ring_regs`` on ``clk``, with the address, kind and
write data held stable, and waits for the acknowledge with the read data and
status. Request and acknowledge cross through ``twe_sync``. The held buses need
no synchronizer, because they are stable while the synchronized control moves,
and their paths are bounded to 1.0 ns.

A node has no slot for an answer between the packets it passes. The ring master
therefore keeps one request in flight on the whole ring and waits for its
answer before it sends the next packet. This is a rule for the chip, and
Holm-TWE integration notes repeat it for the integrator.

Resets
------

Each reset is asserted asynchronously and released through ``twe_reset_sync``,
two flops with an asynchronous clear that release two edges after the reset pin
rises. These are the only registers with an asynchronous clear, because the
ASAP7 scan flops have none, and they stay out of the scan chains. Four
synchronizers are used:

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 42

   * - synchronizer
     - clock
     - cleared by
     - drives
   * - clk reset
     - ``clk``
     - ``rst_n``
     - the ``clk`` domain, and through one register per lane the lanes'
       synchronous ``rst_n``
   * - ring reset
     - ``ring_clk``
     - ``ring_rst_n``
     - the ring node
   * - clk reset seen by the ring
     - ``ring_clk``
     - ``rst_n``
     - the node's error answers while the ``clk`` domain is in reset
   * - ring reset seen by clk
     - ``clk``
     - ``ring_rst_n``
     - the register side of the handshake

The outputs of the first two gate the top's ports directly. ``tb_ready``,
``tb_flush_ready``, ``axi_bready``, ``axi_awvalid`` and ``axi_wvalid`` are ANDed
with the clk reset, and ``ring_out_valid`` with the ring reset. No port can
then take a transfer while the logic behind it is in reset, even at the edge
where the reset arrives. A lane is cleared one edge after the top's own
registers, and the gate holds its ``tb_ready`` low in the meantime.

A reset of ``clk`` alone clears all ``clk`` state and drops every tile in flight
without ``tb_done_valid``. Because the lanes count beats without a tile
marker, the tile buffer must reset its side with ``rst_n`` too. It abandons
partly sent tiles and queued commands and starts every lane again at beat 0
with new commands. The fabric resets the AXI port with ``rst_n`` as well, as
AXI4 asks of ARESETn, because the bursts in flight are dropped.

A ``clk`` reset can be shorter than a ``ring_clk`` period and fall between two
``ring_clk`` edges. The third synchronizer has ``rst_n`` itself as its
asynchronous clear, so a reset of any length sets it. The node then answers its
own requests with an error until two ``ring_clk`` edges after ``rst_n`` rises.
A request that is held across a reset of either side is ignored until the other
side drops it, and it is never performed twice.

A reset of ``ring_clk`` alone clears the node. The ``clk`` domain, its registers
and the tile traffic carry on. Holm-TWE interface, Resets, gives what each
reset looks like at the ports.

Floorplan
---------

The die is a strip about 885 um wide and 145 um high, about 6 to 1, with the
tile buffer to the north and the L2 fabric port to the south. The lanes stand in
a row along it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - region
     - place and size
     - contents
   * - north row
     - along the north edge, about 5 um
     - A buffer for every north port, and the reset gates of ``tb_ready``.
   * - lanes
     - below the north row, 78 um by 116 um each
     - ``u_lane0`` to ``u_lane7`` in lane order from west to east. Lanes 4 to
       7 are mirrored (MY), so that the outputs of every lane face the center.
   * - channels
     - between neighbouring lanes, 10 um at most
     - Top rows only.
   * - center
     - between lanes 3 and 4, about 200 um
     - The SRAMs in the north part. The drain's last selection, the staging
       write and read registers, the AXI writer, the tile sequencer, the header
       builder and the registers in the south part, next to the AXI pins.
   * - band
     - along the south edge under the lanes, about 24 um
     - The merge chains and their registers, the credit and grant registers,
       the clock trunk, and the ring node with its synchronizers at the west
       end.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - pins of the top
   * - north
     - ``tb_valid[k]``, ``tb_ready[k]`` and ``tb_data[512k+511:512k]`` over
       lane k, with ``scan_in`` and ``scan_out`` of chains 5k to 5k+4 beside
       them. ``tb_flush_*`` and ``tb_done_*`` over the center.
   * - south
     - ``axi_*``, ``clk`` and ``rst_n`` under the center.
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, and ``scan_in`` and ``scan_out`` of chains 40 to 47.

A lane has its ``tb_`` and scan pins on its north edge, and its ``out_``
pins, ``clk`` and ``rst_n`` on its south edge. The tile-buffer input flops
therefore sit at the lane's north edge and the output registers at its south
edge.

The SRAMs (16.72 um by 84 um, pins on one long edge in M4) stand in the north
part of the center in their unrotated orientation. From west to east they are
A0 B0 A1 B1 A2 B2 A3 B3, so bits 128j+127:128j of both banks are neighbours.
Each pair Aj Bj stands back to back, Aj in R0 with its pins to the west and Bj
mirrored (MY) with its pins to the east. Every pin edge faces a pin channel.
The three channels between pairs each serve two pin edges.

The lane is routed on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.
Over the lanes the top has only M7, which runs north to south, so every east to
west wire of the top runs in the band, the north row or the center.

Power comes from bumps on a 50 um pitch in two rows across the strip, about
47 um and 97 um from the south edge, with VDD and VSS alternating along each
row and between the rows. M8 and M9 carry the top grid from the bumps, and the
top's M7 straps over the lanes drop onto the lane's M6 strap pins. Inside the
lane, M5 and M6 straps feed the M1 rails. Their pitch is set by the lane's share
of the drop and by the tracks that the shifter needs. M5 straps cross the
SRAMs' M4 supply pins. The IR analysis takes its sources at the bump sites,
not at every top strap.

Sizes and margins
-----------------

Lane
~~~~

The flop count follows from the pipeline. At depth 2 the lane has about 6,150
flops:

=================================================  =========
registers                                            flops
=================================================  =========
L1 input register, ``tb_ready`` and beat count       530
L2, L3 and L4, 512 bits and flags each               1,560
L5 pending colors, store write register, fill        965
FIFO, 2 words                                        1,024
two output word registers                            1,024
``out_data`` register and valid                      513
mask assembly, mask register, color count, rows      526
=================================================  =========

=========================  ================  ================================================
quantity                    value             from
=========================  ================  ================================================
flops                       about 6,150       the table above
other cells                 about 21,850      28,000 cells less the flops
flop area                   about 2,240 um2   0.3645 um2 per scan flop (``SDFHx1``)
area of other cells         about 2,190 um2   about 0.1 um2 per cell
placed cell area            about 4,700 um2   about 6% for clock tree, repair and hold buffers
outline                     about 9,050 um2   at 52% utilization
lane                        78 um by 116 um   width from the strip, 430 rows of 0.27 um
=========================  ================  ================================================

Depth 3 adds about 240 um2 of cells, which at 52% makes the lane about 6 um
taller. The first synthesis sets the outline.

Strip
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - dimension
     - sum
     - value
   * - width
     - 8 lanes of 78 um, 6 channels of at most 10 um, the center
     - about 885 um
   * - center
     - 8 SRAMs of 16.72 um, 2 outer channels of 10 um, 3 inner channels of
       about 15 um
     - about 200 um
   * - height
     - north row 5 um, lane 116 um, band 24 um
     - about 145 um

A pin edge of an SRAM carries 267 signals. The vertical tracks of M3, M5 and M7
give 64 tracks per um together, and at 60% use an edge needs about 7 um of
channel. An inner channel serves two edges and is about 15 um wide. An outer
channel serves one edge and keeps the gap to the lane, at 10 um.

The band carries about 560 east to west wires where it is busiest: the 512-bit
chain, the credit and grant wires of the lanes farther out, the clock trunk,
the reset and the scan enable. M4 and M6 give 36 tracks per um together, and the
wires fill 15.4 um of tracks, 64% of a 24 um band. The chain registers take
about 250 um2 under each lane, about 13% of the band's area there.

The north row holds 524 port buffers over each lane, which fill about a tenth of
its 78 um by 5 um.

SRAMs and bumps
~~~~~~~~~~~~~~~

The eight SRAMs take 16.72 um by 84 um each, 11,240 um2 together, or about 9% of
the die, and hold 256 Kbit.

Along 885 um, a 50 um pitch gives 18 bumps per row, 36 in all, and 18 per rail.
A lane with its channel spans 88 um and lies under about 3.5 bumps, fewer than
two per rail. Because the lanes also draw the densest current, the path from
the bumps to the lanes is the binding case of the IR budget.

Scan chains
~~~~~~~~~~~

No chain may exceed 1,300 flops. The lane's 5 chains hold at most 6,500 flops.
At depth 2 the lane's 6,150 flops give chains of about 1,230, a margin of 5%.
At depth 3 the lane has about 6,660 flops, 160 more than its chains can hold,
so depth 3 also needs a change that saves flops, such as loading the packer's
completed word straight into the store. The top has about 7,900 flops on
``clk`` (4,096 of them in the chain registers) in 7 chains of about 1,130, and
about 100 on ``ring_clk`` in one chain.

Cell counts
~~~~~~~~~~~

The lane is about 28,000 cells and the top about 14,000 cells plus the SRAMs,
about 238,000 cells in all. Port buffers, clock tree and repair cells come on
top of the synthesized count. Each level's cell limit is twice its estimate,
as a ceiling.

The base cells are LVT. SLVT is allowed on at most 35% of the cells of each
level, counted by the project's own script.

Clocking
--------

``clk`` enters at the south edge of the center. A trunk runs east and west
along the band with a tap at each lane's ``clk`` pin and at the top's registers.
The taps are balanced to the lanes' own insertion delay, as the lanes' timing
views give it, so a lane's flops and the chain register under it see the same
edge. The SRAM clock pins hang on the register tree of the staging registers,
not on a tree of their own.

``ring_clk`` runs at 100 MHz, asynchronous to ``clk``, and clocks only the ring
node and its synchronizers at the west end of the band. Every crossing between
the two clocks passes a ``twe_sync`` or is a bus held stable under a
synchronized handshake, and every crossing path is bounded to 1.0 ns. Neither
clock is divided inside the design.

In ``shift`` mode both clocks run at 100 MHz with ``scan_en`` = 1, and every
clock gate is open through its test enable.

Timing budgets
--------------

At 1.0 ns with 30 ps of setup uncertainty and 5% derate, a path on ``clk`` has
about 0.9 ns of logic and wire, or 25 to 30 gate levels at the slow corner.
The port budgets leave the following inside the design:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - ports
     - budget
     - left inside, after uncertainty and derate
   * - ``tb_valid``, ``tb_data``, ``tb_flush_valid``, ``tb_flush_addr``
     - arrive 450 ps after the edge
     - about 495 ps for the port buffer, the wire and setup
   * - ``tb_ready``, ``tb_flush_ready``, ``tb_done_*`` out
     - needed 450 ps before the edge
     - about 495 ps for clock insertion, clock to output, the reset gate and
       the port buffer
   * - AXI outputs
     - needed 550 ps before the edge
     - about 400 ps for clock insertion, clock to output and wire
   * - AXI inputs
     - arrive 500 ps after the edge
     - about 450 ps for the port buffer, the wire and the input register
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns each way at 10 ns, 300 ps uncertainty
     - about 5.4 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 3 ns each way at 10 ns
     - about 6.6 ns

Hold is checked with 8 ps of uncertainty at the slow and the fast corner. The
SRAM has a timing view at the typical corner only, so every slack on a path
through an SRAM is an estimate.

IR drop
-------

Static drop must stay within 3% per rail at 1.25 times the power of the power
virus. Static drop scales with current, so at the virus's own power, which is
what the analysis runs at, the limit is 3% / 1.25 = 2.4%. The lane and the top
share it, because their drops add:

==============================================  ===========
part                                             share
==============================================  ===========
lane, from its M6 strap pins to its cells        0.5%
top, from the bumps to the lane pins and its     1.9%
own cells
==============================================  ===========

The top takes the larger share because most of the resistance between a bump
and a lane cell is in the top's lateral path through M9, M8 and M7. Each SRAM
counts 5 mW. The power virus is the run with the most current with AXI never
back-pressured, and it is the power workload of both levels.

Test
----

The design has full scan with clock gating. Every functional flop is a scan
flop with a synchronous reset or none. Clock gates take ``scan_en`` on their
test enable. The lane has 5 chains, the top 7 chains on ``clk`` and one on
``ring_clk``, so no chain crosses a clock domain. Holm-TWE interface, Ports,
gives the chain numbers. No chain exceeds 1,300 flops.

The ASAP7 scan flop has only an inverted output (QN), and the chain runs
through it. A bit shifted through a chain is therefore inverted once per flop,
and a scan shift test must expect the pattern inverted when the chain length is
odd.

Rules from a second reading
---------------------------

A second reading of this specification raised five points. Each is settled by
the rule in the section given.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - point
     - rule now in force
   * - early bank release against single-port SRAMs
     - A word is granted into a bank only when its row has been read and the
       bank's remaining reads finish before it lands. A write takes the SRAM
       from a read that meets it (Staging and bank release).
   * - the reservation at the end of a tile with one color per pixel
     - The store is the FIFO and two output word registers, counted by the
       reservation. L1 has no skid register (Reservation, Store depth).
   * - a ``clk`` reset shorter than a ``ring_clk`` period
     - The ring sees it through a reset synchronizer on ``ring_clk`` whose
       asynchronous clear is ``rst_n`` (Resets).
   * - the tile buffer after a ``clk`` reset
     - The tile buffer resets with ``rst_n`` and starts every lane at beat 0
       with new commands (Resets).
   * - answers on the register ring
     - The ring master keeps one request in flight on the whole ring
       (Register ring).
