Own checks
==========

Sign-off covers most targets of Holm-TWE. The project's own checks cover the
rest: the SLVT share of the cells, the static IR drop of both levels added
together at 1.25 times the power virus's power, the lane's latency, a scan
shift through every chain, a four-state simulation in which no control
output is unknown after reset, and flat timing across both levels, with the
clock's skew and insertion delay across the lane boundary. Each check prints its progress as it runs and
ends with a PASS or FAIL line. A missing file, an unreadable line or a
missing report section makes it fail. The make rules are in
``tools/checks.mk``, the scripts in ``scripts/`` and the benches in
``tests/scan/`` and ``tests/xprop/``. Output goes to ``build/checks/``.

Running the checks
------------------

You run every check, and every check on its bad inputs, with:

.. code-block:: sh

   make own-checks

It runs each check to its end and closes with a line such as ``5 passed, 1
failed``. It exits with an error when one check fails. The checks read the
build as it stands and rebuild nothing, so run ``make final-lane`` and the
sign-off of both levels first. To keep the output of a trial run apart, give
another folder with ``CHECKS=FOLDER``.

=====================  =======================================================
target                 what it checks
=====================  =======================================================
``check-slvt``         SLVT share of the routed lane, and of the top with
                       eight lanes, at most 35% of cells
``check-ir``           each rail's drop, lane plus top, times 1.25, at most 3%
``check-scan-lane``    a random pattern shifted through the 5 chains of the
                       routed lane netlist
``check-scan-top``     the same through all 48 chains of the top netlist, with
                       the routed lane netlist in each lane instance
``check-xprop``        control outputs known after reset, on the lane and top
                       RTL and on the lane and top netlists
``check-latency``      tile-buffer beat to ``out_push`` in at most 7 cycles
``check-lane-read``    a one-color tile read in 16 cycles from an empty store
                       and in at most 20 after a held tile
``check-flat``         setup and hold of the top with each lane's routed
                       netlist and parasitics, both modes, at SS and FF
``check-cases``        every check fails on each of its bad inputs
``own-checks``         all of the above, with a count of passed and failed
=====================  =======================================================

Release 1.2 adds three checks of its own, in ``tools/respin.mk``.
``make own-checks-power`` runs them and then every check above on release
1.2's layout (the respun lane in release 1.1's top), into
``build/power/checks/``:

==========================  ==================================================
target                      what it checks
==========================  ==================================================
``power-compare-views``     the respun lane's input hold and least
                            clock-to-output arcs at SS and FF against release
                            1.0's, at the released tables' index points, each
                            within 5 ps (``scripts/compare_views.py``)
``power-lef-lane``          the respun lane's LEF equals release 1.0's, byte
                            for byte
``power-top-frozen``        release 1.2's top DEF, database and netlist are
                            release 1.1's byte for byte; it stands in for
                            sign-off's ``frozen`` of ``holm_twe_power``
``power-cases``             the arc comparison fails on a hold value 6.5 ps
                            later, a clock-to-output 6 ps earlier and a
                            missing pin, and passes the same tables on a finer
                            index; the power breakdown fails on a table with
                            a cell missing, an extra cell and an unreadable
                            value (``make check-cases`` runs it)
``power-top-frozen-case``   the frozen stand-in fails on release 1.1's DEF
                            with one cell moved
==========================  ==================================================

Release 1.3, the 1.1 GHz grade, runs every check above on its own layout
with ``make own-checks-fast`` (``tools/fast.mk``), into
``build/fast/checks/``: the grade's lane in the grade's top, flat timing at
909 ps with the grade's constraints (``FLAT_ENV``), the IR total from the
grade's sign-off runs at the power virus at 1.1 GHz, and before them the
floorplan and scan target check on the grade's placed lane
(``fast-check-floorplan``). ``make fast-lef-lane`` compares the grade lane's
LEF with release 1.0's byte for byte; it failed as it must on the first
trial, whose outline was sized from the grade's netlist
(``runs/fast_grade.rst``).

Release 1.4, the spare-cell base, runs the same checks on its own layout with
``make own-checks-spares`` (``tools/spares.mk``), into
``build/spares/checks/``, after the floorplan and scan target check on the
base's placed lane (``spares-check-floorplan``), and adds the spare check and
its bad inputs (``check-spares`` and ``check-spares-cases``, described below).
``make spares-lef-lane`` and ``make spares-lef-top`` compare the base's
abstracts with release 1.0's lane LEF and release 1.1's top LEF byte for byte.

Release 1.5, the ECO ``axi_wvalid``, runs the same checks with ``make
own-checks-axi`` (``tools/axi_wvalid.mk``) on the base's lane and the ECO's
top, into ``build/eco/axi_wvalid/checks/``. The scan check reads the base's
chains, which the ECO keeps, and the spare check reads the ECO's top. It adds
``axi-bench-base``, which runs the patched testbench's ``test=errors`` on the
base's RTL and passes only when that run ends in BENCH FAIL, since the base
hangs on the slave that waits for WVALID. ``make axi-lef`` compares the ECO
top's LEF with the base's. The ECO stage holds itself to the metal-only plan:
it stops when a cell or any pin but the moved one changes, and gives a tie up
when a changed net or a rerouted neighbour leaves M1 to M4 above what it had.
Its layer check stopped on the nearest tie's M5 stretch, its neighbour check
has not met a real move above M4.

``scripts/lane_power.py`` (``make power-breakdown``) is no pass or fail
check: it sums a sign-off run's power table by cause, and stops when the table
and the netlist disagree (``runs/lane_power.rst``).

SLVT share
----------

``scripts/slvt_share.py`` counts the cells of a DEF or netlist by the
threshold flavour in the master's name (``_SL``, ``_L``, ``_R``) and fails
when SLVT is above 35% of the cells. Fill, tap and decap cells are left out,
as are masters that are not kit cells, such as the staging SRAM, which the
script lists. A kit cell of another flavour, or a COMPONENTS section whose
count does not match its entries, is a failure. For the top, ``--block
twe_lane=FILE`` counts the lane's cells once for each lane instance.
``check-slvt`` reads ``build/twe_lane/final.def``, and the top's
``final.def`` once it exists, else its ``4_place.def``.

IR drop across the levels
-------------------------

Sign-off judges each level's static drop at the power virus's own power,
against the level's share (0.5% in the lane, 1.9% in the top). The drops of
the two levels add, since the top's grid feeds the lane's pins.
``scripts/ir_total.py`` reads the ``drop/VDD`` and ``drop/VSS`` items of the
``ir`` check in ``build/signoff/twe_lane/report.json`` and
``build/signoff/holm_twe/report.json``, adds the two levels on each rail,
multiplies by 1.25 and fails above 3%. A missing report, a report in which
the ``ir`` check did not run, a missing rail or an item it cannot read is a
failure.

Flat timing across the levels
-----------------------------

Sign-off times the top with the lane's timing views. ``check-flat`` times
it flat instead. ``scripts/flat_timing.tcl`` reads the top's routed netlist
and parasitics from ``build/holm_twe/views/`` and the lane's from
``build/twe_lane/views/``, links the lane netlist as a module under each of
the eight lane instances and reads the lane parasitics under each instance
path. It then reads ``constraints/holm_twe.sdc`` with the tree built and
propagated clocks, and reports the worst setup and hold slack. Each of the
four sessions loads one corner and one mode (``func`` and ``shift``, at SS
and FF), since with several corners loaded the latencies mix and can hide a
hold miss. Setup and hold are both judged in every session against 0.

The worst paths are sorted into paths inside the top, inside one lane and
across the lane boundary, and the worst path through any lane pin is found
exactly. The script also reports the clock arrival at the top's registers,
at the registers of each lane with the arrival at its clock pin, and at the
SRAM clock pins, and the skew over all sinks. A net without parasitics, a
cell without a library, a lane that cannot be linked as a module or a report
that cannot be read is a failure. The reports go to ``build/checks/flat/``.

The port budgets of the constraints count from the mean arrival at a
reference register. Timed flat, that register can be a lane register, so a
port path can read a few picoseconds apart from sign-off's figure with the
lane's views.

IR drop maps
------------

``make ir-maps`` draws each level's drop on both rails from the voltage
files of its last sign-off run (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) into ``doc/images/twe_lane_ir.png`` and
``doc/images/holm_twe_ir.png``. ``scripts/ir_map.py`` colors each point by
its worst drop, marks the worst point of each rail and outlines the lanes and
SRAMs. The top's scale runs to 3% and the lane's to 0.2%. It fails on a
missing or unreadable voltage file or an empty rail and then writes no
picture.

Power-virus vectors
-------------------

``make vectors`` ends with ``scripts/check_vectors.py``, which checks the
files of ``build/vectors/`` against the window in ``window.txt``. Each SAIF
must have a timescale of 1 ps and a duration of exactly the window's length,
and the port dump must have a timescale of 1 ps, at least one signal, and
time stamps from the window's start or earlier to its end or later. A
missing or empty file, a window without both ends, or an empty window is a
failure. This check belongs to ``make vectors`` and not to ``own-checks``,
but its bad inputs run in ``check-cases``.

Scan shift
----------

``tests/scan/twe_lane_scan_tb.sv`` holds ``scan_en`` at 1 and shifts random
bits into all five chains of the routed lane at 10 ns a cycle, for the
longest chain plus 256 cycles. After each edge at which a chain's first bit
can have reached ``scan_out``, it compares the output with the bit shifted in
one chain length earlier. Every scan flop of the kit has only an inverting
output, so a chain of an odd number of flops gives the pattern inverted. A
chain fails on any wrong or unknown bit. ``tests/scan/holm_twe_scan_tb.sv``
does the same for the 48 chains of the top, with ``clk`` and ``ring_clk``
driven by one 100 MHz clock.

The chain lengths come from the lines that the layout stages write when they
stitch or trace the chains, not from the netlist under test. The lane's are
in ``build/twe_lane/finish.log``, and the top's own chains 40 to 47 in
``build/holm_twe/place.log``. Chains 5k to 5k+4 of the top run through lane
k and take the lane's lengths. ``scripts/scan_netlist.py`` reads the lengths,
checks that the level's own chains add up to the scan flops of its netlist,
and writes a copy of the netlist without fill and tap cells. The lane's
netlist is ``build/twe_lane/final.v``. ``check-scan-top`` writes the
netlist of the routed top from ``build/holm_twe/final.odb``, or of its placed
database where the top is not routed.

The simulator runs the netlists in four states from unknown flops, with cell
models that the check writes from the kit's Liberty into
``build/checks/cells/``. The Liberty reader leaves out the clock gate, so its
model comes from ``tb/models/asap7_icg.v``, and the staging SRAM's from
``tb/models/fakeram_256x128.v``.

Control outputs after reset
---------------------------

``tests/xprop/twe_lane_xprop_tb.sv`` and ``tests/xprop/holm_twe_xprop_tb.sv``
run in four states from unknown registers. They hold every valid input low
and every data input unknown, hold the resets low, release them, and sample
the control outputs from the second edge after the reset ends. The lane bench
samples ``tb_ready``, ``out_push``, ``out_push_mask`` and ``out_valid`` for 40
cycles. The top bench samples ``tb_ready``, ``tb_flush_ready``,
``tb_done_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` for 400
``clk`` cycles and ``ring_out_valid`` at each ``ring_clk`` edge over the same
time. Both benches also run on the netlists and models of the scan shift, the
lane bench on the routed lane and the top bench on the top netlist with a
routed lane in each lane instance.

Latency
-------

``check-latency`` runs the lane bench's ``+test=latency`` and
``+test=full_store`` runs, which print ``FIGURE lane_max_latency``, and
``scripts/check_latency.py`` fails above 7 cycles. A run that did not end
with ``BENCH PASS``, or a log without the figure, is a failure. You can also
give the script the logs of these two runs from ``make bench-lane``.

Lane read after a held tile
---------------------------

``check-lane-read`` runs ``tests/lane_read/twe_lane_read_tb.sv`` on the lane
RTL. For each tile kind before it (one color, all-distinct, dense, sparse,
mixed, near colors, palette) and each drain round trip of 2 to 6 edges, it
sends that tile and then a tile with one color per pixel, 8 times with other
content, and measures the second tile's read from its first accepted beat to
its last. It also measures the same tile from an empty store. The drain grants
every word exactly the round trip after its ``out_push``, and every popped word
is compared with the model's. It fails when a read from an empty store takes
more than 16 cycles or one after a held tile more than ``+READ_BOUND`` (20, the
bound of Tile-buffer data port), and prints ``FIGURE
lane_read_empty_store_cycles`` and ``FIGURE lane_read_after_store_cycles``.

Spare cells
-----------

``scripts/check_spares.tcl`` reads a placed or routed database of the base in
the layout tool and holds it to the spare plan (Holm-TWE specification, Spare
cells). It fails when a group lacks a cell or has a wrong master, when a
spare cell is unplaced, outside the core or spread beyond two abutting rows,
when a gate input is not on its own group's tie net or a gate output has a
load, when a gate or tie cell lacks ``dont_touch``, when a spare flop's clock
is gated or differs from the most common clock of its eight nearest
registers, or when the flop is not on ``scan_en`` and linked into a chain. It
samples every row position every 0.54 um, leaving out blockages and blocks,
and fails when one lies farther than its region's limit from the center of a
whole group: 20 um in the lane, 30 um in the top's band and the center's
south part (rows under the SRAMs' bottom edge) and 40 um in the north rows
(rows over the SRAMs' top edge). A top row in neither region and outside
every keep-out is a fault. In the top it also wants two whole groups within
the band's first 27 um from the west end, with one flop on ``clk`` and one on
``ring_clk``. No spare cell may overlap a blockage or stand within 1.08 um of
a block, and a lane holds at most 36 spare flops.

``tests/cases/spares/fault.tcl`` writes a copy of the routed lane or top with
one fault, and each copy must fail: a missing NAND2, a gate without
``dont_touch``, a floating input, a whole group removed (the distance fails),
a spare flop out of its chain, and the ``ring_clk`` flop of the west end moved
to ``clk``. Release 1.3's lane, which has no groups, must fail too.

Checks on the ECO's layout
--------------------------

``make own-checks-eco`` runs the same checks on release 1.1's top, the ECO's
layout in ``build/eco/drain_order/holm_twe/``, with its sign-off run, its
patched RTL and the chain lengths that the ECO stage prints, into
``build/eco/drain_order/checks/``. ``make signoff`` runs it after the
sign-off of the ECO. ``make own-checks`` keeps checking release 1.0's top.

Bad inputs
----------

``check-cases`` runs each check on the bad inputs in ``tests/cases/checks/``
and expects it to fail with its own verdict line. A case that stops without
a verdict, for example on a compile error, does not count as caught. The
results below are those of ``make check-cases`` on the release build of
commit cd26b5c, run with the checks of commit 66c297e, in which all 38
cases failed as they must.

==================================  ===========================================
bad input                           result
==================================  ===========================================
``slvt_over_limit.def``             SLVT share 40.00% of 10 cells
``slvt_top.def``                    two lanes of 40% SLVT, top 36.36% of 22
                                    cells
``slvt_unknown_flavour.def``        cell ``BUFx2_ASAP7_75t_SRAM`` has an
                                    unknown threshold flavour
``slvt_count_short.def``            COMPONENTS gives 12 cells, the section
                                    lists 11
``ir_top_over_limit.json``          VSS (0.38 + 2.05) x 1.25 = 3.04%
``ir_top_missing_rail.json``        no drop for VSS
``ir_top_unreadable_item.json``     unreadable ir item ``drop/VSS``
``ir_top_not_run.json``             the ir check did not run
``scan_lane_inverted_link.fault``   an inverter before lane scan flop 3000,
                                    chain 1 wrong in 257 of 257 bits
``scan_lane_cut_link.fault``        SI of lane scan flop 100 tied low, chain 3
                                    wrong in 129 of 257 bits
``scan_lane_short_chain.fault``     lane scan flop 5000 passed by, chain 3
                                    wrong in 135 of 257 bits
``scan_top_cut_link.fault``         SI of top scan flop 8000 tied low, chain
                                    40 wrong in 200 of 376 bits
``xprop_lane_reservation_unreset``  ``reserved_words`` left out of the reset,
                                    ``tb_ready`` unknown in 40 of 40 lane
                                    cycles and 398 of 400 top cycles
``latency_over_limit.log``          at most 8 cycles
``latency_no_figure.log``           no ``FIGURE lane_max_latency`` line
``latency_bench_failed.log``        the bench run failed
``latency_unreadable_figure.log``   unreadable figure line
``flat_setup_uncertainty.sdc``      330 ps of setup uncertainty on ``clk``,
                                    setup slack -249.5 ps
``flat_hold_uncertainty.sdc``       108 ps of hold uncertainty on ``clk``,
                                    hold slack -92.1 ps
``flat_lane7_left_out.instances``   lane 7's parasitics not read, 24,630 nets
                                    of ``u_lane7`` without parasitics
``flat_lane7_under_lane6``          lane 7's parasitics read under
                                    ``u_lane6``, the same failure
``flat_unknown_lane.instances``     parasitics read under ``u_lane8``, which
                                    does not exist
lane views without parasitics       ``twe_lane.spef`` missing
``ir_map_empty_rail``               a VSS file with no pins
``ir_map_unreadable_voltage``       a voltage that is not a number
``handoff_views``, TT SPEF          ``twe_lane_TT.spef`` is empty
``handoff_views``, FF SPEF          ``twe_lane_FF.spef`` is missing
``report_other_layout.json``        the report was made on another LEF than
                                    the one delivered
``toggle_missing``                  no dump file
``toggle_empty.vcd``                an empty dump
``toggle_unparsable.vcd``           line 23, unreadable value change
``toggle_no_cycles.vcd``            the window holds no cycles
``vectors_short_saif``              the lane's SAIF lasts 300000 ps, the
                                    window 324000 ps
``vectors_late_vcd``                the port dump starts at 300000 ps, the
                                    window at 261000 ps
``vectors_empty_vcd``               an empty port dump
``vectors_short_saif``              ``holm_twe.saif`` named, but not in the
                                    folder
``vectors_no_end``                  no ``power_virus_to_ns`` in
                                    ``window.txt``
``+READ_BOUND=16``, lane read       the lane as built takes 17 to 20 cycles
                                    after dense, sparse, mixed, near-color and
                                    palette tiles (added with release 1.1)
==================================  ===========================================

``make eco-bench-release`` is a bad input of the ECO's testbench rather than
of an own check. It runs ``test=lopsided_stream`` on release 1.0's RTL, where
the stream bounds must fail, and passes only when they do.

A fault file names a scan flop by its place among the scan flops of the
netlist and what to do to it (``invert``, ``tie0``, ``bypass``), and
``scripts/scan_netlist.py`` applies it to a copy of the routed netlist. The
xprop case is a patch that a copy of ``rtl/lane/twe_lane_reservation.v``
takes in place of the original, in both the lane and the top bench.

Last results
------------

The last ``make own-checks`` ran inside ``make signoff`` on the release build
of commit cd26b5c, after the whole sign-off runs of both levels. It ended with
``8 passed, 0 failed``. The same checks on the builds of commits 10ec444 and
3c811ac, whose layouts are the same bytes, gave the same figures.

=====================  ==============================================================
check                  result
=====================  ==============================================================
``check-slvt``         PASS, lane 39 SLVT of 25,141 cells (0.16%), top with eight
                       lanes 1.94% of 266,929 cells
``check-ir``           PASS, VDD (0.1037 + 1.1040) x 1.25 = 1.510%, VSS (0.1081 +
                       1.0817) x 1.25 = 1.487%, at most 3%
``check-scan-lane``    PASS, all 5 chains of the routed lane, none wrong
``check-scan-top``     PASS, all 48 chains of the routed top with the routed lane
                       in each lane instance, none wrong
``check-xprop``        PASS on the lane RTL, top RTL, routed lane and routed top.
                       After reset every ready output is 1 and every valid and done
                       output is 0
``check-latency``      PASS, at most 6 cycles in both runs
``check-flat``         PASS, setup +50.5 ps at SS and hold +7.9 ps at FF in both
                       modes, 46.0 ps of clk skew over all 59,946 sinks at SS
``check-cases``        PASS, each of the 33 bad cases fails with its own verdict
=====================  ==============================================================

The vectors check and its five bad inputs were added after the release. Its
cases ran in the ``make check-cases`` run given under Bad inputs, and ``make
vectors`` on the release build with the checks of commit 66c297e wrote the
same bytes as the release run and passed.

Not covered
-----------

* The simulations have no delays. They show the connections and the
  inversion of each chain, not hold on the chain links, which sign-off's
  timing checks in the ``shift`` mode.
* The scan check does not capture. It shifts only, with ``scan_en`` held at 1
  throughout.
* The four-state benches check the control outputs after one reset of both
  domains together, with the inputs idle. The resets of each domain alone are
  left to the top testbench.
* Flat timing does not run the typical corner, and its sort of paths into
  top, lane and boundary covers the 2,000 worst endpoints of each path group.
