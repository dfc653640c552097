The metal-only ECO axi_wvalid (release 1.5)
===========================================

Release 1.5 lets W lead AW on release 1.4's routed top (Holm-TWE
specification, W ahead of AW). The case that showed the fault is a slave that
raises ``axi_awready`` only after it has sampled ``axi_wvalid``: from the first
AW of the first tile, ``axi_awvalid`` stayed high and ``axi_wvalid`` low, and no
tile finished. The writer kept each burst's first row out of the W register
until its AW was accepted, through ``head_ready = buffer_count != 0 &&
(!head_first || address_credit != 0)``.

Bench
-----

The patched bench (``eco/axi_wvalid/tb.patch``) ends ``test=errors`` with such a
slave, for one tile with one color per pixel at 0x1000 and three at 0x1000,
0x1900 and 0x2200, with AWREADY 0, 6 and 24 cycles after WVALID and, last,
with WREADY high half the time. ``test=reset_clk`` adds a reset with AWREADY
low while W leads. On the base's RTL ``test=errors`` fails at its watchdog
(``make axi-bench-base``, build of commit 0ae70d8):

.. code-block:: text

   ERROR AWREADY after WVALID, one tile: tile 1 of 1 (address 0000001000) not done
   by edge 144, ... AWVALID first high at edge 55, WVALID not yet high, 0 AWs
   accepted and 0 W bursts sent, AWVALID=1 WVALID=0: AWVALID waits for AWREADY
   and WVALID is low, but this slave gives AWREADY only after WVALID
   BENCH FAIL

On the patched RTL every run passes (``make axi-bench``, and the run at 909 ps
below). In the phase, AWVALID rises at edge 55, WVALID at 57 and the first AW
is accepted at 58:

==========================================  =====================  ====================
case (``test=errors`` at 909 ps)            tiles done at edge     W beats before AW
==========================================  =====================  ====================
one tile, AWREADY after WVALID              98                     3
three tiles, AWREADY after WVALID           97, 134, 170           9
three tiles, AWREADY 6 cycles later         101, 135, 173          57
three tiles, AWREADY 24 cycles later        119, 151, 191          108
three tiles, WREADY half the time           140, 220, 276          6
==========================================  =====================  ====================

The bench's old rule, no first W beat before its AW, made ``test=random``
(both seeds), ``test=errors`` and ``test=reset_ring`` fail on the patched RTL,
so it was replaced by W in AW order and by a slave that answers only after
both the AW and the last W beat. With only the first three cases, sign-off's
``coverage`` of the top fell to 99.43% of lines, since no run took a tile while
the AW and skid registers were full. The 24-cycle case brought it back to 100%
of lines and 99.75% of branches. The measured figures of the other runs are
unchanged (36, 132, 57.50 and 62 cycles a tile). The reset case asserted
``rst_n`` after 20 W bursts with 19 AWs accepted, and the 4 tiles after it
were checked against the model.

Metal-only change
-----------------

The ECO stage found one gate that joins the first mark, the credit and the
buffer count (``eco.log`` of ``make axi-layout``; the builds of commits
2cfd69f and 0ae70d8 and the fresh clone of 0ae70d8 below logged the same
lines):

.. code-block:: text

   eco: _28776_ (AO32x1_ASAP7_75t_R) joins the first mark on A1 (_14132_), the credit on A2, A3 and the count on B1, B2
   eco: base, func mode: SS setup WNS 47.9 ps, FF hold WNS 10.9 ps
   eco: base, worst setup path through _28776_/Y 273.3 ps, to u_writer.u_w_gate.u_icg/ENA

The nearest tie-low net, ``spare_band10_lo`` at 20.4 um, was guided on M1 to
M3, but the detailed router took M5 for a 1.8 um vertical stretch where M3 was
full, which the ECO's layer rule refuses. A detailed route held to M4 as a
whole gave 109,007 markers and 12 wiring faults, since the wires that the base
already has above M4 then count as faults, so the stage now gives a tie up and
runs again with the next nearest one:

.. code-block:: text

   FAIL: spare_band10_lo is routed on M5
   layout: the tie of rank 0 leaves M1 to M4, the next one is tried
   eco: spare_band09_lo is the tie-low net of rank 1, 26.76 um from _28776_
   eco: detailed route done after 22 s, 0 router markers and 0 wiring faults
   eco: _14132_ routed on M1, M2, M3
   eco: spare_band09_lo routed on M1, M2, M3, M4
   eco: every instance is where it was with its master, and only _28776_/A1 moved
   eco: ECO, worst setup path through _28776_/Y 395.7 ps, to u_writer.u_w_gate.u_icg/ENA
   eco: SS setup WNS 47.9 to 47.9 ps, FF hold WNS 10.9 to 10.9 ps

Besides the two changed nets the router moved one jog of ``net35137`` by
0.018 um on M2 to M4. The design review of the ECO (Holm-TWE design review,
W4) asked for that to be checked in the stage, so the stage now records the
wires of the 8,345 nets near the gate and the tie and stops when one changes
above M4. Its first version compared the decoder's path starts too, which carry
the last point of the path before, and stopped on ``net35137`` although its
wires above M4 were unchanged. The path starts are now left out, and on the
build of commit 0ae70d8 the stage reports ``1 neighbours rerouted on M1 to M4
alone: net35137``. Sign-off's ``frozen`` check on the same build counts 3
nets rerouted, no cell added, removed, resized or moved, and no change to the
base layers, the pins, the outline, V0 or any layer from V4 up. ``equiv``
proves the routed netlist equal to the resynthesized patched RTL with
``scan_en`` at 0, although the routed netlist still holds the credit counter
and the first marks, which feed only each other and the scan chains.

======================================  ==========  ==========
figure (ECO stage, ``eco.log``)         base        ECO
======================================  ==========  ==========
SS setup WNS, func (ps)                 47.9        47.9
FF hold WNS, func (ps)                  10.9        10.9
slack of worst path via ``_28776_``     273.3       395.7
cells added, moved, resized             --          0
nets rerouted                           --          3
router markers, wiring faults           0, 0        0, 0
======================================  ==========  ==========

The ECO stage's lines "worst setup path through" give that path's setup
slack at SS. The table's figures are those of the stage's log on the builds of commits
2cfd69f and 0ae70d8 and on the fresh clone below, which agree.

Sign-off
--------

One ``make signoff`` in a fresh clone of commit 0ae70d8 with an empty
``build/`` ran for 96 minutes at 4 threads. It rebuilt releases 1.0 to 1.4
and compared the nine GDS with their checksums (all OK), ran the ECO stage
(rank 0 given up on M5 as above, rank 1 routed), and wrote the ECO top's GDS
with SHA-256 ``fd48ecfab5ee530cfd3c5df7de8f0c930cce8451d2662da51ccf6da912d1a3d8``.

.. code-block:: text

   SIGNOFF PASS twe_lane_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       18 of 18 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  bench        16 of 16 items passed, 201 s
   PASS  gatesim      24 of 24 items passed, 1363 s
   PASS  mutants      2 of 2 items passed, 3175 s
   SIGNOFF PASS holm_twe_axi_wvalid: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-checks: axi-bench-base passed after 2 s
   12 passed, 0 failed

The base's lane recorded the same 20 figures as release 1.4's run. The ECO's
top recorded release 1.4's figures but two: the resynthesized patched RTL
counts 22,907 cells against 22,971, since the patch takes the credit counter
and the first marks out of the RTL (the routed netlist keeps them),
and the wire length is
832,720 um against 832,696.

=========================================  ====================  ====================
figure (sign-off and own checks)           release 1.4           release 1.5
=========================================  ====================  ====================
setup slack, func, SS                      +49.8 ps              +49.8 ps
hold slack, func, FF                       +10.5 ps              +10.5 ps
setup slack, shift, SS                     +63.8 ps              +63.8 ps
flat timing, func: setup SS, hold FF       +35.0, +6.2 ps        +35.0, +6.2 ps
strip power at the power virus, TT         175.66 mW             175.66 mW
static IR drop of the top, VDD and VSS     1.267%, 1.177%        1.267%, 1.177%
worst rail at 1.25 times (own sum)         1.718%                1.718%
top coverage, lines and branches           100%, 99.75%          100%, 99.75%
top mutants, all and control               26 of 30, 20 of 20    26 of 30, 20 of 20
``frozen``: cells changed, nets rerouted   --                    0, 3
=========================================  ====================  ====================

The own checks passed 12 of 12 on the base's lane and the ECO's top:
SLVT share 1.90% of 272,156 cells, the spare check (the top's 44 groups
within 29.78 um south and 36.85 um north), both scan checks, x-propagation,
latency, the cases, flat timing in both modes and corners, the lane read
(16 and 20 cycles), and ``axi-bench-base``, whose ``test=errors`` ended in
BENCH FAIL on the base's RTL as it must. The floorplan and scan targets of
the base's lane passed 34 of 34 before them.

Release and hand-off
--------------------

On the build of the clone of 0ae70d8 at commit 675dd96, which adds the
figures that the sign-off runs recorded in ``runs/signoff.csv``, ``make
release`` gave SIGNOFF PASS on both levels (lane 29 checks, record 22 of 22;
top 31 checks, record 23 of 23). Its ``make handoff`` did not finish: the
machine stopped during it, and the build was lost.

A fresh clone of commit 96beee3, which adds ``make release-1.5-gds``, ran the
whole sequence on one empty ``build/`` at 4 threads. ``make signoff`` (03:12
to 04:54 UTC, 102 minutes, beside a continuous integration run) gave the same
results as above: nine checksums OK, SIGNOFF PASS on ``twe_lane_spares`` (28
checks) and ``holm_twe_axi_wvalid`` (30 checks), the own checks 12 of 12 and
the floorplan and scan targets 34 of 34, and ``--record`` wrote
``runs/signoff.csv`` unchanged. Then:

.. code-block:: text

   build/eco/axi_wvalid/holm_twe/final.gds: OK
   axi_wvalid: ten release layouts equal their checksums
   SIGNOFF PASS twe_lane_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS holm_twe_axi_wvalid: 31 passed; not applicable: antenna, rebuilt, faults
   eco: the ECO top's LEF equals the base's
   handoff: PASS, 28 files in build/handoff/MANIFEST.txt, commit 96beee3a7d2caeaa4df2b474481cfe9dbb97c79f

``make release`` ran from 05:03 to 06:21 UTC (record 22 of 22 and 23 of 23)
and ``make handoff`` from 05:03 to 05:05 UTC beside it. The manifest names no
open item, and its GDS carry the base lane's checksum ``6066914c...`` and the
ECO top's ``fd48ecfa...``. ``make axi-ir-maps`` on that build drew
``doc/images/holm_twe_axi_wvalid_ir.png`` from the sign-off run: VDD 1.27%
and VSS 1.18% at worst, as in release 1.4. Continuous integration passed 13
of 13 steps in 895 s in a fresh clone of commit 96beee3 with an empty
``HOME``, beside the sign-off run.
