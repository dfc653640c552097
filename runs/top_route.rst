Top routing
===========

The top goes from its placement to a filled and streamed layout in three
stages, which you run with ``make final-top``. ``cts-top`` builds the clock
trees and repairs timing at the slow and the fast corner, ``route-top`` routes
signals on M2 to M7, and ``final-top`` fills the rows, traces the scan chains
and writes ``final.odb``, ``final.def``, ``final.v``, ``final.gds`` and a
picture (``final.png``). ``make views-top`` then writes the top's hand-off
views into ``build/holm_twe/views``. From this record on the top reads the
routed lane's views (``build/twe_lane/views``) at every stage, and its GDS
holds the routed lane's own layout. The runs below were made from commit
58b7377 with the layout scripts and sign-off configuration of this record.

Stages
------

================  ========  ===================================================================
stage             run time  result
================  ========  ===================================================================
placement         21 s      WNS +82.3 ps at SS with ideal clocks, 70.5% utilization
clock tree        16 s      563 LVT buffers on the trees of clk and ring_clk
routing           51 s      0 router markers, 0 wiring faults
fill, stream      37 s      every site of the 1,728 rows filled, 48 whole chains
views             28 s      LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes
================  ========  ===================================================================

Both levels, from the lane's floorplan to the top's views, take about three
and a half minutes on four threads.

Clock tree
----------

``clk`` enters at the south edge under the center. The tree builder reads the
lanes' clock insertion from their timing views and balances each lane's clock
pin against the top's registers, so that the lane's own registers and those of
the top are clocked together. It builds one tree from the port, with the lane
pins as sinks that are due early. No hand-made trunk was needed.

=====================================================  ===============  ===============
figure                                                 SS               FF
=====================================================  ===============  ===============
clock at the lane pins, flow estimate                  234 to 242 ps    153 to 157 ps
lane insertion, from the lane views                    169 to 210 ps    101 to 126 ps
mean clock arrival at the top's registers, sign-off    422 ps           264 ps
clock at the SRAM pins, flow estimate                  494 to 503 ps    305 to 316 ps
=====================================================  ===============  ===============

Sign-off reads 30.3 ps of skew at the top's registers, port registers within
17.6 ps of the mean, and a clock slew of 25.5 ps at TT, against the limit of
60 ps. ``ring_clk`` arrives at 82 ps at SS.

The SRAM clock pins are taken off the net before the tree is built, since the
builder would put them on a macro tree of their own. Afterwards each SRAM gets
a buffer beside its clock pin, driven by the net that feeds the nearest leaf
buffer of the register tree. The SRAMs are then clocked about 75 ps after the
registers' mean, and hold repair pads their inputs in the pin channels.

``ring_clk`` has 92 sinks and gets a tree of its own. The flow adds a port
buffer if the builder leaves a clock on its port net. ``scan_en`` reaches its
flops through a buffer tree of 19 levels with at most 24 pins a net.

A register whose output port misses setup after the tree is moved up the tree
to the first net that arrives the miss and 30 ps earlier. On the first layout
this moved ``u_tile_reset_sync.holding[1]`` three levels up, since the reset
register that gates ``tb_ready`` of all lanes reaches ports up to 400 um away
(``tb_ready[7]`` from -63.0 to +26.6 ps). On the committed layout no output
misses and nothing is moved.

Routing
-------

The first route did not close. Global routing used the reserved share of the
tracks on 139 gcell edges, with 1.6% of the die above what detailed routing can
fill, and detailed routing stopped after 13 minutes with 3,275 markers. All of
the crowding was in the upper half of the band under lanes 1, 3 and 5, where
the merge chain stages put about 800 small cells into 25 um of band (443 to 743
under lanes 0, 2 and 6). Most markers were on M2 and M4, at the pins of those
gates.

Two changes of the top's placement and routing fixed it:

* Global placement of the top is also driven by routability, so that the
  crowded gates swell and spread over the lower rows of the band.
* The global router keeps 40% of M2 (20% of M3 to M7), since the gates' pins
  take most of M2. Placement reads the same shares.

=============================  =================  ==================
figure                         first route        committed route
=============================  =================  ==================
WNS at placement, SS           -4.2 ps            +82.3 ps
global route, die above 100%   1.6%               0.5%
WNS at global route, SS        -43.3 ps           +25.4 ps
detailed route                 3,275 markers      0 markers
detailed route run time        13 min             28 s
signal wire                    974,488 um         826,116 um
=============================  =================  ==================

The placement of the first route read +54.6 ps with the placed lane's views
and -4.2 ps with the routed ones, on ``tb_ready[7]``. The routed views carry
the lane's clock insertion in their arcs.

With the larger M2 share the global router reports 7,385 gcell edges over
their adjusted capacity, all with free tracks, and its tightest area (under
lane 1) at 113% of what detailed routing can fill. Detailed routing was clean
after six passes. The two changes were made together, so which one closed the
route was not measured.

The lanes close M1 to M6, so only M7 crosses them. M8 and M9 carry the supply
alone.

Timing
------

=====================  =========  =========  =========  =========
figure (ps)            SS setup   SS hold    FF setup   FF hold
=====================  =========  =========  =========  =========
after the tree         87.3       6.1        --         --
at global route        25.4       7.4        --         --
routed, extracted      41.7       30.4       252.0      10.6
sign-off               51.0       30.1       246.3      10.3
=====================  =========  =========  =========  =========

The tree's and the global route's hold figures are the worst over both
corners, and the sign-off figures are those of the functional mode. At TT
sign-off reads 182.5 ps of setup and 17.2 ps of hold slack. Hold repair keeps
the lane's margin of 6 ps.

Streaming
---------

The top is streamed with the lane and the SRAMs left empty, and the routed
lane's GDS is then merged in. Its copies of the cells replace those of the
same name, so that no shape is drawn twice. The kit has no SRAM layout, and
the SRAMs stay empty cells in ``final.gds``.

Sign-off
--------

The whole sign-off of this layout, with ``-D build`` naming the folder of the
run and the lane signed off in the repository's build, gave:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       11 of 11 items passed
   FAIL  ir           0 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL holm_twe (not signed off): 27 passed; failed: structure, ir, record; not applicable: frozen, antenna, rebuilt, faults

``structure`` failed on 84 constant outputs and 11 unread inputs, which are
the ports that the interface fixes or ignores (the AXI ID, size, burst, lock
and strobes, the line offset of the address and the flush address, the top
bits of the burst length, ``axi_bid`` and ``axi_bresp[0]``). They are now
listed under ``[[allow]]``, and a run of ``structure`` alone passes 7 of 7.

Power on the power virus at TT is 151.4 mW, 110.6 mW of it in the lanes and
SRAMs. The drop was first read with one feed point a bump, at 3.39% on VDD and
4.43% on VSS. A bump pad feeds its straps over its whole length, so the grid
stage now writes five points on each strap under a pad. The drop then reads:

=====  ===========  ==========  ====================================
net    drop         limit       worst place
=====  ===========  ==========  ====================================
VDD    3.07%        1.9%        band under the center (377, 6.8) um
VSS    1.79%        1.9%        band under the center (361, 10.8) um
=====  ===========  ==========  ====================================

VDD fails because each VDD bump lands on a single M9 strap. The straps of one
net stand 12.5 um apart, and the bumps of both nets 50 um apart, so the VDD
bumps sit on a strap and its neighbours lie outside the 16 um pad, while each
VSS bump sits between two VSS straps and feeds both. A strap pitch of 8 um or
less for each net would put two straps of each net under every pad. The drop
stands in ``signoff/pending``, as does ``record``, since ``runs/signoff.csv``
has no row for the top yet.

=====================  =========  =========  =========
figure                 SS         TT         FF
=====================  =========  =========  =========
setup slack            51.0 ps    182.5 ps   246.3 ps
hold slack             30.1 ps    17.2 ps    10.3 ps
=====================  =========  =========  =========

The cells take 72.7% of the core with the blocks, and the signal wires are
826,116 um long, 18,362 um of them on M7.

Not checked
-----------

* Flat timing of both levels has not been run. The top is timed with the
  lane's Liberty views, so paths inside a lane are left out.
* Whether routability-driven placement or the M2 share alone would close the
  route was not measured.
* The SRAMs are timed by their typical view with 10% derates, and have no
  layout in the kit, so their cells are empty in ``final.gds``.
* The DRC deck ran on 208 of the die's 1,040 windows.
* The top's views were written but not read back by any check.
