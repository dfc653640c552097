Holm-TWE integration notes
==========================

Holm-TWE sits in each shader core between the tile buffer, which lies along its
north edge, and the L2 fabric port along its south edge. The block is a strip
of 792.396 um by 128.520 um, with signals routed on M2 to M7 and its power grid
on M8 and M9 fed from bumps directly over it. Its ports and their protocols are
specified in Holm-TWE interface, and its structure in Holm-TWE specification.

These notes describe release 1.5, the metal-only ECO ``axi_wvalid`` on the
spare-cell base, release 1.4, the base, and release 1.3, the 1.1 GHz grade of
release 1.1's design, in their own sections below, and release 1.2, which the
rest of the notes
describe where the grade's figures are not given. Release 1.2's top is
release 1.1's routed top as it
stands, with the functional ECO ``drain_order`` of release 1.1, and its lanes
are respun for power (``runs/lane_power.rst``). The die, the pins and their
order, the power grid, the place of every SRAM, lane and cell of the top, the
top's netlist and wires, and the lane's abstract (its LEF, byte for byte) are
those of release 1.1. What changes for the chip team is inside the lane, and
in the views: see Changes in release 1.2 below.

Changes in release 1.2
----------------------

* Same abstract: ``twe_lane.lef`` is release 1.0's byte for byte, and so is
  the top's placement of the lanes. No floorplan or pin change is needed.
* New lane timing and power views. The lane's inner flops are RVT flops of the
  same footprint, and its scan links carry delay cells in place of buffer
  chains, so its Liberty views, SPEF and netlist are new. Its port paths,
  port buffers and clock tree are release 1.0's: the mean clock arrival at the
  lane's registers is 206.1 ps at SS and 122.3 ps at FF (release 1.0: 206.3 and 122.5), and every input hold and least
  clock-to-output arc at SS and FF is within 3.23 ps of release 1.0's.
* New top views and vectors: the top's Liberty, SPEF and netlist are written
  again with the respun lane's views, and the power-virus vectors come from
  release 1.2's netlists.
* Power: the lane draws 6.467 mW at the power virus (release 1.0: 6.680), and the strip 156.86 mW (release 1.1: 158.57). Both miss their goals of 6.0 and 153.2 mW, and release 1.2 is not signed off at them (``signoff/pending``).
* The GDS of the lane and of the top are new (lane ``991f76a1...``, top
  ``19938abf...``); the top's layout outside the lanes is release 1.1's.

Release 1.5: W ahead of AW
--------------------------

Release 1.5 is release 1.4 with one metal-only change in the top, so that the
AXI writer works with an AXI4 slave that holds AWREADY low until it has seen
WVALID. Release 1.4 hangs on such a slave. The W beats of a burst now leave as
soon as they are read, whether or not the burst's AW has been accepted, and W
stays in AW order.

* Same masks below M1 and from V4 up: every cell and fill cell of release
  1.4's top is where it was, and the change moves one gate pin onto a spare
  tie-low net with new wires on M1 to M4 and V1 to V3. The lane is release
  1.4's, GDS ``6066914c...``.
* Same abstracts: ``twe_lane.lef`` is release 1.0's and ``holm_twe.lef``
  release 1.1's (``make axi-lef``).
* New top views: the netlist differs from release 1.4's in one pin, and the
  top's GDS, Liberty, SPEF and vectors are written again.
* Your L2 fabric must answer a burst only after both its AW handshake and its
  last W beat, as AXI4 requires (see L2 fabric).
* Same timing, power and drop as release 1.4 in sign-off (fresh clone of
  commit 0ae70d8): top setup +49.8 ps at SS and hold +10.5 ps at FF, strip
  175.66 mW at the power virus, top drop 1.267% on VDD and 1.177% on VSS. The
  worst path through the changed gate, to the W clock gate's enable, has
  395.7 ps of setup slack at SS (273.3 ps before). The top's GDS is
  ``fd48ecfa...``.

Release 1.4: the spare-cell base
--------------------------------

Release 1.4 is release 1.3's design laid out again as a tapeout base with
spare cell groups in both levels, so that a functional fix after the base
masks needs metal changes alone. It runs at 1.1 GHz with the grade's budgets,
and its RTL, testbench, outlines, pins, floorplans and power grids are
release 1.3's. Releases 1.0 to 1.3 stay as released.

* Same abstracts: ``twe_lane.lef`` is release 1.0's byte for byte and
  ``holm_twe.lef`` release 1.1's, so you place the base as you placed release
  1.3.
* New views: both levels' GDS, Liberty at SS, TT and FF, netlists, SPEF and
  SDC, the power-virus vectors at 909 ps on the base's netlists, and the IR
  maps at its power. The budgets, the bound and the port drivers and loads are
  release 1.3's.
* Spare cells: 24 groups in each lane and 44 in the top, 3,068 cells in all.
  Each group holds tie-high and tie-low cells, two ``INVx2``, two
  ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, an
  ``XNOR2x1``, a ``BUFx4`` and an ``SDFHx1``, all LVT, with every input tied
  and the outputs open. The spare flops are on the clock tree (one on
  ``ring_clk`` at the band's west end, the rest on ``clk``) and in the scan
  chains, with D tied low, so the chains are longer: 1,297 and 1,298 flops in
  the lane, 1,180 and 1,181 on ``clk`` and 89 on ``ring_clk`` in the top.
  The spares' leakage is counted in the power figures.
* Timing of the base's views: the lane's setup slack is +79.8 ps and its
  hold +6.0 ps at FF, the top's +49.8 ps and +10.5 ps, and flat timing of
  both levels +35.0 ps and +6.2 ps (sign-off runs and own checks in the fresh
  clone of commit 38a095a).
* Power and drop at 1.1 GHz: at the power virus the base draws 175.7 mW at
  TT (each lane 7.49 mW, each SRAM counted at 5.5 mW), against 174.7 mW in
  release 1.3. The lane drops 0.108% on VDD and 0.112% on VSS and the top
  1.267% and 1.177%, which at 1.25 times gives 1.72% and 1.61% of the 3%
  (same runs). The maps are in the hand-off.
* The GDS are new: lane ``6066914c...``, top ``638476c2...``. A metal-only
  change on the base must leave these lane masks as they are, and ``make
  release-1.4-gds`` checks both against their checksums.

Release 1.3: the 1.1 GHz grade
------------------------------

Release 1.3 is the grade ``fast`` of release 1.1's design for the GPU's
faster bin, where the shader core, the tile buffer and the L2 fabric run at
1.1 GHz. It is release 1.1's RTL with the same outline, pins, floorplan and
power grid, laid out anew at a ``clk`` period of 909 ps. Releases 1.0, 1.1 and
1.2 stay as released.

* Same abstracts: ``twe_lane.lef`` is release 1.0's byte for byte, and the
  top keeps release 1.1's die (792.396 um by 128.520 um), pins, pin order and
  bump sites. Place the grade as you placed release 1.1.
* New views: both levels' GDS, Liberty at SS, TT and FF, netlists, SPEF and
  SDC are new, and so are the power-virus vectors, which run at 909 ps, and
  the IR maps at the grade's power.
* The grade's budgets, each the same in ``func`` and ``shift``, counted from
  the block's mean clock arrival as below:

  ===============================================  ============  ===========  ============
  ports                                            clock         input delay  output delay
  ===============================================  ============  ===========  ============
  ``tb_valid``, ``tb_data``, ``tb_flush_*``        ``clk``       410 ps
  ``tb_ready``, ``tb_flush_ready``, ``tb_done_*``  ``clk``                    410 ps
  ``axi_awready``, ``axi_wready``, ``axi_b*``      ``clk``       455 ps
  other AXI ports                                  ``clk``                    500 ps
  ``scan_in``, ``scan_out`` in ``func``            ``clk``       410 ps       410 ps
  ``ring_in_*``, ``ring_out_*``                    ``ring_clk``  4 ns         4 ns
  ``scan_in``, ``scan_out`` in ``shift``           either        3 ns         3 ns
  ===============================================  ============  ===========  ============

  These are 45%, 50% and 55% of the 909 ps cycle for the tile buffer, the AXI
  inputs and the AXI outputs, each rounded up to the picosecond so that the
  block's own share is never larger.
* One bound, 909 ps in both modes, holds the assertion of ``rst_n`` and
  ``ring_rst_n`` to each synchronizer's clear and every crossing between
  ``clk`` and ``ring_clk`` (1.0 ns in the releases).
* Throughput and latency are counted in cycles and do not change.
* Power and drop at 1.1 GHz: at the power virus the grade's block draws
  174.7 mW at TT (each lane 7.48 mW, each SRAM counted at 5.5 mW), so each
  rail carries about 250 mA, or 312 mA at 1.25 times that power, about 21 mA
  a bump. The lane drops 0.109% on VDD and 0.116% on VSS and the top 1.272%
  and 1.126%, which at 1.25 times gives 1.73% and 1.55% of the 3% (sign-off
  runs of ``twe_lane_fast`` and ``holm_twe_fast`` on the build of commit
  a72c982). The maps are ``doc/images/holm_twe_fast_ir.png`` and
  ``doc/images/twe_lane_fast_ir.png``.
* Timing of the grade's views: the lane's setup slack is +80.9 ps and its
  hold +7.9 ps at FF; the top's +42.6 ps and +10.4 ps, and flat timing of
  both levels +35.0 ps and +8.1 ps (same build).

Pins and sides
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 60 12 18

   * - edge
     - pins
     - count
     - layer
   * - north
     - ``tb_valid[k]``, ``tb_ready[k]`` and ``tb_data[512k+511:512k]`` over
       lane k in lane order from west to east, with ``scan_in`` and
       ``scan_out`` of chains 5k to 5k+4 beside them (524 pins a lane).
       ``tb_flush_*`` and ``tb_done_*`` over the center (52 pins).
     - 4,244
     - M3 over the lanes, M5 over the center
   * - south
     - ``axi_*``, ``clk`` and ``rst_n``, under the center, with ``clk`` and
       ``rst_n`` in the middle of the row.
     - 660
     - M3
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, and ``scan_in`` and ``scan_out`` of chains 40 to 47, beside
       the band at the south end of the edge.
     - 53
     - M4
   * - east
     - none
     - 0
     -

Lane k's tile-buffer pins lie over lane k, which is 68.688 um wide. Measured
from the block's west edge, lane k starts at 5.94 + 74.088k um for lanes 0 to
3 and at 495.522 + 74.088(k - 4) um for lanes 4 to 7. The command and AXI pins
lie over and under the center, between 296.9 um and 495.5 um from the west
edge.

The port buffers sit inside the block along its edges, and the north ones in a
row of top cells 5.4 um high over the lanes. The timing views assume that a
``BUFx2`` drives each input and that each output sees a load of 4 fF.

Clocks and resets
-----------------

=================  ======  =====================================================
pin                edge    use
=================  ======  =====================================================
``clk``            south   1.0 GHz, for the tile buffer, AXI and the lanes
``rst_n``          south   reset of the ``clk`` domain
``ring_clk``       west    100 MHz, asynchronous to ``clk``, register ring only
``ring_rst_n``     west    reset of the ``ring_clk`` domain
=================  ======  =====================================================

You can assert either reset at any time and for any length, even shorter than a
period of the other clock. The block synchronizes the release in each domain,
so you need no phase relation between the two clocks or between a reset and its
clock. The tile-buffer and AXI ports belong to the ``clk`` domain, the ring
ports to ``ring_clk``. When a reset falls, the readies and valids of its ports
fall at once, and no transfer is taken while it is low. Holm-TWE interface,
Resets, gives the first edge at which each port works again. ``ring_clk`` may
stop while ``ring_rst_n`` is held low.

Tile buffer
-----------

Your tile buffer drives one valid/ready port per lane and holds ``tb_valid``
and ``tb_data`` until the beat is accepted. It must reset its side with
``rst_n``. A lane counts beats and has no tile marker, so after a reset the
tile buffer abandons every partly sent tile and every queued flush command, and
starts each lane again at beat 0 with new commands. A flush command may come
before, during or after its tile's beats, and commands are matched with tiles
in order. The block queues 4 commands.

The tile scheduler reuses tile-buffer rows a fixed count after it sends them.
The encoder bounds the time from a beat's acceptance to the store write of its
word to 7 cycles for that reason (Holm-TWE interface, Tile-buffer data port).

L2 fabric
---------

The AXI4 port is write-only, with 512-bit data and every ID 0. Bursts are INCR
of 64-byte beats, at most 16 beats long, and never cross a 4 KB boundary. At
most 16 bursts are outstanding, and ``axi_bready`` is high whenever the block
is out of reset. From release 1.5 the W beats of a burst can come before its
AW, up to two bursts and one tile ahead of the accepted AWs, as AXI4 allows.
Your fabric must therefore give a burst's write response only after both its
AW handshake and its last W beat, as AXI4 requires.

The port belongs to the ``clk`` reset domain, so the fabric must reset its side
of this port with ``rst_n``, as AXI4 requires of ARESETn. A reset of ``clk``
drops the bursts in flight and the tiles they belong to, and no
``tb_done_valid`` is given for them.

The throughput figures (36 cycles a tile with one color per pixel, 132 for an
all-distinct tile) hold while the fabric never back-pressures AW or W. With
back-pressure the encoder stays correct and slows down.

Register ring
-------------

The ring is a daisy chain of valid and data without ready, clocked by
``ring_clk``. Connect ``ring_in_*`` to the previous node's output and
``ring_out_*`` to the next node's input, and address this node by its hop
count.

Your ring master must follow these rules:

* Keep at most one request in flight on the whole ring, and wait for its
  response before you send the next packet of any kind. A node has no slot for
  an answer between the packets that it passes, so a second request in flight
  could make two packets collide.
* While ``clk`` runs at 1 GHz, expect the answer 2 to 12 ``ring_clk`` cycles
  after the request's last flit.
* Expect an error answer (kind 3) after a ``clk`` reset. Number the ``ring_clk``
  edges from the first one after ``rst_n`` rises, which is edge 1. A request
  whose header is sampled after ``rst_n`` falls and no later than edge 1 is
  answered with an error, and a request whose header is sampled at edge 2 or
  later is served. A write answered with an error changes no register. When
  ``rst_n`` rises within the setup and hold window of a ``ring_clk`` edge,
  that edge may or may not count as edge 1.
* Expect no answer to a request that a ``ring_rst_n`` reset cuts off. The access
  is then done completely or not at all.

Port budgets
------------

Every port is timed against the mean clock arrival at the block's own
registers, which the constraints find as the register nearest that mean
once the clock tree is built (the reference register). Your side of each
port gets the rest of the cycle. Inputs may change as early as the clock edge
at that reference (a minimum delay of 0), and outputs hold until it.

===============================================  ============  ===========  ============
ports                                            clock         input delay  output delay
===============================================  ============  ===========  ============
``tb_valid``, ``tb_data``, ``tb_flush_*``        ``clk``       450 ps
``tb_ready``, ``tb_flush_ready``, ``tb_done_*``  ``clk``                    450 ps
``axi_awready``, ``axi_wready``, ``axi_b*``      ``clk``       500 ps
other AXI ports                                  ``clk``                    550 ps
``ring_in_*``, ``ring_out_*``                    ``ring_clk``  4 ns         4 ns
``scan_in``, ``scan_out`` in ``shift``           either        3 ns         3 ns
===============================================  ============  ===========  ============

In ``shift`` both clocks run at 100 MHz. Chains 0 to 46 shift on ``clk`` and
chain 47 on ``ring_clk``. The resets are asynchronous at the ports and are
bounded to 1 ns to each synchronizer's clear. Every crossing between ``clk``
and ``ring_clk`` passes a synchronizer or a held word and is bounded to one
``clk`` period.

Power and bumps
---------------

The block's grid takes VDD and VSS from two rows of bumps on a 50 um pitch, 47
um and 97 um from its south edge, 15 bumps a row. The first bump of each row
stands 46.198 um from the west edge. VDD and VSS alternate along each row and
between the rows, with VDD at the west end of the south row, which gives 15
bumps per rail. Your bump array must place bumps of the right rail at these 30
sites. Each bump feeds the two or three M9 straps of its rail under its 16 um
pad, with 400 feed points in all, which the top's power grid step lists beside
the layout (``build/holm_twe/bumps.csv``).

At the power virus the block of release 1.2 draws 156.9 mW at TT (0.7 V), so each rail
carries about 224 mA, or 280 mA at 1.25 times that power, an average of about
19 mA a bump. Both figures are estimates, because each SRAM counts 5 mW on top
of its Liberty power.

The block's IR drop is analysed with ideal sources at these feed points, so the
drop in the package and the bumps comes on top of it. The lane's share of the
limit is 0.5% and the top's 1.9%. At the power virus's own power the lane
drops 0.104% on VDD and 0.108% on VSS, and the top of release 1.2 1.11% and
1.09%, so the block uses 1.52% and 1.50% of the 3% at 1.25 times that power
(release 1.1 the same, release 1.0: 1.51% and 1.49%). The maps are in
``doc/images/holm_twe_ir.png`` and ``doc/images/twe_lane_ir.png``.

Scan
----

The block has 48 chains. Shift at 100 MHz on both clocks with ``scan_en`` = 1,
and hold ``scan_en`` at 0 in functional operation.

=============  =================  ======================  ==========================
chains         clock              flops                   pins
=============  =================  ======================  ==========================
0 to 39        ``clk``            1,292 or 1,293 each     lane k has chains 5k to
                                                          5k+4, on the north edge
40             ``clk``            1,175                   west edge
41 to 46       ``clk``            1,174 each              west edge
47             ``ring_clk``       88                      west edge
=============  =================  ======================  ==========================

The RTL ties ``scan_out`` to 0, and the layout stitches the chains by location.
Take each chain's length from the delivered netlist. Each chain runs through
the inverted outputs of the ASAP7 scan flops, so a bit is inverted once per
flop, and a chain with an odd number of flops returns the pattern inverted.
The reset synchronizers are not in any chain.

Delivered views
---------------

Both levels are routed, and every view comes from the routed layout. ``make
handoff`` rebuilds whatever is out of date and collects release 1.5's views
(``make handoff-1.4`` release 1.4's, ``make handoff-1.3`` release 1.3's and
``make handoff-1.2`` release 1.2's) into
``build/handoff/``, with a folder for each level (``twe_lane/`` and
``holm_twe/``) and one for the power-virus vectors (``vectors/``). Each
Liberty and SPEF file is written in a session of its own with only its corner
loaded, and the Liberty views come from the constraints without their port
drivers, so that a view carries no driver delay in its arcs.

In the table, ``LEVEL`` stands for ``twe_lane`` or ``holm_twe``.

.. list-table::
   :header-rows: 1
   :widths: 12 24 18 46

   * - view
     - file
     - corner or mode
     - use
   * - GDS
     - ``LEVEL.gds``
     -
     - Routed and filled layout. The top's GDS has the lane's merged in.
   * - LEF
     - ``LEVEL.lef``
     -
     - Abstract for placement and routing. The lane closes every layer up
       to M6, and the top every layer up to M9, with its supply pins on the
       M9 straps.
   * - Liberty
     - ``LEVEL_SS.lib``
     - SS (0.63 V, 100 C)
     - Setup timing, with the built clock tree on extracted wires.
   * -
     - ``LEVEL_TT.lib``
     - TT (0.7 V, 25 C)
     - Typical timing and power.
   * -
     - ``LEVEL_FF.lib``
     - FF (0.77 V, 0 C)
     - Hold timing.
   * - netlist
     - ``LEVEL.v``
     -
     - Routed netlist with its scan chains, for LVS, flat timing and
       gate-level simulation. The top's netlist has ``twe_lane`` and the
       SRAM as cells.
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - SS, TT, FF
     - Parasitics for flat timing at that corner. The top's files hold its
       own nets only.
   * - SDC
     - ``LEVEL_func.sdc``
     - ``func``
     - Functional mode at 1.0 GHz with ``scan_en`` held at 0, written with
       the tree built and the port drivers in.
   * -
     - ``LEVEL_shift.sdc``
     - ``shift``
     - Scan shift at 100 MHz with ``scan_en`` held at 1.
   * - IR map
     - ``LEVEL_ir.png``
     -
     - Static IR drop at the power virus's power, from the sign-off run.

The kit has one set of extraction rules, so the three SPEF files of a level
hold nearly the same values. ``MANIFEST.txt`` gives the SHA-256, size and path
of every file and the commit they were built from, marked when the working
tree held uncommitted changes. Check the files against it when you receive
them.

The lane's timing views give a clock insertion of 173.1 to 213.1 ps at SS and
103.4 to 129.9 ps at FF. The top's tree reaches each lane's ``clk`` pin 207.6
to 221.6 ps after the ``clk`` port at SS, and the lanes' registers are then
clocked within 7.2 ps of the top's, on average (flat timing of the release
build, ``runs/flat_timing.rst``). To time the
chip flat, read ``twe_lane.v`` and the lane's SPEF of your corner under each
lane instance, as ``scripts/flat_timing.tcl`` does.

The staging SRAM has a timing view at the typical corner only, so every figure
on a path through an SRAM, in the delivered views too, is an estimate.

Power-virus vectors
-------------------

The power virus is the testbench run ``test=power_virus`` in the top and lane
testbenches, the run that draws the most current with AXI never
back-pressured. Its sample pattern, and the reason why no other pattern draws
more, are given with the description of the testbench runs. The respun lane of
release 1.2 draws 6.47 mW at TT on it (release 1.0's lane: 6.68 mW), and the
whole block of release 1.2 156.9 mW (release 1.1: 158.6 mW, release 1.0:
158.4 mW), of which the SRAMs
count 5 mW each on top of their own power. Use this run when you analyse the
chip's grid around the block.

``make vectors`` (``make power-vectors`` for release 1.2) runs the top testbench on the routed netlists of both
levels without their fill and tap cells, with the kit's cell models and the
SRAM model, without delays and from an unknown start state. ``clk`` runs at
1.0 GHz and ``ring_clk`` at 10.004 ns. The window runs from the last W beat of
the fourth tile of the stream to that of the thirteenth, nine tiles of 36
cycles, which is 257 ns to 581 ns of the run on releases 1.1 and 1.2 (261 ns to 585
ns on release 1.0: with the ECO's grant order the fourth tile's last W beat
comes 4 ns earlier). The vectors of releases 1.3 to 1.5 (``make handoff``
delivers release 1.5's) run ``clk`` at 909 ps, so their window is 237 ns to 531 ns, nine tiles of 36
cycles, and each SAIF file covers 294000 ps. Sign-off takes the power of both
levels over the same window. The files are in ``build/handoff/vectors/``.

======================  ============================  =========================================
file                    scope                         contents
======================  ============================  =========================================
``holm_twe_ports.vcd``  ``holm_twe_tb.dut``           every port of ``holm_twe``, from the
                                                      window's start to its end
``holm_twe.saif``       ``holm_twe_tb/dut``           switching activity of every net of the
                                                      top, the lanes' nets under ``u_lane0``
                                                      to ``u_lane7``
``twe_lane.saif``       ``holm_twe_tb/dut/u_lane0``   switching activity of lane 0, the lane
                                                      that sign-off takes for the lane's power
``window.txt``                                        ``power_virus_from_ns`` and
                                                      ``power_virus_to_ns`` of the run
======================  ============================  =========================================

Both file kinds use a time scale of 1 ps. The VCD keeps the run's own time, so
it starts at 257000 with every port's value and ends at 581000, and each SAIF
file covers 324000 ps. To replay the vectors at chip level, point your tool at
``holm_twe_ports.vcd``, strip the scope ``holm_twe_tb.dut`` and map it to
your instance of ``holm_twe``, and take the time from 257000 to 581000 ps.
This drives the block's ports exactly as in the run, so the block's netlist
and your own logic around it can be simulated or analysed together. Where
your tool takes activity instead of vectors, read ``holm_twe.saif`` with the
path ``holm_twe_tb/dut`` stripped for the block, or ``twe_lane.saif`` with
``holm_twe_tb/dut/u_lane0`` stripped for one lane.
