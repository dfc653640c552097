Release 1.2: the lane respun for power
======================================

Release 1.2 is release 1.1's routed top as it stands with the lane respun for
power (``runs/lane_power.rst``). This record gives the build and sign-off of
release 1.2, first made step by step in one build folder from the sources of
commit 75cf792 (the layout and flow scripts were committed before the layouts
were built, and ``make -n`` finds every stage up to date on that commit), and
then repeated by one ``make signoff`` in a fresh clone of commit 4cc0c2e with
an empty ``build/``, followed by ``make release`` and ``make handoff`` on that
build (section Fresh clone, at the end). Commit 4cc0c2e adds to 75cf792 only
documents, records and two ``make`` targets that draw the documents' pictures,
and the fresh clone gave the same checksums and sign-off figures as the
step-by-step build.

Build
-----

``make power-build`` rebuilt release 1.0's lane and top and release 1.1's
ECO, and checked their GDS against the releases' checksums, then built the
respun lane, its views, the re-streamed top and its views:

=========================  ====================================================================
layout                     GDS SHA-256
=========================  ====================================================================
release 1.0 lane           ``f0b24cb46433468ce6d7d85b89e67a5b44894861da354866d50710c58c29be4e``
release 1.0 top            ``c544bb0fcfb36bce4c0bbd4bd45b2278f510bd276eefab38408177379e9dd5c7``
release 1.1 top (ECO)      ``d6586aca9e60abc94fd82369796e534c3c47e0b31805029e4b28ee1d3a266199``
release 1.2 lane           ``991f76a172a32d4159beb7e5f94fc5f0c19ec834d5b1702d2f3ce74e94542b91``
release 1.2 top            ``19938abf75a967c95588f45e75c00651c277c618057da832f7cc8c0f84f2b588``
=========================  ====================================================================

The lane's power stage (``flow/power/eco.tcl``) printed:

.. code-block:: text

   eco: release 1.0 at FF: setup WNS 313.6 ps, hold WNS 7.9 ps
   power: 2839 cells on port paths held as they stand
   eco: 462 cells of the clock tree held as they stand
   power: 5431 inner flops swapped to RVT, 1033 port registers kept LVT
   power: 3353 hold buffers taken off the scan links
   eco: hold round 1, FF hold WNS 8.2 ps
   eco: 4520 nets to route again after 6 s
   eco: 0 router markers and 0 wiring faults
   eco: SS setup WNS 103.4 ps, TNS 0.0 ps, hold WNS 26.7 ps, TNS 0.0 ps
   eco: FF setup WNS 313.7 ps, TNS 0.0 ps, hold WNS 6.2 ps, TNS 0.0 ps
   eco: cells clock 448, registers 6464, hold_buffers 1639, hold_delay_cells 1167, repair 2692, logic 10545

The lane's contract with the top, checked before the top was signed off:

.. code-block:: text

   power: the respun lane's LEF equals release 1.0's
   views: SS input hold: 1042 arcs, largest change -3.23 ps at rst_n rise_constraint
   views: SS least clock-to-output: 1052 arcs, largest change +1.82 ps at out_data[305] cell_rise
   views: FF input hold: 1042 arcs, largest change -3.13 ps at rst_n fall_constraint
   views: FF least clock-to-output: 1052 arcs, largest change +0.80 ps at out_data[305] cell_rise
   views: PASS, every arc within 5.0 ps (largest change 3.23 ps)

Each timing view of the respun lane is written in a session of its own, with
one corner's libraries loaded, from the SDC without port drivers
(``flow/lane_views.tcl``), so that the fast view gets the fast corner's delays
and no driver is counted into its arcs. Read from the views of the build of
75cf792, the clock-to-output of ``out_valid`` (rise, first index) is 299.8 ps
in the SS view, 215.2 ps in the TT view and 166.6 ps in the FF view. The
top's views are written the same way (``flow/top_views.tcl``, each with the
lane's view of its corner); its ``axi_awvalid`` reads 573.7, 420.4 and 333.0
ps.

Sign-off
--------

``signoff run signoff/twe_lane_power.toml -j 4 -D layout=build/power/twe_lane
--record`` (about 11 minutes), then ``signoff run signoff/holm_twe_power.toml
-j 4 --record`` (3,566 s). Both are OPEN: every check passed but those on
``signoff/pending``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 50 s
   PASS  equiv        5 of 5 items passed, 130 s
   PASS  slack        30 of 30 items passed, 242 s
   PASS  power        3 of 3 items passed, 410 s
   PASS  clocks       10 of 10 items passed, 548 s
   PASS  drc          3 of 3 items passed, 632 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 6.4665 (at most 6) [open: ...]
   SIGNOFF OPEN twe_lane_power (not signed off): 27 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults, record

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 20 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  rtl          7 of 7 items passed, 344 s
           note: not a full proof: 12 of 30938 compare points rest on 20000 random cycles (u_drain.u_header.block_a[2], ...)
   PASS  slack        42 of 42 items passed, 415 s
   PASS  power        4 of 4 items passed, 461 s
   PASS  macros       11 of 11 items passed, 495 s
   PASS  ir           2 of 2 items passed, 970 s
   PASS  mutants      2 of 2 items passed, 3370 s
   PASS  drc          3 of 3 items passed, 3566 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail twe_lane: build/signoff/twe_lane_power/report.json says OPEN [open: ...]
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 156.86 (at most 153.2) [open: ...]
   SIGNOFF OPEN holm_twe_power (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record

The top's ``frozen`` cannot run on release 1.2: the plan named release 1.1's
database as the layout, which sign-off cannot read ("incompatible database
schema revision 0.139 > 0.129"), and the DEF that stands for it is a byte-for-byte
copy of the start, which sign-off refuses. ``make power-top-frozen`` stands in
(below). ``levels`` is open because the lane's run is open.

Frozen against release 1.0
--------------------------

``signoff/holm_twe_power.toml`` now takes the ``[frozen]`` table of release
1.1's configuration: its start is release 1.0's routed top, it keeps the
ports, the placement of every cell that the ECO kept, the pins, their order
and the outline, and it excepts the 656 cells that the ECO removed (copied by
``eco/drain_order/frozen_except.py`` from the ECO stage's list). Release 1.2's
top, which ``power-top-frozen`` shows to be release 1.1's byte for byte, then
differs from release 1.0 only in the ECO's cells. ``frozen`` alone, on the
build of commit 3e0b8ba (``signoff run signoff/holm_twe_power.toml --only
frozen --out build/signoff/frozen13``), 2026-12-23:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 146 s
           note: placement: frozen.except allows 656 changes
           note: nothing fails under the pending row holm_twe_power:frozen:* in signoff 1.6d: remove the row if its fault is mended

The ``tool:`` row is out of ``signoff/pending``. The runs above, with the
old table, are kept as they ran.

A whole run of ``holm_twe_power`` with the new table followed on the
step-by-step build of commit de47e06 (release 1.2's layouts rebuilt to their
checksums on that build), 07:15 to 08:22 UTC: SIGNOFF OPEN, open only at the
two rows of ``signoff/pending`` that follow the lane's power goal, with
``frozen`` passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 300 s
   PASS  drc          3 of 3 items passed, 3643 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail power_mw: 156.86 (at most 153.2) [open: ...]
   SIGNOFF OPEN holm_twe_power (not signed off): 29 passed; open: levels, goals; not applicable: antenna, rebuilt, faults

``make handoff-1.2 HANDOFF=build/handoff-1.2`` on the same build then passed
with 28 files, and release 1.2's manifest names ``frozen`` no more:

.. code-block:: text

   commit 8dbfccf0ee56696903f9bf4ae54aec2f217536a6
   not signed off: twe_lane_power goals:power_mw
   not signed off: holm_twe_power levels:twe_lane
   not signed off: holm_twe_power goals:power_mw
   handoff: PASS, 28 files in build/handoff-1.2/MANIFEST.txt, commit 8dbfccf0ee56696903f9bf4ae54aec2f217536a6

Before and after
----------------

Release 1.0's and 1.1's figures are those of their sign-off runs
(``runs/release.rst``, ``runs/eco_drain_order.rst``, and the run of release
1.0's lane in ``runs/lane_power.rst``); release 1.2's come from the runs above
and the own checks below.

======================================  ==========================  ==========================
figure                                  release 1.1 (lane of 1.0)   release 1.2
======================================  ==========================  ==========================
lane power at the power virus, TT       6.680 mW                    6.467 mW (goal 6.0)
  clock network                         1.112 mW                    1.104 mW
  registers                             3.465 mW                    3.351 mW
  leakage                               0.023 mW                    0.009 mW
strip power at the power virus, TT      158.57 mW                   156.86 mW (goal 153.2)
hold cells, scan links                  3,609                       1,423 (1,167 delay cells)
hold cells, tile-buffer inputs          1,228                       1,228 (as released)
hold cells, other paths                 155                         155
lane cells, routed (no fill or taps)    25,141                      22,955
lane setup, SS (sign-off)               +125.7 ps                   +113.7 ps (goal 40)
lane hold, FF (sign-off)                +8.0 ps                     +6.2 ps
top setup, SS (sign-off)                +49.3 ps                    +49.3 ps
top hold, FF (sign-off)                 +9.8 ps                     +9.8 ps
flat setup SS / hold FF (own check)     +31.9 / +7.9 ps             +31.9 / +6.2 ps
lane mean clock arrival, SS / FF        206.3 / 122.5 ps            206.1 / 122.3 ps
IR drop, lane VDD / VSS                 0.104 / 0.108%              0.104 / 0.108%
IR drop, top VDD / VSS                  1.113 / 1.093%              1.112 / 1.092%
IR total at 1.25x, VDD / VSS            1.52 / 1.50%                1.52 / 1.50%
SLVT share, lane / whole design         0.16 / 2.01%                0.17 / 2.15%
======================================  ==========================  ==========================

Own checks
----------

``make own-checks-power`` on the same build: ``power-top-frozen`` passed
(the top's DEF, database and netlist are release 1.1's byte for byte), its case
with one cell moved failed as it must, ``power-compare-views`` passed as above,
and ``own-checks`` passed 9 of 9: SLVT (0.17% lane, 2.15% whole design), IR
total (1.5201% VDD, 1.5002% VSS at 1.25 times), scan shift through the 5
chains of the respun lane and all 48 chains of the top with it (none wrong),
four-state after reset, latency (6), lane read (16, and up to 20 after a held
tile), flat timing in both modes at SS and FF (func: +31.9 ps setup at SS,
+6.2 ps hold at FF; shift: +112.2 ps and +6.2 ps) and every bad case. ``make
check-floorplan`` passed on the placement, which is release 1.0's.

Hand-off
--------

``make handoff`` on the same build delivered 28 files into
``build/handoff/`` (the respun lane's GDS and views, the top's views written
with the respun lane's, the IR maps of both runs, and the power-virus vectors
written on release 1.2's netlists over 257 to 581 ns), and its manifest names
what is not signed off:

.. code-block:: text

   not signed off: twe_lane_power goals:power_mw
   not signed off: holm_twe_power frozen:run
   not signed off: holm_twe_power levels:twe_lane
   not signed off: holm_twe_power goals:power_mw

Release run
-----------

``make release`` on the same build ran ``twe_lane_power`` with the release
bars (about 13 minutes), which allow nothing open. It failed at ``goals``
alone (the power goal) and passed 28 checks, ``record`` included. ``make``
then stopped before the top, so ``signoff run signoff/holm_twe_power.toml -j 4
--release`` was run by hand on the same build (3,325 s): it failed at
``frozen``, ``levels`` and ``goals``, the rows of ``signoff/pending``, and
passed 28 checks, ``record`` included.

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL twe_lane_power (not signed off): 28 passed; failed: goals; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 3325 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL holm_twe_power (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults

Fresh clone
-----------

Commit 4cc0c2e was cloned into a new folder on 2026-12-22, with ``build/``
linked to an empty folder, and ``make signoff`` ran once from 23:13:59 to
00:35:36 UTC (into 2026-12-23), on four threads. Sign-off's ``lock`` check
passed in both runs:

============================================  ======  =============================================
step                                          time    result
============================================  ======  =============================================
releases 1.0 and 1.1, the respun lane, the    14 min  every GDS checksum as in Build above; the
re-streamed top and the views of both                 respun lane's LEF equals release 1.0's; views
                                                      PASS, largest change 3.23 ps
sign-off of ``twe_lane_power``, ``--record``  12 min  SIGNOFF OPEN, 27 passed, open: ``goals``
sign-off of ``holm_twe_power``, ``--record``  53 min  SIGNOFF OPEN, 27 passed, open: ``frozen``,
                                                      ``levels``, ``goals``
own checks                                    2 min   ``power-top-frozen`` and its case, views,
                                                      and 9 passed, 0 failed
============================================  ======  =============================================

.. code-block:: text

   f0b24cb46433468ce6d7d85b89e67a5b44894861da354866d50710c58c29be4e  build/twe_lane/final.gds
   c544bb0fcfb36bce4c0bbd4bd45b2278f510bd276eefab38408177379e9dd5c7  build/holm_twe/final.gds
   d6586aca9e60abc94fd82369796e534c3c47e0b31805029e4b28ee1d3a266199  build/eco/drain_order/holm_twe/final.gds
   991f76a172a32d4159beb7e5f94fc5f0c19ec834d5b1702d2f3ce74e94542b91  build/power/twe_lane/final.gds
   19938abf75a967c95588f45e75c00651c277c618057da832f7cc8c0f84f2b588  build/power/holm_twe/final.gds
   SIGNOFF OPEN twe_lane_power (not signed off): 27 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN holm_twe_power (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record
   frozen: PASS, release 1.2's top is release 1.1's routed top
   flat: PASS, func mode at SS setup +31.9 ps, hold +26.7 ps, skew clk 46.2 ps, ring_clk 0.9 ps
   flat: PASS, func mode at FF setup +228.5 ps, hold +6.2 ps, skew clk 34.5 ps, ring_clk 0.7 ps
   flat: PASS, shift mode at SS setup +112.2 ps, hold +26.7 ps, skew clk 46.2 ps, ring_clk 0.9 ps
   flat: PASS, shift mode at FF setup +588.8 ps, hold +6.2 ps, skew clk 34.5 ps, ring_clk 0.7 ps
   9 passed, 0 failed

Both runs wrote the same figures as those in ``runs/signoff.csv`` (the clone's
tree stayed clean after ``--record``): lane 6.4665 mW, setup +113.7 ps, hold
+6.2 ps at FF, mean clock arrival 206.1 and 122.3 ps; top 156.86 mW, setup
+49.3 ps, hold +9.8 ps, IR 1.112 and 1.092%.

The clone was then brought to commit b92b51c, which changes only the wording
of the ``frozen`` row in ``signoff/pending`` and makes ``make release`` run
both levels before it fails (so no stage is built again), and ``make
release`` ran from 00:37:48 to 01:43:33 UTC: the lane's run (12 minutes)
failed at ``goals`` alone, and the top's (54 minutes) at ``frozen``,
``levels`` and ``goals`` alone, the rows of ``signoff/pending``; ``record``
passed in both.

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL twe_lane_power (not signed off): 28 passed; failed: goals; not applicable: macros, antenna, rebuilt, levels, faults
   ERROR frozen       0 of 1 items passed, 24 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL holm_twe_power (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults
   release: a level failed its release run

``make handoff`` on the same build then passed with 28 files in
``build/handoff/``, and its manifest names the commit and the open items:

.. code-block:: text

   commit b92b51c35b3c5c11f193267c8df1defa54820d83
   not signed off: twe_lane_power goals:power_mw
   not signed off: holm_twe_power frozen:run
   not signed off: holm_twe_power levels:twe_lane
   not signed off: holm_twe_power goals:power_mw
   handoff: PASS, 28 files in build/handoff/MANIFEST.txt, commit b92b51c35b3c5c11f193267c8df1defa54820d83
