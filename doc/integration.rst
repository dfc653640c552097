Holm-TWE integration notes
==========================

Holm-TWE sits in each shader core between the tile buffer, which lies along its
north edge, and the L2 fabric port along its south edge. The block is a strip
about 885 um wide and 145 um high, routed on M1 to M7, with its power grid on
M8 and M9 fed from bumps directly over it. Its ports and their protocols are
specified in Holm-TWE interface, and its structure in Holm-TWE specification.

Pins and sides
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 66 22

   * - edge
     - pins
     - count
   * - north
     - ``tb_valid[k]``, ``tb_ready[k]`` and ``tb_data[512k+511:512k]`` over
       lane k in lane order from west to east, with ``scan_in`` and
       ``scan_out`` of chains 5k to 5k+4 beside them. ``tb_flush_*`` and
       ``tb_done_*`` over the center.
     - 4,244
   * - south
     - ``axi_*``, ``clk`` and ``rst_n``, under the center.
     - 660
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, and ``scan_in`` and ``scan_out`` of chains 40 to 47.
     - 53
   * - east
     - none
     - 0

Every port has a buffer inside the block. The timing views assume that a
``BUFx2`` drives each input and that each output sees a load of 4 fF.

Clocks and resets
-----------------

=================  ======  =====================================================
pin                 edge    use
=================  ======  =====================================================
``clk``             south   1.0 GHz, for the tile buffer, AXI and the lanes
``rst_n``           south   reset of the ``clk`` domain
``ring_clk``        west    100 MHz, asynchronous to ``clk``, register ring only
``ring_rst_n``      west    reset of the ``ring_clk`` domain
=================  ======  =====================================================

You can assert either reset at any time and for any length. The block
synchronizes the release in each domain, so you need no phase relation between
the two clocks or between a reset and its clock. The tile-buffer and AXI
ports belong to the ``clk`` domain, the ring ports to ``ring_clk``.

Tile buffer
-----------

Your tile buffer drives one valid/ready port per lane and holds ``tb_valid``
and ``tb_data`` until the beat is accepted. It must reset its side with
``rst_n``. A lane counts beats and has no tile marker, so after a reset the
tile buffer abandons every partly sent tile and every queued flush command, and
starts each lane again at beat 0 with new commands. A flush command may come
before, during or after its tile's beats, and commands are matched with tiles
in order.

The tile scheduler reuses tile-buffer rows a fixed count after it sends them.
The encoder bounds the time from a beat's acceptance to the store write of its
word to 7 cycles for that reason (Holm-TWE interface, Tile-buffer data port).

L2 fabric
---------

The AXI4 port is write-only, with 512-bit data and every ID 0. It belongs to
the ``clk`` reset domain, so the fabric must reset its side of this port with
``rst_n``, as AXI4 requires of ARESETn. A reset of ``clk`` drops the bursts in
flight and the tiles they belong to, and no ``tb_done_valid`` is given for
them.

The throughput figures (36 cycles a tile with one color per pixel, 132 for an
all-distinct tile) hold while the fabric never back-pressures AW or W. With
back-pressure the encoder stays correct and slows down.

Register ring
-------------

The ring is a daisy chain of valid and data without ready, clocked by
``ring_clk``. Connect ``ring_in_*`` to the previous node's output and
``ring_out_*`` to the next node's input, and address this node by its hop
count.

The ring master must keep one request in flight on the whole ring and wait for
its response before it sends the next packet of any kind. A node has no slot
for an answer between the packets that it passes, so a second request in
flight could make two packets collide.

Power and bumps
---------------

The block's grid takes VDD and VSS from two rows of bumps on a 50 um pitch,
about 47 um and 97 um from its south edge, 18 bumps a row centred along the
strip. VDD and VSS alternate along each row and between the rows, with VDD at
the west end of the south row. Your bump array must place bumps of the right
rail at these sites. The block's IR drop is analysed with ideal sources at the
bump sites, so the drop in the package and the bumps comes on top of it.

Scan
----

The block has 48 chains:

=============  =================  ===========
chains          clock              content
=============  =================  ===========
0 to 39         ``clk``            lane k has chains 5k to 5k+4
40 to 46        ``clk``            top level
47              ``ring_clk``       top level
=============  =================  ===========

Shift at 100 MHz on both clocks with ``scan_en`` = 1, and hold ``scan_en`` at 0
in functional operation. No chain is longer than 1,300 flops. Each chain runs
through the inverted outputs of the ASAP7 scan flops, so a bit is inverted once
per flop on its way through.

Delivered views
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - content
   * - GDS
     - routed layout of the top, with the lanes and SRAMs merged in
   * - LEF
     - abstracts of the top and the lane
   * - Liberty
     - timing views of the top and the lane at SS (0.63 V, 100 C), TT
       (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - netlist
     - gate-level Verilog of the top and the lane, with the scan chains
       stitched
   * - SPEF
     - extracted parasitics of the top and the lane
   * - SDC
     - constraints for each mode, ``func`` and ``shift``

The staging SRAM has a timing view at the typical corner only, so every figure
on a path through an SRAM, in the delivered views too, is an estimate.

Power-virus vectors
-------------------

The delivery includes the activity of the power-virus run for the top and for
the lane, with the IR maps of both rails at that load. The power virus is the
testbench run that draws the most current with AXI never back-pressured. Its
sample pattern, and the reason why no other pattern draws more, are given with
the description of the testbench runs. Use these vectors when you analyse the
chip's grid around the block.
