Holm-TWE releases
=================

Holm-TWE has six releases, and every one of them is kept in the tree.
Release 1.0 is the strip of eight hardened lanes and the top at 1.0 GHz.
Release 1.1 is the functional ECO ``drain_order`` on release 1.0's routed
top, which makes the drain serve the oldest tile first. Release 1.2 keeps
release 1.1's routed top and respins the lane for power, and it is not signed
off because it misses its power goals. Release 1.3 is a 1.1 GHz grade of
release 1.1's design for the GPU's faster bin, and release 1.4 lays that grade
out again with spare cells in both levels, as the base for metal-only
changes. Release 1.5 is the metal-only ECO ``axi_wvalid`` on release 1.4's
routed top, which lets the AXI writer's W beats lead their AW. Every figure
here names the run, command or record that it comes from, and the records are
in ``runs/``. The targets and results of release 1.5, the newest release, are
in the README.

Release 1.5, the metal-only ECO axi_wvalid
------------------------------------------

Release 1.5 is signed off. In one ``make signoff`` in a fresh clone of commit
0ae70d8 with an empty ``build/`` (96 minutes), releases 1.0 to 1.4 rebuilt
to their nine GDS checksums, the ECO stage ran on release 1.4's routed top,
and ``twe_lane_spares`` (28 checks) and ``holm_twe_axi_wvalid`` (30 checks)
gave SIGNOFF PASS. The floorplan and scan targets of the base's lane passed
34 of 34 and the own checks 12 of 12 (``runs/axi_wvalid.rst``).

Release 1.4's AXI writer kept a burst's first row out of the W register until
the burst's AW had been accepted, so it hung on an AXI4 slave that waits for
WVALID before it raises AWREADY. Release 1.5 sends W in AW order without
waiting for AWREADY (Holm-TWE specification, W ahead of AW). The RTL and
testbench changes are ``eco/axi_wvalid/rtl.patch`` and ``tb.patch``, which
make applies to a copy of the sources with release 1.1's ECO patch
(``tools/axi_wvalid.mk``). The layout change is the stage
``eco/axi_wvalid/eco.tcl`` on release 1.4's routed top: it moves pin A1 of
one AO32 gate (``_28776_``) from the first-mark net onto a spare tie-low net,
and routes the two nets again on M1 to M4. It tries the four nearest tie
groups in turn: the nearest one's route took M5 and was given up, the second
routed on M1 to M4. No cell is added, removed, moved or resized, the lane is
release 1.4's, and both LEFs are unchanged (``make axi-lef``). The sign-off
configuration is ``signoff/holm_twe_axi_wvalid.toml``, whose ``[frozen]``
table starts at release 1.4's routed top and allows changes on M1 to M4 and
V1 to V3 alone; the lane's is release 1.4's ``signoff/twe_lane_spares.toml``.
The ECO top's GDS is
``fd48ecfab5ee530cfd3c5df7de8f0c930cce8451d2662da51ccf6da912d1a3d8``, and
the build of commit 294c183 rebuilt it to the same checksum. ``make
release-1.5-gds`` (from commit 96beee3) checks it after the nine of the
releases before it.

On the clone of 0ae70d8 at commit 675dd96, which adds the recorded figures,
``make release`` gave SIGNOFF PASS with the release bars on both levels (lane
29 checks, top 31, the record check included). A fresh clone of commit
96beee3 ran ``make signoff``, ``make release-1.5-gds``, ``make release`` and
``make handoff`` on one build: SIGNOFF PASS on both levels with the same
recorded figures, ten checksums OK, SIGNOFF PASS 29 and 31 with the release
bars, and a hand-off of 28 files whose manifest names no open item.

The hand-off in ``build/handoff/`` holds the base's lane views and the ECO
top's GDS, LEF, Liberty at SS, TT and FF, routed Verilog netlist, SPEF of each
corner and SDC of ``func`` and ``shift`` (read with ``TWE_GRADE=fast``), the
IR map of each level's sign-off run, and the power-virus vectors written on
the ECO's netlists at 909 ps (window 237 to 531 ns). ``make axi-pictures``
draws the routed top and ``make axi-ir-maps`` the IR maps.

Known limits of release 1.5 are listed in the README. Its weaknesses beside
those are release 1.4's below, which stand for release 1.5 too.

Release 1.4, the spare-cell base
--------------------------------

Release 1.4 is signed off. In one ``make signoff`` in a fresh clone of commit
38a095a with an empty ``build/`` (93 minutes), releases 1.0 to 1.3 rebuilt to
their seven GDS checksums and the base to its two, and ``twe_lane_spares``
(28 checks) and ``holm_twe_spares`` (30 checks) gave SIGNOFF PASS. The
floorplan and scan targets of the base's lane passed 34 of 34 and the own
checks 11 of 11, the spare check and its bad inputs included. On that build at
commit 8b476aa, which adds the runs' recorded figures, ``make release`` gave
SIGNOFF PASS with the release bars on both levels (lane 29 checks,
top 31, ``record`` included in each), and ``make handoff`` delivered release 1.4 with 28 files and a
manifest that names no open item. Release 1.4 is commit 8b476aa, and its GDS
are byte for byte those of the step-by-step build.

The base is release 1.3's design: its synthesized netlists, budgets, outlines,
pins, floorplans and power grids, laid out by the release's own stages with
``TWE_SPARES=1``, which adds 24 spare groups in each lane and 44 in the top
after the first global placement (Holm-TWE specification, Spare cells, and
``tools/spares.mk``). The lane's LEF equals release 1.0's and the top's
release 1.1's (``make spares-lef-lane``, ``make spares-lef-top``). The
sign-off configurations are ``signoff/twe_lane_spares.toml`` and
``signoff/holm_twe_spares.toml``, with ``[frozen]`` tables that start at
release 1.3's routed DEFs. The placed trial gave no cause to change the
layout (``runs/spares.rst``).

The nine release checksums, which ``make release-1.4-gds`` checks:

=============  ====================================================================
layout         SHA-256 of the GDS
=============  ====================================================================
1.0 lane       ``f0b24cb46433468ce6d7d85b89e67a5b44894861da354866d50710c58c29be4e``
1.0 top        ``c544bb0fcfb36bce4c0bbd4bd45b2278f510bd276eefab38408177379e9dd5c7``
1.1 top (ECO)  ``d6586aca9e60abc94fd82369796e534c3c47e0b31805029e4b28ee1d3a266199``
1.2 lane       ``991f76a172a32d4159beb7e5f94fc5f0c19ec834d5b1702d2f3ce74e94542b91``
1.2 top        ``19938abf75a967c95588f45e75c00651c277c618057da832f7cc8c0f84f2b588``
1.3 lane       ``79e35675aca967a850802e3ca6b7cb06e1ef4ab398cd17b7d3bcfaa5888afc1f``
1.3 top        ``5aa7d9864b18fc15630806f5e3ef28499a4cb01e85f2a97adfc116dfe553e96f``
1.4 lane       ``6066914c2239b7bd943838221b79b6db3ea2a6adfe63a63a712b277c4f8661a1``
1.4 top        ``638476c26da3c85ce4ef48dccd7781637646b10ec5a96bfafcf0953775405c72``
=============  ====================================================================

The hand-off in ``build/handoff/`` holds both levels' GDS, LEF, Liberty at SS,
TT and FF, the routed Verilog netlist, the SPEF of each corner, the SDC of
``func`` and ``shift`` (read with ``TWE_GRADE=fast``), the IR map of each
level's sign-off run, and the power-virus vectors written on the base's
netlists at 909 ps (window 237 to 531 ns). ``make spares-pictures`` draws the
routed levels and the spare maps, and ``make spares-ir-maps`` the IR maps.

Targets and results
~~~~~~~~~~~~~~~~~~~

The table gives the targets of release 1.4 against the figures of the
sign-off runs of ``twe_lane_spares`` and ``holm_twe_spares`` and the own
checks in one ``make signoff`` in a fresh clone of commit 38a095a
(``runs/spares.rst``).

====================================  ==========================  ====================================================  =====
target                                limit                       measured                                              state
====================================  ==========================  ====================================================  =====
clk setup, lane, SS                   909 ps                      +79.8 ps (sign-off)                                   met
clk setup, top, SS                    909 ps                      +49.8 ps (sign-off)                                   met
hold, lane and top, FF                8 ps uncertainty            +6.0 ps lane, +10.5 ps top (sign-off)                 met
flat timing across both levels        setup and hold at least 0   +35.0 ps setup at SS, +6.2 ps hold at FF, both modes  met
                                                                  (own check)
scan shift mode, both levels          100 MHz                     +63.8 ps setup at SS in the top (sign-off)            met
port budgets, top                     410, 455, 500 ps            ``sdc`` passed in both modes                          met
port budgets, lane                    460, 250, 300 ps            ``sdc`` passed in both modes                          met
crossings and reset assertion         at most 0.909 ns            ``sdc`` and ``slack`` passed                          met
uniform, all-distinct tile streams    36 and 132 cycles a tile    36 and 132, bench at 909 ps                           met
lopsided streams                      at most 58 and 63           57.5 and 62                                           met
tile-buffer port to lane store write  at most 7 cycles            6 (``lane_max_latency``)                              met
uniform tile read, idle drain         16 cycles                   16 (``bench_top_lane_read_cycles``)                   met
SLVT share                            at most 35% of cells        1.90% of 272,156 cells                                met
static IR drop, lane share            0.5% at the virus's power   0.108% VDD, 0.112% VSS                                met
static IR drop, top share             1.9% at the virus's power   1.267% VDD, 1.177% VSS                                met
static IR drop, total at 1.25x        3% per rail                 1.718% worst rail (own sum)                           met
die area, lane and top                6,751 and 101,840 um2       6,750.7 and 101,838.7 um2                             met
abstracts                             releases 1.0 and 1.1 LEFs   both equal byte for byte                              met
spare groups within reach             lane 20, top 30, north 40   16.77, 29.78 and 36.85 um (spare check)               met
spare flops in a lane, chain length   36, 1,300 flops             24, chains of 1,297 and 1,298                         met
spare flop clocks                     neighbours' clock           43 on ``clk``, 1 on ``ring_clk`` (spare check)        met
release checksums                     nine GDS                    nine OK (``make release-1.4-gds``)                    met
lane power at the power virus, TT     none                        7.490 mW at 909 ps                                    --
strip power at the power virus, TT    none                        175.66 mW, each SRAM at 5.5 mW                        --
cells, lane and top routed            estimates                   25,686 and 66,668; strip 272,156                      --
coverage of the RTL                   90% lines and branches      top 100% lines, 99.75% branches; lane 100%            met
mutants                               26 of 30, 14 of 20 control  top 26 and 20, lane 29 and 18                         met
====================================  ==========================  ====================================================  =====

The power virus runs at 909 ps, so its window is 237 to 531 ns. The base has
no power goal. The IR maps at its load are in the hand-off.

Known limits
~~~~~~~~~~~~

* The base's lane hold at FF is +6.0 ps in sign-off (flat +6.2), at the
  flow's hold margin of 6 ps, which allows for flat timing reading a lane's
  hold up to 6 ps worse than the lane alone. Release 1.3's lane had +7.9 ps.
* The base's top keeps every band position within 29.78 um of a spare group,
  0.22 um inside the 30 um limit, at the band's north-west corner.
* The spare check tells cells apart by master name, passes either clock where
  a flop's eight nearest registers split evenly, and leaves each whole chain
  to the scan shift check (``runs/spares.rst``).
* The top's global route overflows in the band under lanes 1 and 2 (7,154
  track edges, 4,753 in release 1.3), and detailed routing ends with no
  marker in both.
* Release 1.3's weaknesses below stand for the base too.

Release 1.3, the 1.1 GHz grade
------------------------------

Release 1.3, the 1.1 GHz grade, is signed off. In one ``make signoff`` in a
fresh clone of commit d95933d with an empty ``build/`` (93 minutes),
releases 1.0, 1.1 and 1.2 rebuilt to their five GDS checksums, and
``twe_lane_fast`` (28 checks) and ``holm_twe_fast`` (30 checks) gave SIGNOFF
PASS. The own checks passed 9 of 9 on the grade's layout. On that build at
commit b321476, which adds the runs' recorded figures, ``make release`` gave
SIGNOFF PASS with the release bars on both levels (lane 29 checks, top 31,
``record`` included in each), and ``make handoff`` delivered release 1.3 with
28 files and a manifest that names no open item. Release 1.3 is commit
4790246, and its figures come from that clone, whose GDS are byte for byte
those of the step-by-step build of commit a72c982 (lane ``79e35675...``, top
``5aa7d986...``, ``runs/fast_grade.rst``).

The grade is release 1.1's design (``rtl/`` with the ECO's patch, the locked
testbench) with both levels synthesized and laid out anew at a ``clk`` period
of 909 ps by the release's own scripts, with the grade's period, port budgets
and bound given by ``TWE_GRADE=fast`` (Holm-TWE specification, The 1.1 GHz
grade, and ``tools/fast.mk``). The lane keeps release 1.0's outline and pins,
and its LEF equals release 1.0's (``make fast-lef-lane``). The top keeps
release 1.1's outline and pins. The sign-off configurations are
``signoff/twe_lane_fast.toml`` and ``signoff/holm_twe_fast.toml``. The first
trial met the grade's cycle in every check, so no layout change against the
release's scripts was needed. Releases 1.0, 1.1 and 1.2 rebuild to their GDS
checksums from the same tree (``make release-1.2-gds``, build of commit
a72c982).

Targets and results
~~~~~~~~~~~~~~~~~~~

The table gives the targets of release 1.3 against the figures of the sign-off runs of
``twe_lane_fast`` and ``holm_twe_fast`` and the own checks in the fresh clone
of commit d95933d. They equal those on the step-by-step build of commit
a72c982 (``runs/fast_grade.rst``).

====================================  ==========================  ====================================================  =====
target                                limit                       measured                                              state
====================================  ==========================  ====================================================  =====
clk setup, lane, SS                   909 ps                      +80.9 ps (sign-off)                                   met
clk setup, top, SS                    909 ps                      +42.6 ps, ``axi_wready`` (sign-off)                   met
hold, lane and top, FF                8 ps uncertainty            +7.9 ps lane, +10.4 ps top (sign-off)                 met
flat timing across both levels        setup and hold at least 0   +35.0 ps setup at SS, +8.1 ps hold at FF, both modes  met
                                                                  (own check)
scan shift mode, both levels          100 MHz                     +68.2 ps setup at SS in the top (sign-off)            met
port budgets, top                     410, 455, 500 ps            ``sdc`` passed in both modes                          met
port budgets, lane                    460, 250, 300 ps            ``sdc`` passed in both modes                          met
crossings and reset assertion         at most 0.909 ns            longest ``set_max_delay`` 0.909 ns, ``slack`` passed  met
uniform, all-distinct tile streams    36 and 132 cycles a tile    36 and 132, bench at 909 ps                           met
lopsided streams                      at most 58 and 63           57.5 and 62                                           met
tile-buffer port to lane store write  at most 7 cycles            6 (``lane_max_latency``)                              met
uniform tile read, idle drain         16 cycles                   16 (``bench_top_lane_read_cycles``)                   met
SLVT share                            at most 35% of cells        0.17% lane, 1.76% whole design                        met
static IR drop, lane share            0.5% at the virus's power   0.109% VDD, 0.116% VSS                                met
static IR drop, top share             1.9% at the virus's power   1.272% VDD, 1.126% VSS                                met
static IR drop, total at 1.25x        3% per rail                 1.727% worst rail (own sum)                           met
die area, lane and top                6,751 and 101,840 um2       6,750.7 and 101,838.7 um2                             met
lane abstract                         release 1.0's LEF           equal byte for byte                                   met
lane power at the power virus, TT     none                        7.483 mW at 909 ps (release 1.0: 6.680 at 1.0 ns)     --
strip power at the power virus, TT    none                        174.71 mW, each SRAM at 5.5 mW                        --
cells, lane routed and top placed     estimates                   25,675 and 65,781; strip 271,181                      --
coverage of the RTL                   90% lines and branches      top 100% lines, 99.75% branches; lane 100%            met
mutants                               26 of 30, 14 of 20 control  top 26 and 20, lane 29 and 18                         met
====================================  ==========================  ====================================================  =====

The power virus runs at 909 ps, so its window is 237 to 531 ns. The grade
has no power goal. The IR maps at the grade's load are
``doc/images/holm_twe_fast_ir.png`` and ``doc/images/twe_lane_fast_ir.png``
(``make fast-ir-maps``, from the sign-off runs on the build of commit
a72c982, whose figures the clone's equal).

The routed top is in
``doc/images/holm_twe_fast_routed.png`` and the grade's lane in
``doc/images/twe_lane_fast_routed.png``.

Hand-off
~~~~~~~~

``make handoff`` collects release 1.3, the 1.1 GHz grade, into
``build/handoff/``. For the grade's top and lane it collects the GDS, the
LEF, Liberty at SS, TT and FF, the routed Verilog netlist, the SPEF of each
corner, the SDC of ``func`` and ``shift`` (read with ``TWE_GRADE=fast``) and
the IR map of each level's sign-off run. It adds the power-virus vectors
written on the grade's netlists at 909 ps (a VCD of the top's ports and SAIF
of both levels over the window of 237 to 531 ns). ``MANIFEST.txt`` gives each
file's SHA-256, the commit and any item that is not signed off. ``make
handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0`` collect the
earlier releases. ``doc/integration.rst`` describes each view, what changes
in release 1.3 and how to replay the vectors.

Known limits
~~~~~~~~~~~~

* Release 1.3 is the grade of release 1.1's design, so release 1.1's
  weaknesses (the SRAM's typical-only view, sampled DRC, the 12 ``rtl``
  compare points on random cycles, the top's mutant draw at its bar) stand
  for the grade too. They are listed under Known limits of release 1.1. In
  the grade's run the top's draw again catches 26 of 30, and 2 more are
  proved equivalent.
* The grade's lane hold at FF is +7.9 ps in sign-off and +8.1 ps in flat
  timing, 2 ps above the flow's hold margin of 6 ps.
* The grade's lane does not take release 1.2's power recovery (RVT inner
  flops, delay cells on the scan links). On the grade's lane it saved 0.245
  mW but left hold at FF at +5.7 ps, under the 6 ps margin
  (``runs/fast_grade.rst``). The grade has no power goal. It draws 7.483 mW a
  lane and 174.71 mW a strip at the power virus at 1.1 GHz.

Release 1.2
-----------

Release 1.2 (commit 3e0b8ba) is not signed off. The lane's power goal (at
most 6.0 mW at the power virus) and the strip's (at most 153.2 mW) are
missed, at 6.467 and 156.86 mW, and stay open in ``signoff/pending``. Every
other check of both levels passed. ``make signoff-1.2``, ``make release-1.2``
and ``make handoff-1.2`` repeat its runs and hand-off. Its figures come from
one ``make signoff`` in a fresh clone of commit 4cc0c2e with an empty
``build/``, and from ``make release`` and ``make handoff`` on that build at
commit b92b51c. They equal those of the step-by-step build of commit 75cf792
(``runs/release_1_2.rst``).

Release 1.2 is release 1.1's routed top as it stands, with the lane respun for
power and its abstract as released (``runs/lane_power.rst``,
``runs/release_1_2.rst``). The respin is a scripted ECO on release 1.0's
routed lane (``flow/power/eco.tcl``). It keeps the lane's tree, wires, port
buffers and the padding of its port paths, makes the 5,431 flops that no port
reaches RVT flops of the same footprint, takes the hold buffers off the scan
links and pads them again with delay cells. Its LEF equals release 1.0's, its
mean clock arrival is 206.1 ps at SS and 122.3 ps at FF (release 1.0: 206.3
and 122.5), and its input hold and least clock-to-output arcs stay within 3.2
ps of release 1.0's at SS and FF. The sign-off configurations are
``signoff/twe_lane_power.toml`` and ``signoff/holm_twe_power.toml``. The
respun lane is in ``doc/images/twe_lane_power_routed.png``, and release 1.1's
top, which release 1.2 keeps, in ``doc/images/holm_twe_routed.png``.

In one ``make signoff`` of commit 4cc0c2e, which is ``make signoff-1.2``
now, in a fresh clone (82 minutes: 14 to rebuild releases 1.0 and 1.1 to
their checksums and build release 1.2, 12 for the lane's sign-off, 53 for the
top's, 2 for the own checks), both sign-off runs are SIGNOFF OPEN. The lane
passed 27 checks and is open at ``power_mw``. The top passed 27 and is open
at ``power_mw``, at ``levels`` (which follows the lane's open run) and at
``frozen``, which sign-off could not run on a top that is a byte-for-byte
copy of its start. ``frozen`` now starts from release 1.0's routed top, as
release 1.1's does, and passed alone (6 of 6 items, 656 removed cells
excepted, run ``frozen`` on the build of commit 3e0b8ba,
``runs/release_1_2.rst``), so its ``tool:`` row is gone.
``power-top-frozen`` still shows that the top is release 1.1's byte for byte.
A whole run of the top with the new table (build of commit de47e06) is
SIGNOFF OPEN at ``levels`` and ``goals`` alone, 29 checks passed, and release
1.2's manifest, written again by ``make handoff-1.2``, names those two items
and the lane's goal only. The own checks passed on release 1.2's layout, and
``make handoff`` (now ``make handoff-1.2``) delivered it with a manifest that
names the open items. With the release bars, which allow nothing open, both
runs of ``make release`` (now ``make release-1.2``) fail at those items alone
(lane 28 checks passed, top 28, ``record`` included in each).

The power goal is missed because what it needs lies where the lane's
contract with the top holds it. The hold padding of the 512 tile-buffer
inputs (1,228 buffers, 0.40 mW), the port buffers (0.25 mW), the clock tree
(1.10 mW) and the port registers set the lane's input hold and
clock-to-output arcs, which must stay within 5 ps. Three respins were tried.
A lane of its own with delay cells for all hold padding, RVT inner flops and a
retuned tree reached 5.98 mW, but moved those arcs by up to 56 ps at FF.
Power recovery on setup slack gained 0.002 mW. The ECO inside the contract
reaches 6.47 mW.

Release 1.2's respun lane routes to 22,955 cells (release 1.0: 25,141),
since 2,186 hold buffers came off its scan links, so its strip counts 249,883
routed cells (as the SLVT check counts them).

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure below comes from release 1.2's fresh-clone build of commit
4cc0c2e, that is, the sign-off runs of ``twe_lane_power`` and
``holm_twe_power`` and the own checks on release 1.2's layout
(``runs/release_1_2.rst``). The step-by-step build of commit 75cf792 gave
the same figures.

====================================  ==========================  ====================================================  ======
target                                limit                       measured                                              state
====================================  ==========================  ====================================================  ======
clk setup, lane, SS                   goal at least 40 ps         +113.7 ps (sign-off)                                  met
clk setup, top, SS                    1.0 GHz                     +49.3 ps (sign-off)                                   met
hold, lane and top, FF                8 ps uncertainty            +6.2 ps lane, +9.8 ps top (sign-off)                  met
flat timing across both levels        setup and hold at least 0   +31.9 ps setup at SS, +6.2 ps hold at FF (own check)  met
scan shift mode, both levels          100 MHz                     timed in sign-off, no miss                            met
clk to ring_clk crossings             at most 1.0 ns              crossings check passes                                met
uniform tile stream                   at most 36 cycles a tile    36 (``bench_uniform_tile_cycles``)                    met
all-distinct tile stream              at most 132 cycles a tile   132 (``bench_distinct_tile_cycles``)                  met
lopsided stream, one dense lane       ECO goal: at most 58        57.5 (release 1.0: 65)                                met
lopsided stream, lanes 0 and 7        ECO goal: at most 63        62 (release 1.0: 64)                                  met
uniform tile read, idle drain         16 cycles                   16 from an empty store, lane bench and each lane in   met
                                                                  the top; up to 20 after a held tile (stated bound)
tile-buffer port to lane store write  at most 7 cycles            6 (``lane_max_latency``)                              met
SLVT share                            at most 35% of cells        0.17% lane, 2.15% whole design                        met
static IR drop, lane share            0.5% at the virus's power   0.104% VDD, 0.108% VSS                                met
static IR drop, top share             1.9% at the virus's power   1.112% VDD, 1.092% VSS                                met
static IR drop, total at 1.25x        3% per rail                 1.52% VDD, 1.50% VSS (own sum)                        met
die area, lane                        at most 6,751 um2           6,750.7 um2                                           met
die area, top                         at most 101,840 um2         101,838.7 um2                                         met
lane utilization                      52%                         52% at floorplan, 61% as routed                       met
channels between lanes                at most 10 um               5.4 um                                                met
strip shape                           about 6 to 1                792 x 129 um, 6.2 to 1                                met
scan chains                           at most 1,300 flops         lane 5 x 1,293; top 1,175, 6 x 1,174 and 88           met
coverage of the RTL                   90% lines and branches      top 99.4% lines, 99.3% branches; lane 100%            met
mutants                               26 of 30, 14 of 20 control  top 26 and 20, lane 29 and 18                         met
lane power at the power virus, TT     goal at most 6.0 mW         6.467 mW (release 1.0: 6.680)                         missed
strip power at the power virus, TT    goal at most 153.2 mW       156.86 mW (release 1.1: 158.57)                       missed
lane mean clock arrival, SS and FF    within 5 ps of release 1.0  206.1 and 122.3 ps (206.3 and 122.5)                  met
lane input hold, clock-to-output      within 5 ps of release 1.0  at most 3.23 ps apart (``power-compare-views``)       met
====================================  ==========================  ====================================================  ======

The lopsided rows are ``bench_lopsided_tile_cycles`` (the worst single dense
lane) and ``bench_lopsided_pair_tile_cycles`` of the run
``test=lopsided_stream`` of the patched bench, which measures tiles 2 to 10
of each stream. Release 1.0's figures are those of the same run on release
1.0's RTL (``make eco-bench-release``), where it fails as it must. The flat
timing reads the top's own wires with the flow's extraction and finds the
arbiter's ``room_b[3]`` at +31.9 ps. Sign-off's timer puts the same endpoint
at +58.0 ps and its worst setup at the AXI ``wready`` input, +49.3 ps.

The total drop is the project's own sum (``make check-ir``) of each level's
drop at 1.25 times the power virus's power. The IR maps of both levels at that
load, with the worst point of each rail marked, are
``doc/images/holm_twe_ir.png`` and ``doc/images/twe_lane_ir.png``, drawn by
``make power-ir-maps`` from the sign-off runs of ``holm_twe_power`` and
``twe_lane_power`` on the build of commit 75cf792.

The lane's power is sign-off's, at the power virus's activity from 261 to 585
ns at TT, and the strip's counts each lane at that figure. The power
breakdown of the lane by cause is in ``runs/lane_power.rst``.

Known limits
~~~~~~~~~~~~

* Release 1.2 misses its power goals. The lane draws 6.467 mW at the power
  virus against 6.0, and the strip 156.86 mW against 153.2
  (``signoff/pending``, ``runs/lane_power.rst``). The lane's contract with the
  top holds the causes that the goal would need. Two ways were not tried.
  The first is padding chains of mixed delay cells and buffers on the
  tile-buffer inputs whose delay at SS and FF both stay within the contract
  (about 0.15 mW by the cell counts), and the second is smaller leaf buffers
  for leaves that clock inner flops alone.
* The respun lane's hold slack at FF is +6.2 ps in sign-off and in the flat
  check (release 1.0: +8.0 and +7.9), at the flow's hold margin of 6 ps. The
  delay cells that pad the scan links are thin cells that repair may use for
  hold alone, and routing stayed clean with them.

Commands
~~~~~~~~

==============================  ==============================================================
command                         what it does
==============================  ==============================================================
``make power-build``            release 1.0 and 1.1 rebuilt to their checksums, the respun
                                lane, its views, LEF and arc comparison, release 1.2's top
``make power-trial-NAME``       a trial of the respin with ``TRIAL='POWER_...=...'``,
                                judged by sign-off's power and the breakdown
``make signoff-1.2``            release 1.2's sign-off of ``twe_lane_power`` and
                                ``holm_twe_power``, and its own checks
``make release-1.2``            the same with the release bars
``make handoff-1.2``            release 1.2's hand-off
``make own-checks-power``       the frozen stand-in, the arc comparison, then scan shift,
                                four-state, SLVT, IR total, latency, lane read and flat
                                timing on release 1.2's layout
==============================  ==============================================================

Release 1.1
-----------

Release 1.1 is commit 6efa4a5, on the build of 7c81847. It is the functional
ECO ``drain_order`` on release 1.0's routed top, signed off with SIGNOFF PASS
in one fresh-clone ``make signoff`` (lane 27 checks, ``holm_twe_drain_order``
30) and in ``make release`` (``runs/eco_drain_order.rst``). ``make
signoff-1.1``, ``make release-1.1`` and ``make handoff-1.1`` repeat its runs
and hand-off, and ``make release-1.1-gds`` rebuilds its layout to its
checksum. Release 1.1's figures are in ``runs/eco_drain_order.rst``.

Release 1.1's patched top synthesizes to 22,964 cells (sign-off's ``size``,
against 22,747), and its ECO stage removed 656 cells from the routed top and
added 1,098. The routed top is in ``doc/images/holm_twe_routed.png``, and the
cells that the ECO changed round the drain arbiter in
``doc/images/holm_twe_eco_cells.png``.

Known limits
~~~~~~~~~~~~

* Paths through an SRAM rest on the SRAM's typical-only timing view, and
  power and drop count each SRAM at its Liberty power plus 5 mW and each lane
  at its own run's power, so these figures are estimates. Sign-off's DRC draw
  covered 208 of the top's 1,040 windows and 36 of the lane's 70.
* A one-color tile is read in 16 cycles from an empty store. After a tile
  whose words are still in the lane's store it is read in up to 20 cycles,
  which the interface now states and the lane read check measures (``make
  check-lane-read``). The lane's reservation mutant reads some tiles 1 cycle
  slower inside that bound and stays a survivor (``runs/mutants.rst``).
* A stream of equal tiles with one all-distinct lane among one-color lanes
  runs at 55.00 to 57.50 cycles a 48-row tile in release 1.1 (63.50 to 65.00
  in release 1.0), where one row a cycle gives 48. The rest of the loss lies
  in the lane's own credit loop, a 5-word reservation against a round trip of
  about 10 cycles, inside the frozen lane. Lane 3 alone is 0.5 cycles inside
  its bound of 58 (``runs/lopsided_streams.rst``).
* The testbench sees the oldest-tile-first rule only through rate, and a flag
  that loses its reset falls back into step within two tiles, so no run
  catches that fault.
* Repair in the ECO stage buffered nets that gained new loads, and 45
  released input pins now hang behind those buffers. No released cell moved
  or changed size (``runs/eco_drain_order.rst``).
* Six mutants survive, three in each level's draw, and no run of the interface
  reaches them (``runs/mutants.rst``). One more of the top's draw, top 27, is
  proved equivalent only when its proof finishes within sign-off's time
  limit. It did not finish in release 1.0's release runs, nor in release
  1.1's sign-off of the ECO, where the survivors are top 17, 20, 22 and 27
  and 2 more are proved equivalent. So the top's draw stands at 26 of 30
  (86.7%), the least count that meets the bar of 85%, and one more undecided
  proof would fail ``mutants``. Sign-off's ``patience`` setting left that
  proof's time limit as it was, in a trial run of the mutants check with a
  scratch copy of the configuration, so it is not set.
* Sign-off's ``rtl`` check of the top, which compares the routed netlist with
  the RTL, proves 30,926 of 30,938 compare points and rests 12 of them
  (``u_drain.u_header.block_a[2]`` to ``[4]`` and 9 more) on 64 random runs
  of 20,000 cycles, with no difference. An ``rtl`` run on release 1.0's top
  (30,935 points) rests 12 as well, and its note names the same first three.
  The ECO's ``equiv`` check proves its netlist against the resynthesized
  patched RTL in full.

Commands
~~~~~~~~

==============================  ==============================================================
command                         what it does
==============================  ==============================================================
``make eco-bench``              the ECO's patched testbench on its patched RTL
``make eco-bench-release``      the ECO's ``test=lopsided_stream`` on release 1.0's RTL,
                                which must fail
``make eco-arbiter-paths``      the arbiter's setup paths on the release's routed top and
                                on both synthesized netlists
``make eco-final``              the ECO stage on release 1.0's routed top, fill and GDS
``make signoff-1.1``            release 1.1's sign-off of the lane and the ECO, own checks
``make release-1.1``            the same with the release bars
``make handoff-1.1``            release 1.1's hand-off
``make own-checks-eco``         the own checks on release 1.1's top
``make pictures-eco``           release 1.1's routed pictures and the ECO's cell map in
                                ``doc/images``
==============================  ==============================================================

Release 1.0
-----------

Release 1.0 is commit cd26b5c, and its RTL, constraints, flow scripts,
testbench and ``signoff/holm_twe.toml`` are kept as released. ``make``
rebuilds its layouts byte for byte, and ``make signoff-1.0`` repeats its top's
sign-off. The RTL under ``rtl/`` is locked at commit dd2d3d8, and ``tb/`` and
the ECO's patches are locked beside it. Release 1.0's figures are in
``runs/release.rst``, and its routed lane, which release 1.1 keeps, is in
``doc/images/twe_lane_routed.png``.

Size
~~~~

The cell counts are those of release 1.0's design, counted by ``make
cell-counts``. The estimates are the plan's, and they are estimates. The
size follows the function, and ``LANE_FIFO_DEPTH`` is 3, inside its range of
1 to 3 (``runs/first_synthesis.rst``).

==============================  ===========  =========  =========  ==========  ==================
level                           synthesized  placed     routed     tap cells   estimate
==============================  ===========  =========  =========  ==========  ==================
lane                            17,089       19,710     25,141     1,082       about 28,000
top, lanes and SRAMs apart      22,747       37,486     65,801     5,350       about 14,000
strip, eight lanes and the top  159,459      195,166    266,929    14,006      about 238,000
==============================  ===========  =========  =========  ==========  ==================

Fill cells are left out of every count, and the eight SRAMs come on top. The
lane's utilization is 52% at floorplan (synthesized cells with scan flops and
taps over the core) and 61% as routed (sign-off's cell area of 4,010.5 um2
over the core of 6,571.5 um2). The top is above its estimate mainly because
of the drain's chain registers and the port and hold buffers that routing
adds (Holm-TWE specification, Cell counts).

Commands
~~~~~~~~

==============================  ==============================================================
command                         what it does
==============================  ==============================================================
``make final-top``              release 1.0's top through clock tree, routing, fill and GDS,
                                with the routed lane's views
``make release-gds``            both release 1.0 layouts, checked against release 1.0's
                                GDS checksums
``make signoff-1.0``            release 1.0's top sign-off and own checks
``make handoff-1.0``            release 1.0's hand-off
``make vectors``                the power-virus vectors from the routed netlists
``make ir-maps``                the IR drop maps in ``doc/images`` from the sign-off runs
``make toggles``                the toggle counts behind the power virus argument
``make cell-counts``            cell counts of both levels and of the strip
==============================  ==============================================================
