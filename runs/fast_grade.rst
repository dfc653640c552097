The 1.1 GHz grade (release 1.3)
===============================

Release 1.3 is the grade ``fast`` of release 1.1's design: the patched RTL,
the locked testbench, release 1.0's lane outline and pins and release 1.1's
top outline and pins, with both levels synthesized and laid out anew for a
``clk`` period of 909 ps (Holm-TWE specification, The 1.1 GHz grade). The
constraints give the grade's period, port budgets and bound where
``TWE_GRADE=fast``, and ``tools/fast.mk`` runs the release's stages with it
into ``build/fast``. Figures are worst slack at SS for setup and at FF for
hold, in ps, unless a row says otherwise.

First trial: the release's flow at 909 ps
-----------------------------------------

Both levels were synthesized and laid out at 909 ps with the release's
scripts unchanged, the lane first and then the top with the grade's lane
views (build of the working tree of commit efea327, four threads,
2026-12-23). The lane's first floorplan sized its outline from the grade's
netlist at the release's utilization, which gave a die 68.796 um wide where
release 1.0's is 68.688, so its LEF differed from release 1.0's at the size
and at every pin. The grade now gives the floorplan release 1.0's die width
(``FAST_LANE_DIE_WIDTH``), and ``make fast-lef-lane`` found the grade lane's
LEF equal to release 1.0's byte for byte.

The flow's own figures at each stage, against release 1.0's lane and top at
1.0 ns rebuilt on the same tree:

==============================  ==================  ==================  ==================  ==================
stage                           grade lane          release 1.0 lane    grade top           release 1.0 top
==============================  ==================  ==================  ==================  ==================
synthesis estimate              +10                 --                  -12                 --
placement, ideal clocks         +83.1               +159.9              +76.0               +116.1
clock tree, setup / hold        +71.0 / +6.7        +113.6 / +6.8       +17.9 / +6.2        +67.0 / +6.1
global route, setup             +68.7               +113.3              +18.4               +37.8
routed, setup at SS             +69.8               +116.4              +35.0               +51.1
routed, hold at FF              +8.1                +7.9                +10.9               +10.9
==============================  ==================  ==================  ==================  ==================

The paths that release 1.1 left closest to the cycle were read at placement
and after routing, with scan flops, clock gates, 5% OCV and 30 ps of
uncertainty in. At placement, with ideal clocks, the worst path of the top
runs into the arbiter (``u_drain.u_arbiter.write_row[3]``, +76.0 ps; the
arbiter's ``room_b[3]`` +84.7 ps), and the lane's into the reservation
(``u_reservation.reserved_words[2]``, +83.1 ps). Routed, the top's worst
paths at SS are:

=====================================================  ==========
endpoint                                               slack
=====================================================  ==========
``u_drain.u_header.block_b[6]``                        +35.0
``u_drain.u_header.block_a[6]``                        +39.0
``u_writer.burst_address[4]``                          +42.0
``u_writer.u_w_gate.u_icg/ENA`` (``axi_wready``)       +42.8
``u_drain.u_arbiter.room_b[3]``                        +46.0
=====================================================  ==========

and the lane's worst path is again into ``u_reservation.reserved_words[2]``
(+69.8 ps). Every path that release 1.1's record named met the grade's cycle
in the flow's own timing after routing, so no layout change was made before
sign-off read the layouts.

Sign-off of the first trial
---------------------------

Sign-off read both levels of the first trial as laid out (build of commit
a72c982, whose build inputs commit d95933d keeps; runs without ``--record``,
so ``record`` had no row to compare and the top's ``levels`` followed the
lane's run):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 156 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for twe_lane_fast: run once with --record, and commit it
   SIGNOFF FAIL twe_lane_fast (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed, 473 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  mutants      2 of 2 items passed, 3426 s
   PASS  drc          3 of 3 items passed, 3721 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail twe_lane: build/signoff/twe_lane_fast/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL holm_twe_fast (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

Every check that judges the layout passed on the first trial, so the grade
took no layout change. Its figures, against release 1.1's at 1.0 GHz
(``runs/eco_drain_order.rst``; release 1.1's lane is release 1.0's):

==========================================  ==========================  ==========================
figure                                      grade at 909 ps             release 1.1 at 1.0 ns
==========================================  ==========================  ==========================
lane setup at SS (sign-off)                 +80.9 ps                    +125.7 ps
lane hold at FF (sign-off)                  +7.9 ps                     +8.0 ps
top setup at SS (sign-off)                  +42.6 ps, ``axi_wready``    +49.3 ps, ``axi_wready``
                                            into the W clock gate       into the W clock gate
top hold at FF (sign-off)                   +10.4 ps                    +9.8 ps
top setup in ``shift`` at SS                +68.2 ps                    +116.0 ps
flat setup at SS, func                      +35.0 ps, in the top        +31.9 ps
flat setup across the lane boundary         +96.3 ps                    +138.9 ps in release 1.0
flat hold at FF                             +8.1 ps, inside a lane      +7.9 ps
longest ``set_max_delay``                   0.909 ns, both modes        1.0 ns
lane power at the power virus, TT           7.483 mW                    6.680 mW
strip power at the power virus, TT          174.71 mW                   158.6 mW
power virus window                          237 to 531 ns               257 to 581 ns
lane IR drop, VDD and VSS                   0.109%, 0.116%              0.104%, 0.108%
top IR drop, VDD and VSS                    1.272%, 1.126%              1.113%, 1.093%
IR total at 1.25 times, worst rail          1.727% (own check)          1.521%
SLVT share of the whole strip               1.76% of 271,181 cells      2.01% of 267,371 cells
lane cells routed (sign-off)                25,675                      25,141
lane utilization, routed                    62.0%                       61.0%
==========================================  ==========================  ==========================

The design review put ``room_b[3]`` at about -33 ps in sign-off and -59 ps
flat if release 1.1's layout ran at 909 ps unchanged. Laid out anew at 909
ps, the arbiter's placement and sizing came out for the shorter cycle:
``room_b[3]`` was +46.0 ps in the flow's routed timing, and neither sign-off
nor flat timing names it among the worst paths. The top's worst path in
sign-off is again ``axi_wready`` into the W clock gate (+42.6 ps); flat
timing's is ``u_drain.u_header.block_b[6]`` (+35.0 ps). The own checks on
the grade's layout passed 9 of 9, with the floorplan and scan targets of the
grade's placed lane (34 of 34 items) before them (``make own-checks-fast``,
same build).

No SLVT, sizing or placement change was made against the release's
scripts, since nothing missed.

Trial: release 1.2's power recovery on the grade's lane
-------------------------------------------------------

What the lane's power record learned (delay cells for the hold padding of
the scan links, RVT flops where no port reaches) was tried on the grade's
routed lane: release 1.2's ECO script (``flow/power/eco.tcl``) and finishing
script ran with ``TWE_GRADE=fast`` on the grade lane's routed database, in a
folder outside the build (commit 9d0c904's tree, 2026-12-23), and sign-off
read the result with ``--only power,slack``:

==========================  ======================  ======================
figure                      grade lane as built     with the power ECO
==========================  ======================  ======================
inner flops made RVT        --                      5,431 (1,033 port
                                                    registers kept LVT)
scan-link hold buffers      3,457                   1,807 delay cells
power at the power virus    7.483 mW                7.238 mW
setup at SS                 +80.9 ps                +55.0 ps
hold at FF                  +7.9 ps                 +5.7 ps
==========================  ======================  ======================

The ECO saves 0.245 mW a lane (about 2 mW on the strip), but it leaves the
lane's hold at FF 5.7 ps, under the flow's hold margin of 6 ps, which is
there because flat timing reads hold inside a lane 4 to 6 ps worse than the
lane alone. The grade has no power goal, so timing does not allow it, and
release 1.3 keeps the lane as built. The trial's layout is not part of the
build.

Fresh clone: make signoff
-------------------------

A fresh clone of commit d95933d with an empty ``build/`` (a link to an empty
folder) ran one ``make signoff`` from 04:16:19 to 05:49:13 UTC on
2026-12-23, four threads: releases 1.0, 1.1 and 1.2 rebuilt and matched
their five GDS checksums by 04:32 (16 minutes), the grade was built by 04:38
(6 minutes), the lane's sign-off took 12 minutes, the top's 57 and the own
checks 2.5.

.. code-block:: text

   build/twe_lane/final.gds: OK
   build/holm_twe/final.gds: OK
   build/eco/drain_order/holm_twe/final.gds: OK
   build/power/twe_lane/final.gds: OK
   build/power/holm_twe/final.gds: OK
   fast: the grade lane's LEF equals release 1.0's
   PASS  slack        30 of 30 items passed, 229 s
   PASS  ir           2 of 2 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 743 s
   SIGNOFF PASS twe_lane_fast: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 221 s
   PASS  slack        42 of 42 items passed, 426 s
   PASS  sdc          23 of 23 items passed, 2331 s
   PASS  drc          3 of 3 items passed, 3394 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS holm_twe_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
   ir: PASS, worst rail 1.7266% at 1.25 times the power virus's power (at most 3%)
   flat: PASS, func mode at SS setup +35.0 ps, hold +24.7 ps, skew clk 57.3 ps, ring_clk 1.4 ps
   flat: PASS, func mode at FF setup +207.7 ps, hold +8.1 ps, skew clk 40.1 ps, ring_clk 1.3 ps
   9 passed, 0 failed

The clone's grade GDS are byte for byte those of the step-by-step build
(lane ``79e35675...``, top ``5aa7d986...``), and every figure of both
reports equals that build's but the simulator's own run time. ``record`` was
not applicable, since ``--record`` wrote the figures; the clone's
``runs/signoff.csv`` was then committed as commit b321476, to which the
clone was brought before ``make release``.

Fresh clone: make handoff
-------------------------

On the same build at commit b321476, ``make handoff`` (06:11:45 to 06:12:50
UTC) passed with 28 files in ``build/handoff/``: both grade levels' GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF of each corner, the SDC of ``func``
(``clk`` at 909 ps) and ``shift``, the IR maps of both sign-off runs, and the
power-virus vectors written on the grade's netlists at 909 ps (window 237 to
531 ns). The manifest names commit b321476 and no item that is not signed
off. The grade top's LEF in the hand-off equals release 1.1's byte for byte
(``cmp`` of the two views on that build), as the lane's equals release 1.0's.

.. code-block:: text

   handoff: holm_twe/holm_twe_func.sdc, 2265879 bytes
   handoff: vectors/window.txt, 46 bytes
   handoff: PASS, 28 files in build/handoff/MANIFEST.txt, commit b321476fd5f01835257a11a74432a917959978c3

Fresh clone: make release
-------------------------

On the same build at commit b321476, ``make release`` ran from 05:52:07 to
07:13:05 UTC: the lane's run (12 minutes) and the top's (69 minutes) both
gave SIGNOFF PASS with the release bars, and ``record`` found every figure
equal to the rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS twe_lane_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 3734 s
   PASS  drc          3 of 3 items passed, 4056 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS holm_twe_fast: 31 passed; not applicable: antenna, rebuilt, faults
