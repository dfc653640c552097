The spare-cell base (release 1.4)
=================================

Release 1.4 is the 1.1 GHz grade's netlists laid out again with spare cell
groups in both levels (Holm-TWE specification, Spare cells).
``tools/spares.mk`` runs the release's own layout stages with
``TWE_GRADE=fast TWE_SPARES=1`` into ``build/spares``, and the placement
stage sources ``flow/spares.tcl`` after its first global placement. Figures
are worst slack at SS for setup and at FF for hold, in ps, from the flow's own
reports unless a row says otherwise.

Placed trial
------------

The lane was placed first (working tree of commit 4790246 with the spare
stage, four threads, 2026-12-23). The stage found the lane's 360 rows and
laid a grid of 4 by 6 groups over the 67.6 by 97.2 um core, 16.6 um at worst
by its own estimate:

.. code-block:: text

   spares: grid of 4 by 6 over 67.6 x 97.2 um, 16.6 um at worst
   spares: 24 groups of 13 cells, flops on clk 24
   scan: chain 0 on clk holds 1297 flops
   scan: chain 1 on clk holds 1298 flops

The first attempt stopped at the first group: the database refuses to connect
a pin of a ``dont_touch`` cell (ODB-0369), so the stage now sets
``dont_touch`` on the gates and tie nets once every pin is joined.

The top followed with the base lane's views. The stage found the band, the
center's south part and the north rows by the lanes and SRAMs around them:

.. code-block:: text

   spares: group beside the ring_clk registers of the west end at 18.0 11.6, from 92 registers
   spares: group beside the clk registers of the west end at 24.5 14.9, from 28 registers
   spares: grid of 25 by 1 over 764.3 x 23.8 um, 27.2 um at worst
   spares: grid of 5 by 1 over 196.5 x 12.4 um, 25.9 um at worst
   spares: grid of 12 by 1 over 791.3 x 5.4 um, 35.7 um at worst
   spares: 44 groups of 13 cells, flops on ring_clk 1, clk 43

The ``clk`` registers of the west end center east of its first 27 um, so
that group is held 3 um inside it, at 24.5 um.

==============================  ============  ============  ============  ============
stage                           base lane     release 1.3   base top      release 1.3
                                              lane                        top
==============================  ============  ============  ============  ============
placement, ideal clocks         +67.8         +83.1         +27.7         +76.0
utilization at placement        55.0%         54.4%         70.5%         70.5%
placed wire (HPWL, um)          115,672       116,341       784,167       766,553
clock tree, setup / hold        +73.3 / +6.4  +71.0 / +6.7  +20.4 / +6.0  +17.9 / +6.2
global route, setup             +68.7         +68.7         -21.9         +18.4
global route overflow           0             0             7,154         4,753
routed wire (um)                192,005       192,801       917,671       913,431
routed, setup at SS             +69.6         +69.8         +47.9         +35.0
routed, hold at FF              +6.2          +8.1          +10.9         +10.9
router markers                  0             0             0             0
==============================  ============  ============  ============  ============

The worst placed paths are release 1.3's own cones, not paths through or
around a group. The lane's worst path is the reservation compare into
``u_reservation.reserved_words[2]`` in both layouts (+67.8 against +83.1).
The top's worst placed path is the AXI writer's address adder into
``u_writer.burst_address[5]``, 21 cells within 4 um of one another at x 323
um, which placement repair leaves alone while it has positive slack. Its
cells are not next to a group, and the clock-tree stage's setup repair (20 ps
margin) brings it to the same level as release 1.3. The top's global route
overflows in the band under lanes 1 and 2 (tightest at 114 um, 3 to 6 um from
the south edge), as release 1.3's does (at 111 um), and detailed routing ends
with no marker in both. No cause was found in the spares, so the layout was
taken unchanged to routing.

The spare check
---------------

``scripts/check_spares.tcl`` was first run on the routed lane and top of this
build. The lane passed. The top failed on one fault: 1,235 row positions in
five rows over the SRAMs (121.0 to 122.6 um), above the SRAMs' top edge and
below the lanes' top edge, lay in no region, because the check took the north
rows to start at the lanes' top edge. These rows run on into the north strip
and hold the same kind of logic, so the north rows now start at the SRAMs' top
edge. They are 36.85 um from the nearest north group, within the north limit
of 40 um. The placement stage's north grid, laid over the strip above the
lanes, was left as it is.

Bad inputs (``make check-spares-cases``), each a copy of the routed lane or
top with one fault written by ``tests/cases/spares/fault.tcl``:

.. code-block:: text

   cases: spares_missing_cell fails as it must (spares: FAIL, 2 faults, group core00 lacks nand1; 638 positions of the lane region over 20 um, worst 32.64 um at (0.54, 0.68) from core04)
   cases: spares_no_dont_touch fails as it must (spares: FAIL, 1 fault, spare_core00_xnor has no dont_touch)
   cases: spares_floating_input fails as it must (spares: FAIL, 1 fault, spare_core00_nor0/A is on no net)
   cases: spares_group_removed fails as it must (spares: FAIL, 1 fault, 638 positions of the lane region over 20 um, worst 32.64 um at (0.54, 0.68) from core04)
   cases: spares_out_of_chain fails as it must (spares: FAIL, 1 fault, spare_core00_flop/SI is driven by no scan flop or scan_in port)
   cases: spares_wrong_clock fails as it must (spares: FAIL, 2 faults, spare_west_ring_clk_flop is on clk, its 8 nearest registers 3 on clk, 5 on ring_clk; no flop on ring_clk within 27.0 um of the band's west end)
   cases: spares_release_1_3_lane fails as it must (spares: FAIL, 2 faults, no spare group in twe_lane; no whole group to measure the lane region from)

The check has these known weaknesses. Cells are told apart by master name
(clock gates by ``ICG``, repeaters by ``BUF``, ``HB``, ``INV`` and ``CKINV``).
An even split of the eight nearest registers between two clocks passes either
clock. A chain is judged by its links next to the spare flop, and each whole
chain is left to the finishing stage's trace and the scan shift check. The
check does not prove that the tie nets load nothing outside their group, or
that the flop carries no ``dont_touch``.

Sign-off in a fresh clone
-------------------------

One ``make signoff`` ran in a fresh clone of commit 38a095a with an empty
``build/`` (09:20 to 10:53 UTC, 93 minutes, four threads). It rebuilt
releases 1.0 to 1.3 and the base and checked all nine checksums:

.. code-block:: text

   build/fast/twe_lane/final.gds: OK
   build/fast/holm_twe/final.gds: OK
   spares: the base lane's LEF equals release 1.0's
   spares: the base top's LEF equals release 1.1's
   build/spares/twe_lane/final.gds: OK
   build/spares/holm_twe/final.gds: OK
   spares: nine release layouts equal their checksums
   SIGNOFF PASS twe_lane_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS holm_twe_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

The base's GDS are those of the step-by-step build (lane ``6066914c...``,
top ``638476c2...``). The floorplan and scan targets of the base's placed lane
passed 34 of 34, and the own checks 11 of 11:

.. code-block:: text

   slvt: PASS, SLVT share 1.90% of 272156 cells (at most 35%)
   ir: PASS, worst rail 1.7179% at 1.25 times the power virus's power (at most 3%)
   flat: PASS, func mode at SS setup +35.0 ps, hold +21.9 ps, skew clk 34.9 ps, ring_clk 1.2 ps
   flat: PASS, func mode at FF setup +200.2 ps, hold +6.2 ps, skew clk 31.9 ps, ring_clk 1.3 ps
   spares: PASS, 24 groups, 24 flops (clk 24), worst distance lane 16.77 of 20 um
   spares: PASS, 44 groups, 44 flops (clk 43, ring_clk 1), worst distance south 29.78 of 30 um, north 36.85 of 40 um

==============================  ==============  ==============  ==============  ==============
sign-off figure                 base lane       release 1.3     base top        release 1.3
                                                lane                            top
==============================  ==============  ==============  ==============  ==============
setup at SS, ``func``           +79.8           +80.9           +49.8           +42.6
hold at FF                      +6.0            +7.9            +10.5           +10.4
setup at SS, ``shift``          --              --              +63.8           +68.2
power at the power virus, mW    7.490           7.483           175.66          174.71
IR drop VDD / VSS, %            0.108 / 0.112   0.109 / 0.116   1.267 / 1.177   1.272 / 1.126
cell area, um2                  4,064           4,042           8,202           8,064
routed cells                    25,686          25,675          66,668          65,781
==============================  ==============  ==============  ==============  ==============

The lane's hold of +6.0 ps at FF is a flop-to-flop path inside the lane
(``u_select.select_colors[207]`` to ``u_equality.equality_samples[272]``) that
the flow repaired to its margin of 6 ps. Flat timing reads it +6.2 ps. The
worst flat setup, +35.0 ps, is in the top, as in release 1.3. The band's
north-west corner is 29.78 um from the ``ring_clk`` group, 0.22 um inside the
30 um limit, because that group stands at the center of the ring node's
registers and no other group is nearer.

Release and hand-off
--------------------

On the same build at commit 8b476aa, which adds the figures that the sign-off
runs recorded in ``runs/signoff.csv``, ``make release`` (11:45 to 12:46 UTC)
and ``make handoff`` (11:45 to 11:46 UTC, beside it) passed:

.. code-block:: text

   SIGNOFF PASS twe_lane_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS holm_twe_spares: 31 passed; not applicable: antenna, rebuilt, faults
   handoff: PASS, 28 files in build/handoff/MANIFEST.txt, commit 8b476aa07d42ab2759e6359f1d716ddf0aad5cde

The manifest names no open item. The hand-off's lane LEF equals release
1.0's and its top LEF release 1.1's (``cmp`` on that build), and its GDS
carry the base's checksums. Continuous integration passed 12 of 12 steps in
901 s in a fresh clone of commit 62af5cf with an empty ``HOME``, beside the
sign-off run.
