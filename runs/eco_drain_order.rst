Holm-TWE ECO drain_order
========================

Release 1.1 is release 1.0 with one functional ECO on the routed top. The drain
arbiter serves the oldest tile first (Holm-TWE specification, Drain), which
removes most of the loss in streams with one or two all-distinct lanes among
one-color lanes (Holm-TWE streams of lopsided tiles). The lane and its views
are release 1.0's. This record gives the runs of the ECO from commit
7c81847, made by one ``make signoff`` in a fresh clone with an empty
``build/`` (started 09:42 UTC), unless a row says otherwise.

Frozen release
--------------

``make release-gds`` rebuilds both levels of release 1.0 from their committed
sources and compares the GDS with release 1.0's checksums. The fresh-clone run
gave these lines, equal to release 1.0's checksums:

.. code-block:: text

   f0b24cb46433468ce6d7d85b89e67a5b44894861da354866d50710c58c29be4e  build/twe_lane/final.gds
   c544bb0fcfb36bce4c0bbd4bd45b2278f510bd276eefab38408177379e9dd5c7  build/holm_twe/final.gds
   build/twe_lane/final.gds: OK
   build/holm_twe/final.gds: OK

Arbiter timing before layout
----------------------------

``make eco-arbiter-paths`` times the paths into the arbiter's 195 registers
(196 with ``oldest_bank``) at SS in ``func`` mode. On the release's routed
layout the worst is 61.1 ps, from the AXI writer's ``read_left_a`` through the
bank room compare into ``above[11]`` and ``room_a``. On the synthesized
netlists (ideal clocks, no wires) the pick costs 11.7 ps:

==========================  ======================  ==========================================
netlist                     worst arbiter slack     endpoint, from
==========================  ======================  ==========================================
release, routed             61.1 ps                 ``above[11]``, from ``u_writer.read_left_a[1]``
release, synthesized        143.7 ps                ``room_a[2]``, from ``room_b[2]``
patched, synthesized        132.0 ps                ``room_b[1]``, from ``room_b[2]``
==========================  ======================  ==========================================

The patched pick adds about one gate level, as planned, so the ECO was
expected to leave about 50 ps on the routed layout before repair.

The ECO stage
-------------

``eco/drain_order/eco.tcl`` runs on the release's routed top
(``build/holm_twe/final.odb``) in this order: it removes the fill, times the
release, finds the changed registers, replaces their data cones, adds and
stitches the new flop, places the new cells with every released cell held,
repairs, reroutes the touched nets and writes ``6_eco.odb``. The release's
finishing script then fills, checks and streams it, and the release's view
script writes the views. The patched RTL is synthesized by the release's
script with the release's settings.

``eco/drain_order/cones.py`` reads the patched synthesized netlist and the
release's routed netlist. A register has changed when its data cone in the
patched netlist reaches ``oldest_bank``, which gives 148 of the arbiter's
registers and the new one. Registers keep their names in both netlists, and
every one of the 206 cone inputs is a register output that resolves in the
release. Of the 1,031 released cells in the old cones, 656 fed only those
cones and were removed, and 375 feed other logic and stay.

The new flop is an ``SDFHx1`` on the clock leaf and scan enable of the nearest
arbiter register (``started[0]``, 0.4 um away). It is stitched into chain 40
after ``started[0]`` and ahead of ``busy_a[7]``, so chain 40 holds 1,175 flops
(at most 1,300).

=====================================  ================
figure                                 stage log
=====================================  ================
changed registers                      149 (1 new)
cells removed                          656
cells added                            1,098
  patched cone cells                   936 of 942
  new flop                             1
  repair cells                         161
new cells resized by repair            673
released cells moved or resized        0
nets rerouted                          1,443
repair rounds on routed wires          1
router markers, wiring faults          0, 0
=====================================  ================

Six cone cells were taken out again by the repair. Most resizes are
threshold-voltage swaps.

Timing before and after, ``func`` mode, extracted wires, from the stage log:

===========================  ======================  ======================
figure                       release 1.0             release 1.1
===========================  ======================  ======================
SS setup, whole top          51.1 ps                 31.9 ps
FF hold, whole top           10.9 ps                 10.9 ps
SS setup into the arbiter    61.1 ps (``above[11]``)  31.9 ps (``room_b[3]``)
FF hold into the arbiter     25.1 ps                 25.2 ps
SS setup, ``shift`` mode     --                      112.2 ps
===========================  ======================  ======================

After the first repair the placement wires read +21.6 ps and the routed wires
-64.8 ps, because the new cells' wires detour round the released ones near
the arbiter at the south edge. The stage therefore repairs again on extracted
wires and reroutes, in at most three rounds, and one was needed. The first
detailed routing after that round left markers in the crowd round the arbiter
in a trial, and a second call from the wires cleared them, so the stage makes
that second call when markers remain.

Released cells on other nets
----------------------------

No released cell moved, changed size or was removed outside the cones. The
repair may not size or move a released cell, but it can buffer a net that
gained new loads, and 45 released input pins now hang behind such buffers (14
scan inputs of drain flops, the others inputs of released logic and buffers),
besides ``busy_a[7]/SI``, which follows the new flop in the chain. The stage
log lists each pin with its buffer. The ``frozen`` check keeps ports, pins,
pin order, outline and placement, and not logic, so these are not judged by
it. Holding the boundary nets and giving the new loads buffers of their own
would avoid them, and was not tried.

Sign-off
--------

``make signoff`` then signed off the lane (SIGNOFF PASS, 27 checks, the
same figures as release 1.0's lane) and ``holm_twe_drain_order``, one after
the other, and ran the own checks on the ECO's layout. The run began at
09:43 UTC and ended at 12:31 UTC (10,085 s). The ECO stage's log, the GDS of
the ECO (``d6586aca...``) and its figures were the same as in an earlier
build of the same inputs. Lines of the ECO's sign-off report:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 361 s
           note: placement: frozen.except allows 656 changes
   PASS  equiv        6 of 6 items passed, 636 s
   PASS  slack        42 of 42 items passed, 794 s
   PASS  rtl          7 of 7 items passed, 804 s
           note: not a full proof: 12 of 30938 compare points rest on 20000 random cycles (u_drain.u_header.block_a[2], u_drain.u_header.block_a[3], u_drain.u_header.block_a[4] and 9 more)
   PASS  bench        16 of 16 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 2169 s
   PASS  gatesim      24 of 24 items passed, 2382 s
   PASS  mutants      2 of 2 items passed, 5718 s
   PASS  drc          3 of 3 items passed, 6688 s
           note: the deck ran on 208 of the die's 1040 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS holm_twe_drain_order: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================================  ==========================================
figure                                 ``holm_twe_drain_order``
=====================================  ==========================================
``frozen``: cells added                1,098
``frozen``: cells removed              656
``frozen``: cells resized              0
``frozen``: cells moved                0
``frozen``: nets rerouted              2,698
setup, ``func``, SS                    +49.3 ps, ``axi_wready`` to the W clock gate
setup into the arbiter, SS             +58.0 ps, ``room_b[3]``
hold, ``func``, FF                     +9.8 ps, ``scan_in[42]`` to ``held_data[30]``
setup, ``shift``, SS                   +116.0 ps
power at the power virus, TT           158.6 mW (257 to 581 ns of the run)
IR drop, top share                     1.113% VDD, 1.093% VSS (at most 1.9%)
goals                                  lopsided 57.5 (at most 58), pair 62 (at
                                       most 63), uniform 36, distinct 132
mutants                                26 of 30 caught, 2 proved equivalent,
                                       survivors 17, 20, 22, 27; control 20 of 20
coverage                               99.4% lines, 99.3% branches
synthesized cells                      22,964
=====================================  ==========================================

Sign-off counts 2,698 nets rerouted where the stage log counts 1,443, the
nets that the stage gave its router. The difference was not traced net by
net. The stage's timer reads the arbiter's ``room_b[3]`` at +31.9 ps on its
own extracted wires, and the flat own check gives the same; sign-off's timer
reads +58.0 ps there. The project quotes the lower figure as the ECO's margin
in the arbiter. Release 1.0's worst setup in sign-off was +54.4 ps; after the
ECO it is +49.3 ps at the ``axi_wready`` input, and which edit of the ECO
moved that path was not traced.

The own checks on the ECO's layout (``make own-checks-eco``) passed 9 of 9:
SLVT 2.01% of 267,371 cells, IR total at 1.25 times 1.5205% VDD and 1.5009%
VSS, scan shift through all 5 lane chains and all 48 top chains with 0
wrong bits (chain 40 holds 1,175 flops with the new flop), four-state
control outputs known after reset on RTL and netlists, latency at most 6
cycles, the cases of bad inputs failing as they must, flat timing +31.9 ps
setup at SS and +7.9 ps hold at FF in ``func`` (+112.2 and +7.9 in
``shift``), and the lane read 16 cycles from an empty store and 20 after a
held tile.

An ``rtl`` run on release 1.0's rebuilt top (``signoff run
signoff/holm_twe.toml --only rtl``, on the same build) also rests 12 compare
points (of 30,935) on random cycles, and its note names the same first three
registers, so the 12 unproved points are not the ECO's. The ECO's ``equiv``
proves its routed netlist against the resynthesized patched RTL with no such
note.

Release run and hand-off
------------------------

``make handoff`` on the same build, at commit 7d0b623 with the sign-off's
new rows of ``runs/signoff.csv`` not yet committed, delivered 28 files with
the manifest (``handoff: PASS, 28 files``): the ECO's top views, release
1.0's lane views, the vectors written on the ECO's netlists (257 to 581 ns)
and the IR maps of both sign-off runs. Its first attempt failed: the
manifest script matched the ECO's report to the frozen start layout
``build/holm_twe/final.def``, whose folder and name equal the ECO's, and
found another digest. Commit 7d0b623 matches the exact path first.

``make release`` began at 13:40 UTC on the same build. The lane gave SIGNOFF
PASS with the release bars, 28 checks. ``holm_twe_drain_order``
then gave SIGNOFF PASS with the release bars, 31 checks, at 15:52 UTC (7,921 s
for both):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 456 s
   PASS  slack        42 of 42 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 5909 s
   PASS  drc          3 of 3 items passed, 6566 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS holm_twe_drain_order: 31 passed; not applicable: antenna, rebuilt, faults

The mutants stood at 26 of 30 with 2 proved equivalent and control 20 of 20,
as in the sign-off run.

Equivalence
-----------

Beside sign-off's ``equiv``, the routed netlist of the ECO was compared with
the patched synthesized netlist in the equivalence checker, register by
register with ``scan_en`` held at 0, and found equivalent. A stand-in run of
the stage, with the release's own synthesized netlist as the patched one, put
the release's cones back through the stage and was found equivalent to the
release's synthesized netlist. Both runs used the checker's setting that turns
off its check of glitches on clocks and resets, which the release's netlist
also needs because of a reader of ``u_ring_node.u_sync.first[1]``. These runs
were made on scratch builds of the same inputs and are not part of ``make``.

Not done
--------

* The released cells that repair put behind new buffers are listed, not
  avoided.
* The frozen table does not keep ``logic``, ``netlist``, ``clock_tree`` or
  the base layers, which the ECO changes by design.
