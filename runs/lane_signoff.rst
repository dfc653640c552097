Lane sign-off
=============

The routed lane of commit 590dde1 was signed off with
``signoff run signoff/twe_lane.toml -j 4`` in 12 minutes and 19 seconds. The
verdict is SIGNOFF PASS. An earlier run of the same layout wrote the figures to
``runs/signoff.csv`` with ``--record``. A run between the two ended in FAIL
on ``record`` alone, because an edit of the pending list had brought back the
row that the recorded run had made obsolete.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  lvs          7 of 7 items passed, 78 s
   PASS  equiv        5 of 5 items passed, 133 s
   PASS  crossings    2 of 2 items passed, 142 s
   PASS  routing      5 of 5 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 244 s
   PASS  electrical   13 of 13 items passed, 244 s
   PASS  slack        30 of 30 items passed, 245 s
   PASS  corners      11 of 11 items passed, 245 s
   PASS  rtl          5 of 5 items passed, 377 s
   PASS  coverage     3 of 3 items passed, 429 s
   PASS  bench        14 of 14 items passed, 436 s
   PASS  exceptions   3 of 3 items passed, 508 s
   PASS  constrained  19 of 19 items passed, 508 s
   PASS  clocks       10 of 10 items passed, 508 s
   PASS  sdc          20 of 20 items passed, 508 s
   PASS  power        3 of 3 items passed, 553 s
   PASS  ir           2 of 2 items passed, 603 s
   PASS  gatesim      22 of 22 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 736 s
   PASS  drc          3 of 3 items passed, 736 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS twe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Figures
-------

========================================  ===========================  ==================
figure                                    value                        limit
========================================  ===========================  ==================
setup slack, func, SS / TT / FF           +122.9 / +263.0 / +310.3 ps  0
hold slack, func and shift, SS / TT / FF  +21.5 / +12.0 / +6.5 ps      0
clock skew                                7.5 ps
clock slew at TT                          24.8 ps                      60 ps
mean clock arrival, SS / TT / FF          202 / 149 / 120 ps
port skew                                 2.8 ps                       30 ps
power at the power virus                  5.85 mW
static IR drop, VDD                       0.108%                       0.5%
router markers, DRC violations            0, 0                         0
utilization                               61.2%
cells, synthesized / placed               17,089 / 24,701              84,000 synthesized
========================================  ===========================  ==================

The DRC check also reports 25,357 markers of rules that a stock block breaks
too, which it does not judge. Each DRC draw covers 36 of the layout's 70
windows.

Rerun at commit a87903a
-----------------------

The scan stitch of commit 706ba47 removes the tie cell and the five buffers
that drove the lane's scan outputs before stitching, which changed the
placement. The steps of ``make signoff`` on commit a87903a signed the lane off
again, with ``--record``:

.. code-block:: text

   figures: ... cell_area_um2=4013.1 wire_length_um=1.4029e+05 power_mw=5.8932 period_ns=1 setup_slack_ns=0.12388 hold_slack_ns=0.007992 ...
   SIGNOFF PASS twe_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup is +123.9 ps at SS, hold +8.0 ps at FF, and the drop 0.099% on VDD and
0.102% on VSS at 5.89 mW. The layout has 25,191 cells without fill and taps.
