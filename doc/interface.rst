Holm-TWE interface
==================

Holm-TWE encodes one 16x16 tile with 4x MSAA and 64-bit samples at a time. This
page gives what you see at the ports of the top level ``holm_twe`` and of the
hardened lane ``twe_lane``, and the registers on the register ring. It is
complete enough to build a testbench from. All signals are active high unless
the name ends in ``_n``. A cycle is a period of the named clock, and "sampled at
edge e" means the value just before rising edge e.

Data formats
------------

Tile and beats
~~~~~~~~~~~~~~

A tile has 256 pixels of 4 samples. Lane k (0 to 7) owns tile rows 2k and 2k+1,
32 pixels, numbered p = 0 to 31 in row-major order (p = 16 * (row - 2k) +
column). Lane k receives its pixels as 16 beats on its own tile-buffer port.
Beat b (0 to 15) carries pixels 2b and 2b+1:

======================  ========================================
``tb_data`` bits         content
======================  ========================================
64s+63 : 64s             sample s (0 to 3) of pixel 2b
256+64s+63 : 256+64s     sample s (0 to 3) of pixel 2b+1
======================  ========================================

The lane counts beats. Every 16th accepted beat ends a tile, and no tile marker
exists. A reset of ``clk`` returns the count to beat 0.

Fragment-pointer mask
~~~~~~~~~~~~~~~~~~~~~

The distinct colors of a pixel are its sample values in the order in which they
first appear, sample 0 first. A pixel has 1 to 4 of them. Its mask byte holds
four 2-bit fragment pointers: bits 2s+1:2s are the index of sample s's value in
the pixel's distinct-color list. Sample 0 always points at 0, so bits 1:0 are
always 0. Examples (samples written as s0 s1 s2 s3):

=============  ====================  ==========
samples         distinct colors       mask byte
=============  ====================  ==========
A A A A         A                     0x00
A B A B         A B                   0x44
A A B C         A B C                 0x90
A B C D         A B C D               0xE4
A B B A         A B                   0x14
=============  ====================  ==========

A lane's mask word is 256 bits: pixel p's byte in bits 8p+7:8p.

Compressed block
~~~~~~~~~~~~~~~~

Lane k's color list c_k is the concatenation, in pixel order, of each pixel's
distinct colors. Its length n_k is 32 to 128. The lane's sub-block has s_k =
ceil(n_k / 8) rows (4 to 16) of 512 bits. Color i of the list goes to row i / 8,
bits 64(i mod 8)+63 : 64(i mod 8). Bits of the last row past the list are 0.

The block is contiguous and has 4 + s_0 + ... + s_7 rows (36 to 132):

==========================  ==========================================
rows                         content
==========================  ==========================================
0 to 3                       header row j: lane 2j mask in bits 255:0,
                             lane 2j+1 mask in bits 511:256
4 + s_0 + ... + s_(k-1)      first row of lane k's sub-block
==========================  ==========================================

Row r of the block is written to byte address A + 64r, where A is the tile's
flush address. A decoder finds the offsets from the header, because each s_k
follows from lane k's mask bytes.

Top level ``holm_twe``
----------------------

Ports
~~~~~

=============================  =====  ======  =====================================================
port                            dir    width   use
=============================  =====  ======  =====================================================
``clk``                         in     1       functional clock, 1.0 GHz
``rst_n``                       in     1       reset of the ``clk`` domain, asynchronous assertion
``tb_valid``                    in     8       beat valid, bit k for lane k
``tb_ready``                    out    8       beat ready, bit k for lane k
``tb_data``                     in     4096    beats, lane k in bits 512k+511 : 512k
``tb_flush_valid``              in     1       flush command valid
``tb_flush_ready``              out    1       flush command ready
``tb_flush_addr``               in     40      L2 byte address of the tile's block, bits 5:0 ignored
``tb_done_valid``               out    1       one-cycle pulse per finished tile
``tb_done_rows``                out    8       rows written for that tile (36 to 132)
``tb_done_error``               out    1       a write response of that tile was an error
``axi_awvalid``                 out    1       AXI4 write address channel
``axi_awready``                 in     1
``axi_awid``                    out    4       always 0
``axi_awaddr``                  out    40
``axi_awlen``                   out    8       beats minus 1, at most 15
``axi_awsize``                  out    3       always 6 (64 bytes)
``axi_awburst``                 out    2       always 1 (INCR)
``axi_awlock``                  out    1       always 0
``axi_awcache``                 out    4       from register CONTROL
``axi_awprot``                  out    3       from register CONTROL
``axi_awqos``                   out    4       from register CONTROL
``axi_wvalid``                  out    1       AXI4 write data channel
``axi_wready``                  in     1
``axi_wdata``                   out    512
``axi_wstrb``                   out    64      always all ones
``axi_wlast``                   out    1
``axi_bvalid``                  in     1       AXI4 write response channel
``axi_bready``                  out    1
``axi_bid``                     in     4       ignored
``axi_bresp``                   in     2       bit 1 set means SLVERR or DECERR
``ring_clk``                    in     1       register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``                  in     1       reset of the ``ring_clk`` domain, asynchronous assertion
``ring_in_valid``               in     1       ring flit in
``ring_in_data``                in     16
``ring_out_valid``              out    1       ring flit out
``ring_out_data``               out    16
``scan_en``                     in     1       scan shift enable
``scan_in``                     in     48      chain inputs
``scan_out``                    out    48      chain outputs
=============================  =====  ======  =====================================================

Scan chains 5k to 5k+4 belong to lane k, chains 40 to 46 to the top's ``clk``
registers and chain 47 to the ``ring_clk`` registers. Until the chains are
stitched, ``scan_out`` is 0. Each scan flop passes its inverted output to the
next, so a chain of an odd number of flops shifts its pattern out inverted.

Tile-buffer data port
~~~~~~~~~~~~~~~~~~~~~

Lane k accepts a beat at every edge at which ``tb_valid[k]`` and ``tb_ready[k]``
are both sampled high (valid/ready). The tile buffer must hold ``tb_valid[k]``
and ``tb_data`` until accepted. ``tb_ready[k]`` does not depend on
``tb_valid[k]`` in the same cycle.

* ``tb_ready[k]`` is low in the cycle after the edge that accepts beat 15 of a
  tile, so two tiles of one lane are at least one idle cycle apart.
* At ``LANE_FIFO_DEPTH`` 3, when the drain grants each color word within 6
  edges of the edge at which its ``out_push`` was sampled, a lane whose word
  store is empty accepts the 16 beats of a tile with one color per pixel at 16
  consecutive edges. The top's drain grants within 6 edges when no other lane
  holds it.
* At ``LANE_FIFO_DEPTH`` 3 and with the same drain, a tile with one color per
  pixel that follows a tile whose words are still in the store is slower. Its
  beat 0 waits while the store holds words of the tile before, and from beat 0
  it sees ``tb_ready[k]`` low for up to 4 cycles in all, as the reservation
  counts the held words, and is read in at most 20 cycles. A tile with one
  color per pixel or an all-distinct tile before it leaves no such stall.
* A lane takes beat 15 of a tile, and its words of that tile leave, only after
  the other lane of its pair (lanes 2j and 2j+1) has delivered the tile before,
  so the tile buffer must not hold one lane of a pair back until the other has
  taken its next tile.
* The latency from the edge that accepts a beat to the first edge at which the
  lane's ``out_push`` (see the lane) is sampled high for the word that the
  beat completes is at most 7 cycles. This holds in every FIFO and drain
  state, because an accepted beat never waits. The flush word of a tile
  counts from beat 15.

Tile-buffer command port
~~~~~~~~~~~~~~~~~~~~~~~~

A flush command (``tb_flush_valid``, ``tb_flush_ready``, ``tb_flush_addr``)
gives the L2 address of one tile's block. The k-th command accepted since reset
belongs to the k-th tile that the eight lanes complete since reset. A command
may come before, during or after its tile's beats. The encoder queues 4
commands. If no command is queued when a tile's block is ready to be written,
the block waits in staging. Each lane then stops accepting beats once staging is
full.

The tile's 512-bit rows are written to ``tb_flush_addr + 64r``. Bits 5:0 of
the address are ignored.

``tb_done_valid`` pulses for one cycle for each tile, in command order, once
every write response of the tile's bursts is in. ``tb_done_rows`` gives the
block's row count and ``tb_done_error`` is the OR of ``axi_bresp[1]`` over the
tile's responses.

Throughput
~~~~~~~~~~

With AXI never back-pressured and commands queued in time, the encoder writes
one row per cycle on W without gaps between tiles of a stream of tiles with one
color per pixel, and of a stream of all-distinct tiles. The first then takes 36
cycles a tile and the second 132 cycles a tile, measured as the mean interval
between the last W beats of successive tiles.

In a stream of equal tiles in which one or two lanes are all-distinct and the
others have one color per pixel, the drain serves the oldest tile first from
release 1.1, and the dense lane's own credit loop sets the rate. One
all-distinct lane of 48-row tiles gives at most 58 cycles a tile (55.00 for
lane 0, 57.50 for lane 3, 55.25 for lane 7), and any two all-distinct lanes
with 60-row tiles at most 65 (lanes 0 and 7: 62). With lanes 0 to 3
all-distinct, the stream keeps one row a cycle (84 cycles). The testbench run ``test=lopsided_stream`` measures
these streams and fails above those bounds.

Release 1.0 served the next tile's lanes before the dense lane's last words,
and left every second tile late: one all-distinct lane gave intervals of 48
and 79 to 82 cycles in turn, 63.50 to 65.00 cycles a tile, and lanes 0 and 7
gave 60 and 68 in turn, 64 cycles a tile (Holm-TWE streams of lopsided tiles).

In a stream of mixed sizes, the staging write of a new tile can meet a read of
the AXI writer in the same SRAM bank (see Staging order). The write takes the
SRAM and the read waits one cycle, so W may then show an idle cycle.

AXI write master
~~~~~~~~~~~~~~~~

The block is sent as INCR bursts of 64-byte beats. Starting at the tile
address, each burst has min(16, rows left, beats to the next 4 KB boundary)
beats, so no burst crosses a 4 KB boundary. Bursts leave in address order and
tiles in command order. W beats leave in AW order. A burst's first W beat never
waits for ``axi_awready``, and its AW never waits for its own W beats, so W
can come before its AW is accepted, as AXI4 allows. The next tile's AWs start
once the tile before has been read from staging, which back-pressure on W can
delay. The slave must give a burst's response only after both its AW
handshake and its last W beat. At most 16 bursts are outstanding (AW accepted, B not yet
received). The writer sets ``axi_bready`` high whenever it is out of reset.
All AXI IDs are 0, so responses return in order.

The AXI port belongs to the ``clk`` reset domain. The fabric must reset its
side of this port together with ``rst_n``, as AXI4 asks of ARESETn.

Staging order and bank release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Staging has two banks of 256 rows of 512 bits, A and B. Tiles since reset use
A, B, A, B and so on. In its bank, lane k's color word j goes to row
4 + 16k + j and header row j to row j. The AXI writer reads the header rows and
then, lane by lane, the s_k used rows of each region, and sends them as the
contiguous block.

A lane's words for a tile are written into a bank only when the rows they land
on have been read for the previous tile in that bank, and the bank's remaining
reads are due to finish before the write lands. With AXI back-pressure the
read can fall behind: a write that meets a read on the same SRAM takes it, and
the read waits. A write never overwrites a row that is still to be read.

Register ring
~~~~~~~~~~~~~

The ring is a daisy chain of valid and data, with no ready. A packet is three
flits on consecutive ``ring_clk`` cycles: a header, data bits 31:16, data bits
15:0.

=============  ==========================================================
header bits     field
=============  ==========================================================
15:12           hop count
11:10           kind: 0 read request, 1 write request, 2 response OK,
                3 response error
9:8             0
7:0             register address
=============  ==========================================================

A request with a hop count of 0 is for this node, which takes it off the ring.
A request with another hop count leaves with the count minus 1. A response is
passed on unchanged. A flit of a passing packet that this node samples at
``ring_clk`` edge e is sampled by the next node at edge e+2.

The node answers its own request with a response packet with hop count 0 and
the same address. For a read, the data flits hold the register's value. For a
write, they hold the written value. The kind is 3 (error) for an address
outside the map and while ``clk`` is in reset (see Resets), else 2. An error
answer to a read carries 0. The answer leaves at least 2 cycles after the
request's last flit and, while ``clk`` runs at 1 GHz, at most 12 ``ring_clk``
cycles after it.

The ring master must keep at most one request in flight on the whole ring, and
waits for its response before it sends the next packet of any kind. A node has
no slot for an answer between passing packets.

Registers
~~~~~~~~~

Registers are 32 bits wide and live in the ``clk`` domain. A write to a
read-only register changes nothing and is answered OK.

=======  ===============  ======  ===========  =================================================
addr     name             access  reset        content
=======  ===============  ======  ===========  =================================================
0x00     ID               RO      0x54574501   identification
0x01     CONTROL          RW      0x00000003   bits 3:0 AWCACHE, 6:4 AWPROT, 11:8 AWQOS, others 0
0x02     STATUS           RO/W1C  0x00000000   bit 0 busy (RO), bit 1 write error (write 1 to
                                               clear, which also clears ERROR_ADDR_*)
0x03     ERROR_ADDR_LO    RO      0x00000000   bits 31:0 of the first failing tile's block
                                               address, bits 5:0 reading 0
0x04     ERROR_ADDR_HI    RO      0x00000000   bits 7:0 hold address bits 39:32
0x05     TILE_COUNT       RO      0x00000000   tiles finished (``tb_done_valid`` pulses)
0x06     ROW_COUNT        RO      0x00000000   sum of ``tb_done_rows`` over finished tiles
0x07     ERROR_COUNT      RO      0x00000000   tiles finished with ``tb_done_error``
=======  ===============  ======  ===========  =================================================

Busy is 1 while a flush command has been accepted whose ``tb_done_valid`` has
not been given. The write-error bit is set by the first tile that finishes with
an error while the bit is 0, and ERROR_ADDR_* then take that tile's address.
Counters wrap. CONTROL is read by the AXI writer when it forms a burst, so a
change applies to the bursts formed after the write is answered.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a synchronizer in
its own domain.

``rst_n`` alone:
  All ``clk`` state is cleared: lanes, staging order, command queue, AXI
  writer, registers. Every tile in flight is dropped without ``tb_done_valid``.
  ``tb_ready``, ``tb_flush_ready``, ``axi_bready``, ``axi_awvalid`` and
  ``axi_wvalid`` fall at once, even between clock edges, and no transfer is
  accepted on these ports while the reset is asserted, including at the edge
  at which it arrives. The tile buffer and the L2 port must be reset with
  ``rst_n``: the tile buffer abandons partly sent tiles and queued commands and
  starts every lane again at beat 0 with new commands, and the fabric drops
  the bursts in flight. The ring node answers its own requests with error
  (kind 3) while the ``clk`` domain is in reset and for two ``ring_clk``
  cycles after, however short the reset. Number the ``ring_clk`` edges from
  the first one after ``rst_n`` rises, which is edge 1. A request whose header
  is sampled after ``rst_n`` falls and no later than edge 1 is answered with
  error, and its last flit is sampled at edge 3 at the latest. A request whose
  header is sampled at edge 2 or later is served. A request whose header is
  sampled before ``rst_n`` falls is answered with either kind, and OK only if
  it was served before the reset. When ``rst_n`` rises within the setup and
  hold window of a ``ring_clk`` edge, that edge may or may not count as edge 1. A write that is answered with error changes no register.

``ring_rst_n`` alone:
  The ring node is cleared and ``ring_out_valid`` falls at once. A packet in
  flight through the node is lost, and a request in progress gets no answer.
  The ``clk`` domain, its registers and tile traffic go on. A register access
  that the reset cut off is either done completely or not at all.

After ``ring_rst_n`` rises, the node takes every flit from the second
``ring_clk`` edge on, and a flit sampled at the first edge is lost. Number the
``clk`` edges from the first one after ``rst_n`` rises, which is edge 1.
``axi_bready`` is sampled high from edge 3, ``tb_flush_ready`` from edge 4 and
``tb_ready`` from edge 5, and a transfer is taken at the first edge at which
both valid and ready are sampled high, as at any time. When ``rst_n`` rises
within the setup and hold window of a ``clk`` edge, that edge may or may not
count as edge 1.

Twe lane ``twe_lane``
---------------------

Ports
~~~~~

=====================  =====  =====  ========================================================
port                   dir    width  use
=====================  =====  =====  ========================================================
``clk``                in     1      functional clock
``rst_n``              in     1      synchronous reset, active low, from the top
``tb_valid``           in     1      beat valid
``tb_ready``           out    1      beat ready, straight from a register
``tb_data``            in     512    beat
``out_push``           out    1      one pulse per color word written to the lane's store
``out_push_mask``      out    1      pulse when the mask word of a tile is ready
``out_push_rows``      out    5      color words of that tile (s_k, 4 to 16), with
                                     ``out_push_mask``
``out_grant``          in     1      pop one color word
``out_grant_mask``     in     1      pop the mask word
``out_valid``          out    1      popped word valid
``out_data``           out    512    popped word
``scan_en``            in     1      scan shift enable
``scan_in``            in     5      chain inputs
``scan_out``           out    5      chain outputs, 0 until the chains are stitched
=====================  =====  =====  ========================================================

Lane output protocol
~~~~~~~~~~~~~~~~~~~~

The lane offers color words in order and one mask word for each tile.

* Each ``out_push`` pulse gives the drain one color word credit. A grant
  sampled at an edge after the one at which ``out_push`` was sampled high may
  pop that word.
* ``out_push_mask`` pulses once per tile, together with ``out_push_rows`` =
  s_k, after the tile's beat 15 and before any ``out_push`` of a word of the
  next tile. Some of the tile's color words can still follow it.
* Every edge at which ``out_grant`` is sampled high pops the oldest color word,
  so grants on consecutive edges pop consecutive words. Every edge at which
  ``out_grant_mask`` is sampled high pops the mask word. The drain never raises
  both in one cycle, never grants more color words than it has credits, and
  grants the mask word only once per ``out_push_mask``.
* The popped word is on ``out_data`` with ``out_valid`` high in the cycle after
  the granting edge, a mask word in bits 255:0 with bits 511:256 zero.

Reservation
~~~~~~~~~~~

The lane raises ``tb_ready`` only when its word store has room for every color
word that the beats it holds and the beat it accepts next can still complete,
and for that tile's flush word if the next beat is a beat 15. Beat 15 also waits
until the mask register is free. The store is the lane FIFO of
``LANE_FIFO_DEPTH`` words (1 to 3) and two output word registers behind it that
the reservation counts. A beat adds at most 8 colors to at most 7 pending ones,
so it completes at most one word.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

Pipeline stages that hold no valid beat are clock gated through
``twe_clock_gate``, whose test enable is ``scan_en``. While ``rst_n`` is low
every clock gate is open, so the synchronous reset reaches every register.
After reset, the lane is at beat 0 with an empty store and a free mask
register.
