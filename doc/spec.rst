Holm-TWE specification
======================

Holm-TWE is the multisample tile writeback encoder of a shader core. When a
tile is flushed, it reads the per-sample colors of the 16x16 tile (4x MSAA,
64-bit samples) from the tile buffer, keeps the distinct colors of each pixel
together with an 8-bit fragment-pointer mask, and writes the compressed block
to L2 through a 512-bit AXI4 write port. Each of the GPU's ten shader cores has
one encoder. The encoder is built on ASAP7 for 1.0 GHz at the slow corner
(0.63 V, 100 C) as a strip of 792 um by 129 um with eight SRAMs.

The design has two levels. The lane ``twe_lane`` is a hardened partition that
encodes two tile rows. The top level ``holm_twe`` places it eight times and adds
the drain, the staging SRAMs, the AXI writer and the register ring. The ports,
data formats and registers are specified in Holm-TWE interface, which is
authoritative for everything seen at the ports, and this document does not
repeat them.

Figures in this document come from the synthesized and laid-out design where
a run has measured them. Figures marked as estimates come from a count or a
track calculation, or from a run that rests on ideal clocks or on the SRAM's
typical-only timing view.

Names
-----

The sign-off limits, the constraints and the layout scripts find the design by
these names, and they must be kept exactly.

=====================  ====================================================================
item                   name
=====================  ====================================================================
top level              ``holm_twe``
hardened partition     ``twe_lane``, instances ``u_lane0`` to ``u_lane7`` from west to east
lane parameter         ``LANE_FIFO_DEPTH``, 1 to 3, set to 3
functional clock       ``clk``, 1.0 GHz, both levels
register ring clock    ``ring_clk``, 100 MHz, asynchronous to ``clk``, top only
resets                 ``rst_n`` for ``clk``, ``ring_rst_n`` for ``ring_clk``
modes                  ``func``, and ``shift`` (scan shift at 100 MHz on both clocks)
staging SRAM           ``fakeram_256x128`` inside ``twe_staging_ram``, eight instances
=====================  ====================================================================

Compressed block
----------------

A tile holds 256 pixels of four samples, which is 65,536 bits or 128 rows of
512 bits. The block starts with 4 header rows that hold the mask bytes of all
256 pixels (2,048 bits). One sub-block per lane follows in lane order. Lane k's
sub-block holds the distinct colors of its 32 pixels in pixel order, 8 colors
a row, in s_k = 4 to 16 rows. A block has 36 rows when every pixel has one
color and 132 rows when all samples differ.

The block carries no offset table, because a decoder finds the offsets from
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
``twe_lane_mask`` collects the mask bytes into the tile's 256-bit mask word
and counts the tile's rows.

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
output word registers behind it (``twe_lane_output``), 5 words in all at depth
3, and the reservation counts every one of them. An empty FIFO passes a word
straight on to a free output word register. A separate register drives
``out_data`` with the popped word, which then leaves the lane from a flop. L1
has no skid register. It would never fill, because under this reservation an
accepted beat never waits.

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
that word, with no other lane competing. The drain's round trips are 4 to 6
edges (see Drain), so depth 3 is the depth that reads such a tile in 16
cycles and depth 2 is not. Holm-TWE interface, Tile-buffer data port, promises
the 16-cycle read for a drain that grants within 6 edges, and you measure it at
the lane's own port with a round trip of 6 edges.

The first synthesis chose ``LANE_FIFO_DEPTH`` 3 as the depth nearest the
planned 28,000 cells among those that meet the 16-cycle read and the sustained
36 and 132 cycles per tile. The lane testbench's later check of the read with a
round trip of 6 edges showed that depth 3 is also the only depth that meets it:

=====  ======  =====  ===========  ==========================
depth  cells   flops  area (um2)   uniform tile, idle drain
=====  ======  =====  ===========  ==========================
1      15,730  5,438  2,500.5      22 cycles at a round trip
                                   of 6 edges, fails
2      16,087  5,950  2,677.2      19 cycles at a round trip
                                   of 6 edges, fails
3      17,089  6,464  2,891.3      16 cycles
=====  ======  =====  ===========  ==========================

Every depth sustains 36 and 132 cycles per tile at the top. Each word of depth
adds 512 flops and about 200 um2.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

The data registers of the pipeline, the store and the mask register are clock
gated through ``twe_clock_gate`` and load only when they take a valid beat or
word. The enable of every gate includes the inverted reset. While ``rst_n`` is
low every gate is therefore open, and the synchronous reset reaches every
register behind it. Each gate takes ``scan_en`` on its test enable.

Only control registers are reset: the beat count, fill position, pointers,
counts, valid flags and ``tb_ready``. Data registers have no reset, because no
data is used without its valid flag. The lane's ``rst_n`` is a synchronous copy
of the top's reset, registered once per lane. After reset the lane is at beat 0
with an empty store and a free mask register.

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
     - Queues 4 flush commands, matches the k-th command with the k-th tile,
       keeps up to 8 tiles in flight, and reports ``tb_done_*`` once the last
       write response of the tile is in. It also keeps the counters and the
       first failing address for the registers.
   * - ``twe_drain`` with ``twe_drain_arbiter`` and ``twe_drain_chain``
     - Credit counters and a round-robin arbiter at the center, a stage in the
       band under every lane with its credit register, grant pipeline and
       merge-chain register, and the staging write register.
   * - ``twe_header_builder``
     - Takes each pair's s_k when its header row is granted, forms the block
       size, and offers finished tiles to the AXI writer in bank order.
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
grants one of 12 requesters:

* one color word of one of the 8 lanes, when the lane has a credit and may
  write into its bank (see Staging and bank release),
* one of the 4 header rows, which is the mask words of a lane pair (2k, 2k+1)
  whose color words of the tile have all been granted and whose masks are both
  held.

From release 1.1 the arbiter serves the oldest tile first. The register
``oldest_bank`` names the bank of the oldest tile whose four header rows have
not all been granted. Reset sets it to bank A, and it moves to the other bank
in the cycle after that tile's fourth header row is granted. A requester's bank
is its lane pair's bank, so a request is either into the oldest bank or into
the other one. Requests into the oldest bank win first, round robin among
themselves, and a request into the other bank wins only when no request into
the oldest bank is raised in that cycle. The round-robin pointer is shared, so
within each bank the search starts above the last winner. The pick is four
priority searches side by side over masked copies of the requests (oldest bank
above the pointer, oldest bank, other bank above the pointer, other bank) and a
4:1 priority select behind them. The bank masks come from registers alone, so
the rule adds about one gate level to the decision and does not sit in series
ahead of the round-robin search. Release 1.0's arbiter used the round robin
alone. The bank rules below are the same in both releases.

The arbiter registers its decision at the grant edge g. The grant travels to
its lane through the lane's grant pipeline, the lane pops the word into its
``out_data`` register, and the word travels to the center on a merge chain. The
west chain runs east from lane 0 to lane 3, and the east chain runs west from
lane 7 to lane 4. Each chain has one register under each lane, which takes the
lane's word or passes on the word from upstream. The grant pipelines grow by
one register per lane toward the center while the chain shrinks by one, so
every word leaves the last chain register (under lane 3 or lane 4) at edge g+6.
The staging write register loads it at g+7 and the SRAM writes it at g+8, and
the row address waits in a shift register beside the chains. A chain register
therefore never has to hold two words.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 26 20

   * - lanes
     - grant registers
     - chain registers to the center
     - credit counted
     - round trip (edges)
   * - 0 and 7
     - 1
     - 4
     - one cycle after it arrives
     - 4
   * - 1 and 6
     - 2
     - 3
     - one cycle after it arrives
     - 5
   * - 2 and 5
     - 3
     - 2
     - one cycle after it arrives
     - 6
   * - 3 and 4
     - 4
     - 1
     - in the cycle it arrives
     - 6

A lane's credit register in the band samples ``out_push``. The arbiter counts
the credit of lanes 3 and 4 in the cycle in which it arrives from that
register, and the credit of every other lane one cycle later, from its counter.
Lanes 3 and 4 need the shortcut because their grants pass the most registers.
With it their round trip is 6 edges instead of 7, which the 16-cycle read
needs. The credit registers of the other lanes are too far from the arbiter
for the same shortcut, and their round trips are short enough without it.

The chain register of an odd lane moves its mask word into bits 511:256. The
two mask words of a header pair reach the pair's downstream chain register in
the same cycle, and that register takes its own lane's half and keeps the
other half from upstream, which merges them into one row. Each 64-bit slice of
a chain register has its own registered copy of the select, so that no flop
drives more than 64 multiplexers across the lane.

Lane k's color word j of a tile goes to row 4 + 16k + j of the tile's bank, and
header row m goes to row m. A bank therefore holds a whole tile (132 rows at
most) at fixed places, and the AXI writer reads out only the rows in use.

Staging and bank release
~~~~~~~~~~~~~~~~~~~~~~~~

Staging has two banks, A and B, of 256 rows of 512 bits. Each bank is four
``twe_staging_ram`` instances side by side, and SRAM j of a bank holds bits
128j+127:128j. The four SRAMs of a bank share their enable and address. Tiles
use A and B in turn from reset. With single-port SRAMs, a bank does one read or
one write per cycle.

The AXI writer starts on a bank in the cycle after the drain's last write of
the tile lands. It reads the bank region by region, the 4 header rows first
and then rows 4 + 16k to 4 + 16k + s_k - 1 of each lane in lane order, one row
per cycle while W moves. It reports the end of each region, and it keeps for
each bank the number of rows that it still has to read.

The drain may write the next tile into a bank while the writer still reads the
tile before, which hides the drain's 8 cycles from grant to write at the change
of bank. A word is granted into a bank only when both of these hold:

* The region that the word lands in (the lane's region, or the header rows) has
  been read completely for the tile before in that bank. A region is marked at
  its first grant for a tile and freed when the writer reports its end.
* The writer's remaining reads of the bank, added to the writes already granted
  into the bank that have not landed yet, are at most 8.

The first rule keeps the data correct, since no row of a region is written
before the whole region has been read. The second rule keeps the reads ahead of
the writes. Every write in flight takes one edge of the bank from the reads, so
it is counted against the 8 cycles. Without that count, a writer held up by AXI
would lose every edge to a stream of writes into its bank.

In a stream of tiles with one color per pixel, or of all-distinct tiles,
without back-pressure these rules let the drain and the writer each move one
row per cycle with no gap between tiles. Where one lane's sub-block is much
larger than the others', release 1.0's round robin let the next tile's words
take grants ahead of that lane's last words, and every second tile left late.
Release 1.1 grants the oldest tile's words first, so the next tile only uses
the cycles in which the oldest tile has no request, and the dense lane's own
credit loop (a 5-word reservation against a round trip of about 10 cycles)
sets the rate (Holm-TWE interface, Throughput). The writer's
reads can fall behind the schedule that a grant assumed, under AXI
back-pressure, at the limit of outstanding bursts, or when tiles of different
sizes follow each other. A write that then meets a read of the same bank takes
the bank, and the read is issued again in the next cycle, because a word on a
merge chain cannot be held while the writer's read pipeline can. W can
therefore show idle cycles under back-pressure and in streams of mixed tiles.

The kit's behavioural model of ``fakeram_256x128`` ORs a write into the old
contents of the row, and its read output is unknown after an edge without
``ce_in``. A staging row is written again every second tile, so simulation uses
the project's own model of the SRAM with a plain write. The writer's row
buffer takes the SRAM output only in the cycle after an accepted read.

AXI writer
~~~~~~~~~~

The AXI writer sends the block as INCR bursts from the tile's address, as
Holm-TWE interface, AXI write master, describes. It is built for one row per
cycle on W with the late AXI inputs kept off long paths:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - behaviour
   * - tile intake
     - The writer takes a finished tile only when it is idle, that is when a
       command is queued, the tile before has been read and all of its bursts
       have been split. The first read and the first AW are issued in the cycle
       in which the tile is taken, because a stream of tiles leaves no spare
       cycle. A block has at least 36 rows, so the first burst follows from the
       address alone.
   * - read pipeline
     - A row is read while fewer than 3 rows are held between the SRAM and the
       W register. The row arrives a cycle after the read and goes into a
       buffer of three clock-gated rows.
   * - W register
     - The oldest row moves into the W register when W is free or accepted,
       whether or not its burst's AW has been accepted.
       ``axi_wready`` steers only this move and the counts formed ahead of it.
       Three rows cover the SRAM read and the buffer write before a move frees
       a place, which keeps W at one row per cycle.
   * - burst splitter
     - Splits the block at 16 beats and at 4 KB boundaries from registered
       state. AWCACHE, AWPROT and AWQOS are taken from CONTROL when a burst is
       split. At most 16 bursts are outstanding, counted from the split to the
       response.
   * - AW register and skid register
     - A split burst goes to the AW register, or to the skid register while
       the AW register is held. ``axi_awready`` only chooses between holding
       the AW register and loading it, from the skid register first.
   * - responses
     - ``axi_bvalid`` and ``axi_bresp[1]`` are registered before use. A flag
       per outstanding burst marks the last burst of a tile, whose response
       tells the tile sequencer that the tile is done.

Register ring
~~~~~~~~~~~~~

``twe_ring_node`` runs on ``ring_clk`` at the west end of the band. It passes
packets for other nodes with a fixed latency and takes its own requests off the
ring, as Holm-TWE interface, Register ring, describes. For its own request it
raises a request to ``twe_ring_regs`` on ``clk`` and waits for the acknowledge.
Request and acknowledge cross through ``twe_sync``. The node writes the write
flag, address and write data no later than the edge that raises the request
and holds them until the request falls. ``twe_ring_regs`` writes the read data
and status at the edge that raises the acknowledge and holds them until the
handshake ends. On the first cycle of the synchronized request,
``twe_ring_regs`` captures the request word into ``clk`` registers and decodes
only that copy. The words need no
synchronizer, because every crossing path is bounded to one ``clk`` period,
which is less than the two-edge latency of the synchronizer that the request
or acknowledge passes, so a word has settled before the other side samples
it.

A node has no slot for an answer between the packets it passes. The ring master
therefore keeps one request in flight on the whole ring and waits for its
answer before it sends the next packet. This is a rule for the chip, and
Holm-TWE integration notes repeat it for the integrator.

Resets
------

Each reset is asserted asynchronously and released through ``twe_reset_sync``,
two flops with an asynchronous clear whose output rises two edges after the
reset pin rises. These are the only registers with an asynchronous clear,
because the ASAP7 scan flops have none, and they stay out of the scan chains.
Six synchronizers are used:

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 46

   * - synchronizer
     - clock
     - cleared by
     - drives
   * - clk reset
     - ``clk``
     - ``rst_n``
     - the ``clk`` domain, and through one register per lane the lanes'
       synchronous ``rst_n``
   * - AXI port reset
     - ``clk``
     - ``rst_n``
     - the gates of ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``
   * - tile-buffer port reset
     - ``clk``
     - ``rst_n``
     - the gates of ``tb_ready`` and ``tb_flush_ready``
   * - ring reset
     - ``ring_clk``
     - ``ring_rst_n``
     - the ring node and the gate of ``ring_out_valid``
   * - clk reset seen by the ring
     - ``ring_clk``
     - ``rst_n``
     - the node's error answers while the ``clk`` domain is in reset
   * - ring reset seen by clk
     - ``clk``
     - ``ring_rst_n``
     - the register side of the handshake

The port gates AND each ready and valid with its synchronizer's output, so no
port can take a transfer while the logic behind it is in reset, even at the edge
where the reset arrives. The AXI and tile-buffer ports have copies of the
``clk`` reset that drive nothing but their gates. The main ``clk`` reset fans
out to the whole domain through a buffer tree, and the copies keep that tree
off the paths to the pins, which must meet the ports' output budgets. A lane is
cleared one edge
after the top's own registers, and the gate holds its ``tb_ready`` low in the
meantime.

A reset of ``clk`` alone clears all ``clk`` state and drops every tile in flight
without ``tb_done_valid``. Because the lanes count beats without a tile
marker, the tile buffer must reset its side with ``rst_n`` too. It abandons
partly sent tiles and queued commands and starts every lane again at beat 0
with new commands. The fabric resets the AXI port with ``rst_n`` as well, as
AXI4 asks of ARESETn, because the bursts in flight are dropped.

A ``clk`` reset can be shorter than a ``ring_clk`` period and fall between two
``ring_clk`` edges. The synchronizer that the ring sees it through has
``rst_n`` itself as its asynchronous clear, so a reset of any length sets it.
Its output passes one more two-flop synchronizer in the node, and the node
decides on a request at the edge after the request's last flit. While the
node's view of the ``clk`` reset is low, it answers its own requests with an
error. The register side serves no request after a ``clk`` reset until the
node's view of the reset has been seen low. A request that the node raised
before it saw the reset is therefore answered OK if the register side's
acknowledge reached the node first, and with an error otherwise, and it is
never served after the reset. A request served just before the reset can
still get an error. A write answered with an error changes no register.
Together this gives the error window that Holm-TWE interface, Resets, states
edge by edge.

A request that is held across a reset of either side is ignored until the other
side drops it, and it is never performed twice. A reset of ``ring_clk`` alone
clears the node. The ``clk`` domain, its registers and the tile traffic carry
on.

Floorplan
---------

The die is a strip of 792.396 um by 128.520 um, 6.2 to 1, with the tile buffer
to the north and the L2 fabric port to the south. The lanes stand in a row
along it. The top's rows are 0.27 um high, and the core lies 0.54 um inside the
die.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - region
     - place and size
     - contents
   * - north row
     - along the north edge, 20 rows (5.4 um), about 5.9 um with the margin
     - A buffer for every north port, and the reset gates of ``tb_ready``.
   * - lanes
     - below the north row, 68.688 um by 98.280 um each
     - ``u_lane0`` to ``u_lane7`` in lane order from west to east. Lanes 4 to
       7 are mirrored (MY), so that the outputs of every lane face the center.
   * - channels
     - 5.4 um between neighbouring lanes and at both ends
     - Wires only. A blockage keeps out cells, and the rows there are narrower
       than the least row width of 5 um and are left out.
   * - center
     - between lanes 3 and 4, 193.16 um wide, beside one 5.4 um channel
     - The SRAMs in the north part. The drain's last selection, the staging
       write and read paths, the AXI writer, the tile sequencer and the header
       builder in the south part, next to the AXI pins.
   * - band
     - along the south edge under the lanes, 88 rows (23.76 um), about 24.3 um
       with the margin
     - One chain stage under each lane with its credit and grant registers and
       the lane's reset register, the chain wires, and the clock trunk. The
       ring node, its synchronizers and the register side of the ring stand at
       the west end, in the first 27 um east of lane 0's west edge.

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
edge. Each north pin of the top stands straight over the lane pin that it
feeds.

The SRAMs (16.72 um by 84 um, pins on one long edge in M4) stand in the north
part of the center in their unrotated orientation, from 36.72 um to 120.72 um
above the die's south edge. From west to east they are A0 B0 A1 B1 A2 B2 A3 B3,
so bits 128j+127:128j of both banks are neighbours. Each pair Aj Bj stands back
to back, Aj in R0 with its pins to the west and Bj mirrored (MY) with its pins
to the east. Every pin edge faces a pin channel of 10.8 um, which soft
blockages keep free for hold buffers. The three channels between pairs each
serve two pin edges, and the two outer channels one each.

Signals are routed on M2 to M6 in the lane and on M2 to M7 at the top, and M1
serves the cells and the rails. M8 and M9 carry power. Over the lanes the top
has only M7, which runs north to south, so every east to west wire of the top
runs in the band, the north row or the center.

Power comes from bumps on a 50 um pitch in two rows across the strip, 47 um and
97 um from the south edge, with VDD and VSS alternating along each row and
between the rows. M8 and M9 carry the top grid from the bumps. The top routes
no signal above M7, so both layers are filled with 2 um straps of each net at
a 6 um pitch, the widest straps at the spacing that their width needs. Each
bump pad (16 um) then lands on two or three straps of its net. The top's M7
straps over the lanes drop onto the lane's M6 strap pins. Inside the lane, M5
straps at a pitch of 2.7 um and M6 straps at 5.4 um feed the M1 and M2 rails.
At 2.7 um the M5 straps take about a seventh of the M5 tracks and leave the rest
to the shifter. M5 straps cross the SRAMs' M4 supply pins. The IR analysis takes
its sources at the bump sites, not at every top strap.

Sizes and margins
-----------------

Lane
~~~~

The lane's registers at depth 3, as synthesized, are:

=============================================================  =====================  =======
registers                                                      unit                   flops
=============================================================  =====================  =======
L1 input register and valid                                    input                  513
``tb_ready``, beat count, fill position, reserved words        reservation            11
L2                                                             equality               520
L3                                                             select                 520
L4                                                             pair merge             518
L5 pending colors, store write register, fill                  packer                 965
FIFO, 3 words, pointers and count                              FIFO                   1,542
two output word registers, ``out_data`` register, selects      output                 1,541
mask assembly, mask register, color count, rows                mask                   334
total                                                                                 6,464
=============================================================  =====================  =======

The outline follows from the synthesized area:

=================  ========================  ==================================================
quantity           value                     from
=================  ========================  ==================================================
cells              17,089                    synthesis, 6,464 flops and 10,625 other cells
cell area          2,891.3 um2               synthesis
with scan flops    3,363 um2                 0.073 um2 more for each flop
core               67.608 um by 97.2 um      360 rows, with the width that puts the cells and
                                             the tap cells at 52%
die                68.688 um by 98.280 um    0.54 um margin
placed             54.3%                     port buffers and repair added
routed             61.2%                     408 clock buffers and about 4,600 hold buffers
                                             added
=================  ========================  ==================================================

The lane height of 360 rows sets the strip's shape at about 6 to 1. The plan
had sized the lane at about 78 um by 116 um for 28,000 cells. The synthesized
lane has 17,089 cells, with most of its logic in wide AND-OR cells (``AO32x1``
alone 2,453 at depth 2), and its outline came out at about three quarters of
the planned area.

Most hold buffers sit on scan links, which run straight from one flop's QN to
the next flop's SI, and on the ``tb_data`` inputs, which arrive at the mean
clock arrival with no hold budget.

Strip
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - dimension
     - sum
     - value
   * - width
     - 8 lanes of 68.688 um, 9 channels of 5.4 um, the center, 2 margins of
       0.54 um
     - 792.396 um
   * - center
     - 8 SRAMs of 16.72 um, 5 pin channels of 10.8 um, 2.7 um at each side
     - 193.16 um
   * - height
     - band 23.76 um, lane 98.28 um (364 rows), north row 5.4 um, 2 margins of
       0.54 um
     - 128.520 um

The strip is smaller than the planned 885 um by 145 um because the lane is.
The channels between lanes are 5.4 um wide against the limit of 10 um.

A pin edge of an SRAM carries 267 signals. The vertical tracks of M3, M5 and M7
give 64 tracks per um together. An inner pin channel of 10.8 um has about 690
of them for the 534 signals of its two edges, about 77% (an estimate until the
top is routed). An outer channel serves one edge at about 39%.

The band carries about 560 east to west wires where it is busiest: the 512-bit
chain, the credit and grant wires of the lanes farther out, the clock trunk,
the reset and the scan enable. M4 and M6 give 36 tracks per um together, and
the wires fill about 15.4 um of tracks, 65% of the band's 23.76 um (an
estimate until the top is routed). The chain stages take about 530 registers
and, apart from the end lanes, about 1,040 other cells each.

The north row holds 524 port buffers over each lane, which fill about a tenth
of its 74 um by 5.4 um.

SRAMs and bumps
~~~~~~~~~~~~~~~

The eight SRAMs take 16.72 um by 84 um each, 11,236 um2 together, or about 11%
of the die, and hold 256 Kbit.

Along 792.4 um, a 50 um pitch gives 15 bumps per row, the first 46.2 um from the
west edge, 30 in all and 15 per rail. VDD stands at the west end of the south
row. M9 straps of each rail stand 8 um apart, so each bump's 16 um pad covers
two straps of its rail, and the grid stage lists five feed points on each,
300 in all. A lane with its channel spans 74.1 um and lies under
about 3 bumps, about 1.5 per rail. The lanes draw the densest current under
the fewest bumps, so the path from the bumps to the lanes is the binding case
of the IR budget.

Scan chains
~~~~~~~~~~~

No chain may exceed 1,300 flops. The reset synchronizers stay out of the
chains.

==========  =====================  ======================  ================
level       chains                 flops                   margin
==========  =====================  ======================  ================
lane        5 on ``clk``           1,292 to 1,293 each     36 flops in all
top         7 on ``clk``           1,174 each, 1,175 in    881 flops in all
                                   chain 40 from release
                                   1.1
top         1 on ``ring_clk``      88                      --
==========  =====================  ======================  ================

The lane's five chains are full. A change that adds more than 36 flops to the
lane needs a sixth chain, and with it new scan ports on the lane and the top.

Cell counts
~~~~~~~~~~~

The plan estimated each lane at about 28,000 cells and the top at about
14,000 cells plus the SRAMs, about 238,000 cells in all. The sign-off limits
set each level's planned count at twice its estimate, 56,000 for the lane and
28,000 for the top.

The counts of the release build, from ``make cell-counts``, are below. Tap
cells are counted apart, fill cells are left out, and each lane and SRAM in
the top counts as a block, not as cells. The strip counts the top's own
cells and eight routed lanes.

========  ===========  =========  =========  ===========
level     synthesized  placed     routed     tap cells
========  ===========  =========  =========  ===========
lane      17,089       19,710     25,141     1,082
top       22,747       37,486     65,801     5,350
strip     159,459      195,166    266,929    14,006
========  ===========  =========  =========  ===========

The strip's routed count is 12% above the estimate of 238,000. The top is
above its estimate because the drain's eight 512-bit chain registers, the
staging write register and their selections alone take about 13,900 cells at
synthesis, and because routing adds a port buffer to each of its 4,000 or so
tile-buffer inputs and hold buffers on the chain links and the tile-buffer
paths. The lane is below its estimate at synthesis, and its clock tree, hold
and repair buffers take it to 25,141 routed. The cell counts follow the
function and are left as they are.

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

The lane's clock tree is built. The top's tree is in progress, and the top has
so far been timed with ideal clocks and with the placed lane's views, whose
clock path is 0.

==================================  ==============================================
lane clock tree                     as built
==================================  ==============================================
buffers                             408 LVT, ``BUFx4`` to ``BUFx12f``, root
                                    ``BUFx16f``, 7 levels
skew limit of the builder           20 ps
insertion in the routed views       169 to 210 ps at SS
mean arrival at sign-off            202 ps at SS, 149 ps at TT, 120 ps at FF
skew at sign-off                    7.5 ps
clock slew at sign-off              24.8 ps at TT, against 60 ps
==================================  ==============================================

``ring_clk`` runs at 100 MHz, asynchronous to ``clk``, and clocks only the ring
node and its synchronizers at the west end of the band. Every crossing between
the two clocks passes a ``twe_sync`` or is a bus qualified by a synchronized
handshake (see Register ring), and every crossing path is bounded to one
``clk`` period. Neither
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

The lane is timed alone against port budgets that the top floorplan makes true.
The run record Lane port budgets derives them.

Hold is checked with 8 ps of uncertainty at the slow and the fast corner. The
SRAM has a timing view at the typical corner only, so every slack on a path
through an SRAM is an estimate.

=====================  ================================  ================================
figure                 lane                              top
=====================  ================================  ================================
setup slack at SS      +123.9 ps, routed, at sign-off    +93.1 ps, routed, at sign-off
hold slack at FF       +8.0 ps, routed, at sign-off      +6.8 ps, routed, after the hold
                                                         ECO, at sign-off
flat, both levels      --                                setup +62.4 ps at SS, hold +8.5 ps
                                                         at FF (own check)
=====================  ================================  ================================

Sign-off times the top with the lane's timing views. The project's flat timing
reads every lane's routed netlist and parasitics under its instance
(``runs/flat_timing.rst``). On port paths its figures and sign-off's differ by
a few picoseconds, because the port budgets count from a reference register
that each timer picks for itself.

IR drop
-------

Static drop must stay within 3% per rail at 1.25 times the power of the power
virus. Static drop scales with current, so at the virus's own power, which is
what the analysis runs at, the limit is 3% / 1.25 = 2.4%. The lane and the top
share it, because their drops add:

==============================================  ===========  =============================
part                                            share        measured
==============================================  ===========  =============================
lane, from its M6 strap pins to its cells       0.5%         0.104% on VDD, 0.108% on VSS
top, from the bumps to the lane pins and its    1.9%         1.10% on VDD, 1.08% on VSS
own cells
==============================================  ===========  =============================

The top takes the larger share because most of the resistance between a bump
and a lane cell is in the top's lateral path through M9, M8 and M7. Each SRAM
counts 5 mW. The power virus is the run with the most current with AXI never
back-pressured, and it is the power workload of both levels. The routed lane
draws 6.68 mW at TT on it, and the top with its lanes and SRAMs 158.4 mW.
Added and taken at 1.25 times, the drops are 1.51% on VDD and 1.49% on VSS
(release build of commit cd26b5c). Release 1.1's top draws 158.6 mW and
drops 1.113% and 1.093%, which gives 1.52% and 1.50% (sign-off of
``holm_twe_drain_order`` in ``make signoff`` on commit 7c81847).

Test
----

The design has full scan with clock gating. Every functional flop is a scan
flop with a synchronous reset or none. Clock gates take ``scan_en`` on their
test enable. The lane has 5 chains, the top 7 chains on ``clk`` and one on
``ring_clk``, so no chain crosses a clock domain. Holm-TWE interface, Ports,
gives the chain numbers. The chains are stitched by location in the layout,
so the RTL ties ``scan_out`` to 0.

The ASAP7 scan flop has only an inverted output (QN), and the chain runs
through it. A bit shifted through a chain is therefore inverted once per flop,
and a scan shift test must expect the pattern inverted when the chain length is
odd.

The 1.1 GHz grade
-----------------

The GPU's faster bin runs the shader core, the tile buffer and the L2 fabric
at 1.1 GHz. The grade ``fast`` is release 1.1's design for that bin: the same
RTL (the ECO ``drain_order`` applied), testbench, outlines, pins, floorplan and
power grid, with both levels synthesized and laid out anew for a ``clk``
period of 909 ps, 1.1 GHz rounded down to the picosecond. Its levels are signed
off as ``twe_lane_fast`` and ``holm_twe_fast`` and built in ``build/fast``.
Levels, clocks, modes, instances and port names are release 1.1's.

The constraints hold the grade's figures as variables beside the release's,
and ``TWE_GRADE=fast`` selects them in synthesis, layout and sign-off alike; the
releases leave it unset and rebuild byte for byte. Setup uncertainty stays 30
ps and hold uncertainty 8 ps, OCV 5%, setup is timed at SS and hold at SS and
FF.

Each interface on the shader-core clock keeps its share of the cycle. The
outside's share is rounded up to the picosecond, so that the block's own share
is never larger than the specification gives it:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - ports
     - share
     - exact
     - budget
     - at 1.0 GHz
   * - tile-buffer ports, each way
     - 45%
     - 409.05 ps
     - 410 ps
     - 450 ps
   * - AXI inputs
     - 50%
     - 454.5 ps
     - 455 ps
     - 500 ps
   * - AXI outputs
     - 55%
     - 499.95 ps
     - 500 ps
     - 550 ps
   * - chain ends in ``func``
     - tile-buffer
     - --
     - 410 ps
     - 450 ps

The constraints give a functional port the same budget in both modes.
``ring_clk``, the ring budgets (4 ns each way at 10 ns), scan shift (100 MHz,
3 ns at the scan ports) and the ring's 300 ps uncertainty are unchanged. One
bound holds every ``set_max_delay``, the two crossings between ``clk`` and
``ring_clk`` and the assertion of ``rst_n`` and ``ring_rst_n``: 909 ps in the
grade in both modes, and 1.0 ns in the releases. Release 1.1 had 602 ps of
slack on the resets and 761 ps on the crossings.

The lane's budgets follow from the top's floorplan as before (run record Lane
port budgets): the tile-buffer ports 460 ps (the top's 410 ps, its port buffer
in the north rows and the wire down to the lane, 50 ps), the chain ends 460 ps
in ``func``, and the drain side unchanged, since its budgets are the top's own
wire, register and merge delays and do not scale with the clock: the grants
250 ps in, the ``out_*`` outputs 300 ps, ``rst_n`` 300 ps.

Throughput and latency are counted in cycles and are unchanged: 36 and 132
cycles a tile, 58 and 63 for the lopsided streams, and at most 7 cycles from
the tile-buffer port to the lane store write. Static IR drop stays within 3%
per rail at 1.25 times the power virus's power at 1.1 GHz, with the lane's
share 0.5% and the top's 1.9%, and each SRAM counts 5.5 mW (5 mW at 1.0 GHz,
scaled with the clock). The power virus runs at 909 ps, so its window of the
fourth to the thirteenth tile moves from 261 to 585 ns to about 237 to 532 ns.
SLVT stays at most 35% of cells. The die areas (6,751 and 101,840 um2) and the
cell ceilings are release 1.0's.

Both levels keep their abstracts: the lane's LEF equals release 1.0's, which
``make fast-lef-lane`` compares, and the top keeps release 1.1's outline and
pins. The chip places the grade as it placed release 1.1 and takes new timing,
power and GDS views.

Spare cells
-----------

Release 1.4 is the 1.1 GHz grade laid out again as a tapeout base with spare
cells in both levels, so that a functional fix after the base masks needs
metal changes alone. The RTL, the testbench, the period, the budgets, the
outlines, pins, floorplans and power grids are release 1.3's, and the levels
are signed off as ``twe_lane_spares`` and ``holm_twe_spares`` from
``build/spares``.

A group is 13 cells in two abutting rows, 2.70 and 2.81 um long (1.49 um2 in
all):

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - cell
     - count
     - use
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - constant 1 for a change, and the tie of the NAND2 and AOI22 inputs
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - constant 0 for a change, and the tie of every other input and the
       flop's D
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - inversion, with the drive for a few tens of um of new wire
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - with the NOR2 pair and the inverters, any two-input function
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - as the NAND2 pair
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - an AND-OR in one stage, or a 2:1 mux with an inverter
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - an OR-AND in one stage
   * - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - an equality or parity bit in one cell
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - drive for a long wire or a wide fan-out after a change
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a register, as a scan flop in a chain, the size of nearly every flop of
       the design

Every cell is LVT. LVT is the base flavor, every flop and clock buffer of the
design is LVT, and a metal-only change can neither resize nor swap a cell, so
the faster flavor leaves the most slack for the wire that a change adds. The
x1 and x2 sizes are the smallest that repair uses (the thin ``xp`` cells are
barred from the design).

Every gate input is tied to its own group's tie cells, so no input floats and
both tie cells carry a load. Outputs are left open. The gates, the tie cells
and the two tie nets carry ``dont_touch``, so repair never uses or removes
them. The flop does not, because a ``dont_touch`` flop stops the tree builder.
It takes the clock of the registers around it (the most common clock among
its eight nearest registers), straight from the clock port's net and never
behind a clock gate, and it joins the clock tree. Its D is tied low and its
SE is on ``scan_en``, and the chain stitcher links it into the nearest chain
of its clock, so a later change that uses it needs no clock or chain work.

Groups are added after the first global placement and before the chains are
stitched and the tree is built (``flow/spares.tcl``, run where
``TWE_SPARES`` is set, which every release leaves unset). Rows, regions and
keep-outs are found by query. Each region gets the grid with the fewest
groups whose worst Manhattan distance from a row position to a group center,
W/2n\ :sub:`x` + H/2n\ :sub:`y`, stays 2.5 um inside its limit, to allow for
the group's own size and the site snapping. A group is placed on two abutting
rows at its grid point, moved by whole sites off tap cells, keep-outs and
other groups, and fixed, so that later placement, repair and legalization
work around it. No group stands in a channel, a macro halo, an SRAM pin
channel or another keep-out.

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 16 24

   * - region
     - size
     - limit
     - grid
     - groups
   * - lane core
     - 67.6 x 97.2 um
     - 20 um
     - 4 x 6
     - 24 in each lane
   * - top band, west end
     - first 27 um
     - 30 um
     - --
     - 2 (``ring_clk`` and ``clk``)
   * - top band, the rest
     - 764.3 x 23.8 um
     - 30 um
     - 25 x 1
     - 25
   * - center's south part
     - 196.5 x 12.4 um
     - 30 um
     - 5 x 1
     - 5
   * - north rows
     - 791.3 x 5.4 um
     - 40 um
     - 12 x 1
     - 12

The band's west end holds the ring node (on ``ring_clk``) and the register
side of the ring, ``twe_ring_regs``, whose registers are on ``clk``. Its two
groups stand at the centers of those two sets of registers at global
placement, the ``ring_clk`` group beside the node with its flop on
``ring_clk`` and the ``clk`` group beside the register side with its flop on
``clk``, so a fix in ``twe_ring_regs`` that needs a register adds no crossing.
Every other spare flop is on ``clk``. The north rows hold the reset gates of
``tb_ready`` and the gates that drive the north output buffers. One group over
each lane and one over the center would leave the north rows over the center
about 70 um from a group, so the north rows take a grid of their own, 12
groups at a pitch of 65.9 um. The rows between the SRAMs' top edge and the
north strip belong to the north rows.

The spares count against the cell ceilings: 312 cells in each lane, 572 in the
top and 3,068 in the strip (272,156 routed in all, against 271,181 in release
1.3). Sign-off's size check counts the synthesized netlist, which holds no
spares, at 17,167 cells in the lane and 22,877 in the top, buffers and ties
aside, against 56,000 and 28,000 planned. With the 11 spare gates and flop of
each group that are not a buffer or a tie added, the counts come to 17,431
and 23,361, well under both. Spare flops are stitched like any other flop, so the stitcher balances
them: the lane's 6,464 flops and 24 spares make five chains of 1,297 and
1,298 flops, 2 under the limit of 1,300, and the top's seven ``clk`` chains
hold 1,180 and 1,181 flops and its ``ring_clk`` chain 89. A lane can take at
most 36 spare flops.

Both levels keep their abstracts: the lane's LEF equals release 1.0's (``make
spares-lef-lane``) and the top's equals release 1.1's (``make
spares-lef-top``). The spare check (``make check-spares``) holds the routed
layouts to this plan.

W ahead of AW (release 1.5)
---------------------------

Release 1.5 mends the AXI writer of release 1.4 by a metal-only ECO on its
routed top. Up to release 1.4 the W register took the first row of a burst
only once that burst's AW had been accepted. An AXI4 slave may hold AWREADY
low until it has seen WVALID (AMBA AXI and ACE Protocol Specification, section
A3.3.1), and with such a slave the writer hung. The writer now moves the oldest
row into the W register whenever W is free or accepted (see AXI writer), and
the AW credit counter and the burst-first marks, which only that rule read,
are gone from the RTL (``eco/axi_wvalid/rtl.patch`` on release 1.3's patched
sources).

In the base's routed netlist the rule is one gate, ``_28776_``, an AO32 whose
output is the inverse of the pop condition. Its A product takes the head row's
first mark on A1 and the zero credit on A2 and A3, and its B product the empty
buffer count. The ECO moves A1 onto the tie-low net of a spare group, so the
output is high exactly when the buffer is empty. The ECO stage
(``eco/axi_wvalid/eco.tcl``) finds the gate by query as the only one with an
input from the first marks alone, one from the credit alone and one from the
buffer count alone, and stops if it is not an AO32 with the first mark in its A
product. It takes the nearest spare tie-low cell, routes the two changed nets
again, and gives the tie up for the next nearest when the new wire leaves M1 to
M4. No cell is added, moved or resized, and the fill stays as it was. The
credit counter, the first marks and their gates stay in place and still switch,
but nothing at the ports reads them, so the routed netlist is still equal to
the resynthesized patched RTL.

The top is signed off as ``holm_twe_axi_wvalid``, with release 1.4's routed top
as the ``[frozen]`` start. Every cell and fill cell, the ports, pins, pin order
and outline, and every shape on V0 and from V4 up are kept. The lane is release
1.4's, checked by its GDS checksum, and the top's LEF equals the base's
(``make axi-lef``).

Rules from a second reading
---------------------------

A second reading of this specification raised five points. Each is settled by
the rule in the section given, and Holm-TWE design review gives the runs that
cover them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - point
     - rule now in force
   * - early bank release against single-port SRAMs
     - A word is granted into a bank only when its region has been read and
       the bank's remaining reads and the writes in flight into it are at most
       8. A write takes the bank from a read that meets it (Staging and bank
       release).
   * - the reservation at the end of a tile with one color per pixel
     - The store is the FIFO and two output word registers, counted by the
       reservation, at depth 3. L1 has no skid register (Reservation, Store
       depth).
   * - a ``clk`` reset shorter than a ``ring_clk`` period
     - The ring sees it through a reset synchronizer on ``ring_clk`` whose
       asynchronous clear is ``rst_n`` (Resets).
   * - the tile buffer after a ``clk`` reset
     - The tile buffer resets with ``rst_n`` and starts every lane at beat 0
       with new commands (Resets).
   * - answers on the register ring
     - The ring master keeps one request in flight on the whole ring
       (Register ring).
