Lane routing
============

The lane goes from its placement to a filled and streamed layout in three
stages, and you run all of them with ``make final-lane``. ``cts-lane`` builds
the clock tree and repairs timing at the slow and the fast corner,
``route-lane`` routes on M2 to M6, and ``final-lane`` fills the rows, traces
the scan chains and writes ``final.odb``, ``final.def``, ``final.v``,
``final.gds`` and a picture (``final.png``). ``make views-lane`` then writes
the lane's LEF and its Liberty views at SS, TT and FF from the routed lane into
``build/twe_lane/views``, one session a corner. ``make signoff`` builds both
before it signs off. The runs below were made from commit 4ecde46 with the
layout scripts of this record, on the lane at FIFO depth 3.

Stages
------

=============  ========  ==================================================================
stage          run time  result
=============  ========  ==================================================================
clock tree     9 s       408 LVT buffers, 7 levels, 4,401 hold buffers, 60.8% utilization
routing        12 s      no overflow, 0 router markers, 205 more hold buffers
fill, stream   10 s      91,326 fillers, every site filled, five whole chains
views          3 x 3 s   insertion 169 to 210 ps at SS, 125 to 156 at TT, 101 to 126 at FF
=============  ========  ==================================================================

The whole lane, from synthesis to its views, takes about a minute on four
threads.

Clock tree
----------

The tree is built from LVT buffers (``BUFx4`` to ``BUFx12f``, root
``BUFx16f``), the flavor of the flops, with a skew limit of 20 ps and a slew
aim of 45 ps at the registers. Clock wires are priced on M5.

========================  =============  =============
figure                    SS             FF
========================  =============  =============
insertion, after repair   185 to 230 ps  109 to 135 ps
skew with derates         44.1 ps        26.0 ps
========================  =============  =============

Before the buffers were chosen, the tree that the builder picked itself, with
the skew limit alone, had an insertion of 288 to 292 ps, against 214 to 218 ps
now, both as the builder reports them. Sign-off reads a mean arrival of 202 ps
at SS, 149 ps at TT and 120 ps at FF, 7.5 ps of skew, port registers within 2.8
ps of the mean, and a clock slew of 24.8 ps at TT, against the limit of 60 ps.

Hold buffers
------------

Every link of the scan chains runs straight from one flop's QN to the next
flop's SI, and the tile-buffer inputs arrive at the mean clock arrival with no
hold budget, so hold repair adds most of the cells of these stages. The first
tree stopped at the repair's default cap of 20% of the cell count:

======================================  =============  ===========  ===========
run                                     hold buffers   hold WNS     utilization
======================================  =============  ===========  ===========
margin 0 ps                             2,314          2.3 ps       58.5%
margin 6 ps, default cap                4,227          4.7 ps       60.6%
margin 6 ps, cap 40%                    4,391          6.3 ps       60.8%
margin 6 ps, cap 40%, delay cells       3,837          6.3 ps       59.0%
======================================  =============  ===========  ===========

The flow keeps 6 ps of hold margin, since flat timing across both levels reads
hold inside a block 4 to 6 ps worse, and raises the cap to 40%. The delay cells
(``HB1xp67`` to ``HB4xp67``) would save about 550 cells, but they stay barred
with the other thin cells, as at synthesis and placement.

Scan enable
-----------

The constraints hold ``scan_en`` at 0 in functional mode, and the repairs
leave the nets of a port under case analysis as they stand. With ``scan_en``
held during repair, the routed lane failed sign-off's electrical check at SS in
both modes. 9 SE pins were over the slew limit of 320 ps, the worst at 371 ps
behind an ``INVx1`` of the tree that placement had built. The tree and routing
stages therefore leave ``scan_en`` free while they repair, and the same SE pins
then pass. The hold checks of the chain links are the same either way.

``scan_en`` reaches its flops through 7 levels of buffers and inverters, with
at most 24 pins on a net. The flow stops if a net of that tree drives more
than the fan-out limit.

Routing
-------

Global routing keeps 20% of each layer from M2 to M6 for pin access and the
grid. It used 29.9% of the tracks with no overflow, and its tightest area holds
86% of what detailed routing can fill. Detailed routing ended with 0 markers
after six passes, and routed repair on extracted wires found nothing to mend.

=====================  =========  =========  =========  =========
flow figure (ps)       SS setup   SS hold    FF setup   FF hold
=====================  =========  =========  =========  =========
after the tree         115.1      6.3        --         --
at global route        108.2      7.8        --         --
routed, extracted      114.6      21.6       309.1      7.2
=====================  =========  =========  =========  =========

The tree's and the global route's hold figures are the worst over both
corners.

Checks of the flow
------------------

Each check was seen to fail once on a bad layout:

==================================  ================================================
check                               bad layout and result
==================================  ================================================
router markers and wiring faults    a routed cell moved by two sites: 4 markers and
                                    13 wiring faults, the stage stops
every site filled                   fill left out: 174,933 empty sites, the stage
                                    stops
scan chains traced                  one SI pin cut: chain 0 reaches nothing after
                                    205 flops, the stage stops
``scan_en`` fan-out                 a limit of 10 pins: a net of 24 pins, the stage
                                    stops
==================================  ================================================

Sign-off
--------

The whole lane sign-off on this layout, with ``-D build`` naming the folder of
the run, gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN twe_lane (not signed off): 26 passed; open: record

===================  =========  =========  =========
figure               SS         TT         FF
===================  =========  =========  =========
setup slack          122.9 ps   263.0 ps   310.3 ps
hold slack           21.5 ps    12.0 ps    6.5 ps
===================  =========  =========  =========

Shift mode has the same hold slacks. Power at TT on the power virus is
5.85 mW, and the static drop is 0.108% on VDD and 0.105% on VSS, against the
lane's share of 0.5%. The cells take 61.2% of the core, and the signal wires
are 140,043 um long.

The one open item is ``record``, since ``runs/signoff.csv`` has no row for the
lane yet. It stands in ``signoff/pending``, and the run before the row was
added ended in FAIL on that item alone.

Not checked
-----------

* The DRC deck ran on 36 of the die's 70 windows. A second draw
  (``--seed 2``) was clean too, and which windows the two draws share was not
  worked out.
* The top is still built with the placed lane's views, whose clock tree path
  is 0, while the routed views carry 169 to 210 ps at SS. Flat timing of both
  levels has not been run.
* The chains are traced by connection only. No pattern has been shifted
  through the routed netlist.
