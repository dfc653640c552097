Release 1.0
===========

Release 1.0 is commit cd26b5c. Its RTL, constraints, scripts and tests are
those of commit 3c811ac, the release candidate: the two commits after it
changed only ``doc/``, ``runs/`` and the README. In a fresh clone of
cd26b5c, on a new machine and with an empty ``build/``, one invocation of
``make signoff`` synthesized both levels, built them to GDS, signed off the
lane and then the top with ``--record``, and ran the project's own checks.
``make handoff`` then collected the hand-off views, ``make toggles`` and
``make cell-counts`` repeated the power-virus argument and the cell counts,
and ``make release`` ran sign-off with the release bars on both levels of the
same build.

First attempt
-------------

The first invocation, on commit 10ec444, signed off both levels and then
failed in the own checks:

.. code-block:: text

   SIGNOFF PASS twe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS holm_twe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat: FAIL, missing input build/holm_twe/views/holm_twe.v
   own-checks: failed check-cases
   own-checks: failed check-flat
   6 passed, 2 failed
   make signoff exit 2 after 5039 s

Flat timing and its bad cases read the top's routed netlist and parasitics
from the top's views, and ``make signoff`` did not build them: the steps had
been run one by one before, with the views built by hand. Commit 3c811ac
makes ``views-top`` a prerequisite of ``make signoff``, and the whole
invocation was repeated in a new fresh clone.

Release candidate
-----------------

The clone of commit 3c811ac started with an empty ``build/`` at 19:25:23 UTC.
Its one ``make signoff`` took the steps below. The times come from the run's
log and the build's file times.

==========================================  ======  ========================================
step                                        time    result
==========================================  ======  ========================================
synthesis, layout and views of both levels  6 min   both levels routed and filled, no router
                                                    marker, no ECO buffer
sign-off of ``twe_lane``, ``--record``      16 min  SIGNOFF PASS, 27 checks
sign-off of ``holm_twe``, ``--record``      69 min  SIGNOFF PASS, 29 checks
own checks                                  2 min   8 passed, 0 failed
==========================================  ======  ========================================

.. code-block:: text

   SIGNOFF PASS twe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS holm_twe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat: PASS, func mode at SS setup +50.5 ps, hold +26.0 ps, skew clk 46.0 ps, ring_clk 0.9 ps
   flat: PASS, func mode at FF setup +232.1 ps, hold +7.9 ps, skew clk 34.5 ps, ring_clk 0.7 ps
   flat: PASS, shift mode at SS setup +112.2 ps, hold +26.0 ps, skew clk 46.0 ps, ring_clk 0.9 ps
   flat: PASS, shift mode at FF setup +588.8 ps, hold +7.9 ps, skew clk 34.5 ps, ring_clk 0.7 ps
   8 passed, 0 failed
   make signoff exit 0 after 5533 s at Mon Dec 21 20:57:36 UTC 2026

``make release`` on this build did not finish. The machine stopped while
the lane's release run was going on, and the build was lost with it, so the
release bars were run on the release build below instead.

``make vectors`` (the power virus on the routed netlists, 66 s, run beside the
sign-off) and ``make handoff`` after it collected the views, the vectors and
the IR maps, and wrote the manifest. The manifest marks the tree as changed,
because the ``--record`` runs had written ``runs/signoff.csv``, which was then
committed as it stood:

.. code-block:: text

   handoff: build/signoff/twe_lane/report.json passed on the delivered build/twe_lane/final.def, build/twe_lane/final.gds
   handoff: build/signoff/holm_twe/report.json passed on the delivered build/holm_twe/final.def, build/holm_twe/final.gds
   handoff: PASS, 28 files in build/handoff/MANIFEST.txt, commit 3c811ac4350b27f293b934442d5527cd459353ee with uncommitted changes
   f0b24cb46433468ce6d7d85b89e67a5b44894861da354866d50710c58c29be4e      35628854  twe_lane/twe_lane.gds
   c544bb0fcfb36bce4c0bbd4bd45b2278f510bd276eefab38408177379e9dd5c7     168943358  holm_twe/holm_twe.gds
   b23088126de5192945f2ad0ad4361559503c0e3f13fa1ec0af45b5e3ba0f2c64       1300891  vectors/holm_twe_ports.vcd
   a594708c38397c9ce67c4bd447619d3f21a914a1e5a398adb5e3a02a782859cd     120656169  vectors/holm_twe.saif
   d5339adf529f3b39a107a2fb17a98addb6ae25b7eb88118228ee349bdde90029      12269595  vectors/twe_lane.saif

The top's three SPEF files are the same bytes, since the kit has one set of
extraction rules and the top's nets see no corner in it; the lane's differ by
a few bytes.

The layouts of this build are the same bytes as those of the first attempt
and of the scratch build of the same flow (lane GDS ``f0b24cb4...``, top GDS
``c544bb0f...``), so the figures of both attempts agree.

Release run
-----------

The clone of commit cd26b5c started with an empty ``build/`` at 21:18:58 UTC.
Its one ``make signoff`` took the steps below. The times come from the run's
log and the build's file times. The continuous integration run of the same
commit (``.ci/run``, 963 s) ran beside it from 21:21 to 21:37, during the
layout and the lane's sign-off. The top's sign-off took 94 minutes here
against 69 on the candidate's machine. Its last check to end was DRC, at
5,638 s.

==========================================  =======  ========================================
step                                        time     result
==========================================  =======  ========================================
synthesis, layout and views of both levels  9 min    both levels routed and filled, no router
                                                     marker, no ECO buffer
sign-off of ``twe_lane``, ``--record``      21 min   SIGNOFF PASS, 27 checks
sign-off of ``holm_twe``, ``--record``      94 min   SIGNOFF PASS, 29 checks
own checks                                  4 min    8 passed, 0 failed
``make handoff``                            2 min    PASS, 28 files
``make toggles``, ``make cell-counts``      1 min    the counts of the candidate, unchanged
``make release``                            117 min  SIGNOFF PASS, lane 28 checks, top 30
==========================================  =======  ========================================

.. code-block:: text

   SIGNOFF PASS twe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS holm_twe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slvt: PASS, SLVT share 0.16% of 25141 cells (at most 35%)
   slvt: PASS, SLVT share 1.94% of 266929 cells (at most 35%)
   ir: PASS, worst rail 1.5096% at 1.25 times the power virus's power (at most 3%)
   latency: PASS, tile-buffer beat to out_push at most 6 cycles over 2 runs (at most 7)
   flat: PASS, func mode at SS setup +50.5 ps, hold +26.0 ps, skew clk 46.0 ps, ring_clk 0.9 ps
   flat: PASS, func mode at FF setup +232.1 ps, hold +7.9 ps, skew clk 34.5 ps, ring_clk 0.7 ps
   flat: PASS, shift mode at SS setup +112.2 ps, hold +26.0 ps, skew clk 46.0 ps, ring_clk 0.9 ps
   flat: PASS, shift mode at FF setup +588.8 ps, hold +7.9 ps, skew clk 34.5 ps, ring_clk 0.7 ps
   8 passed, 0 failed
   make signoff exit 0 after 7640 s

The ``--record`` runs wrote ``runs/signoff.csv`` with the figures it already
held, so the tree stayed clean and the manifest names the commit alone:

.. code-block:: text

   handoff: build/signoff/twe_lane/report.json passed on the delivered build/twe_lane/final.def, build/twe_lane/final.gds
   handoff: build/signoff/holm_twe/report.json passed on the delivered build/holm_twe/final.def, build/holm_twe/final.gds
   handoff: PASS, 28 files in build/handoff/MANIFEST.txt, commit cd26b5c54116f4e667fdb344eed205de97178798
   f0b24cb46433468ce6d7d85b89e67a5b44894861da354866d50710c58c29be4e      35628854  twe_lane/twe_lane.gds
   c544bb0fcfb36bce4c0bbd4bd45b2278f510bd276eefab38408177379e9dd5c7     168943358  holm_twe/holm_twe.gds
   b23088126de5192945f2ad0ad4361559503c0e3f13fa1ec0af45b5e3ba0f2c64       1300891  vectors/holm_twe_ports.vcd
   a594708c38397c9ce67c4bd447619d3f21a914a1e5a398adb5e3a02a782859cd     120656169  vectors/holm_twe.saif
   d5339adf529f3b39a107a2fb17a98addb6ae25b7eb88118228ee349bdde90029      12269595  vectors/twe_lane.saif

Both GDS files, the vectors and the IR maps are the same bytes as those of
the candidate's build, and the sign-off reports give the same figures. The IR
maps that ``make handoff`` drew from this run's reports are the same bytes as
``doc/images/twe_lane_ir.png`` and ``doc/images/holm_twe_ir.png``.

``make release`` then ran both levels again on the same build with the
release bars, which leave the lane's own testbench out of bench, coverage and
mutants, compare the figures with ``runs/signoff.csv`` within 2%, and let
nothing stand open:

.. code-block:: text

   SIGNOFF PASS twe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS holm_twe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make release exit 0 after 7021 s

The lane's release run took 20 minutes and the top's 97. Without the lane's
own testbench, the top testbench alone still gave the lane 100% of lines and
branches and 29 of 30 mutants (18 of 20 control), as with it. The ``record``
check found every figure of ``runs/signoff.csv`` within its tolerance.

Top mutant 27 was undecided in both whole runs of this build, ``make
signoff`` and ``make release``. Its proof ended at sign-off's time limit with
no answer, so it counted as a survivor, and the top's draw stands at 26 of 30
(86.7%), the least count that meets the bar of 85%. The candidate's machine
had proved it equivalent (27 of 30). ``runs/mutants.rst`` describes this
mutant. A trial of ``signoff run --only mutants`` on the top with
``patience = 3`` in a scratch copy of the configuration gave the proof the
same time limit, and the trial was stopped once that was seen. The committed
configuration does not set ``patience``.

Figures
-------

The figures are those of the release run, and equal those of the candidate
but for the top's mutants (27 of 30 there).

=============================  ==================================  ==================================
figure                         ``twe_lane``                        ``holm_twe``
=============================  ==================================  ==================================
setup, SS                      +125.7 ps                           +54.4 ps
hold, FF                       +8.0 ps                             +9.7 ps
power at the virus, TT         6.68 mW                             158.4 mW with the lanes and SRAMs
static IR drop, VDD and VSS    0.104% and 0.108% (0.5%)            1.104% and 1.082% (1.9%)
die area                       6,750.7 um2 (6,751)                 101,838.7 um2 (101,840)
cell area without fill, taps   4,010.5 um2                         8,118.9 um2
coverage, lines and branches   100% and 100%                       99.4% and 99.2%
mutants, all and control       29 of 30, 18 of 20                  26 of 30, 20 of 20
=============================  ==================================  ==================================

The own checks add: IR total at 1.25 times 1.510% on VDD and 1.487% on VSS
(3%), SLVT 0.16% of the lane and 1.94% of the strip (35%), latency 6 cycles
(7), and flat timing +50.5 ps setup at SS and +7.9 ps hold at FF.

Not checked
-----------

Sign-off's DRC draw covered 208 of the top's 1,040 windows and 36 of the
lane's 70. Paths through an SRAM rest on its typical-only view, and the power
and drop count each SRAM at its Liberty power plus 5 mW, so those figures are
estimates.
