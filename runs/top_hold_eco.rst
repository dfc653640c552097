Top hold ECO
============

The whole sign-off run of the top on the layout of commit 706ba47 passed
every check but ``slack``. Hold at FF missed by 1.4 ps on five paths from
the AXI input ``axi_awready`` into the AXI writer's address registers, in
both modes:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 1106 s
         fail hold/func/FF: -0.00141 ns (at least 0), axi_awready to u_writer.aw_prot[2]$_DFFE_PP_/D; 5 of 21891 endpoints miss, by 0.006203 ns in all
         fail hold/shift/FF: -0.00141 ns (at least 0), axi_awready to u_writer.aw_prot[2]$_DFFE_PP_/D; 5 of 21891 endpoints miss, by 0.006203 ns in all

The routing stage had read 10.6 ps of hold at FF on the whole top, and a
session with the fast corner alone read 14.2 ps on this path. Both time the
path from the port to the register alike (51.8 ps in sign-off, 52.1 ps in
the flow). They differ in where the input delay starts. The constraints
count it from the clock arrival at a reference register near the mean of
all arrivals, which each tool picks for itself:

=========================================  ==========================  ==================
timer                                      reference register          its early arrival
=========================================  ==========================  ==================
sign-off                                   ``u_writer.g_entry[0]``     243.6 ps
                                           ``.word[223]``
flow, FF alone                             ``u_tile_reset_sync``       254.2 ps
                                           ``.holding[1]``
=========================================  ==========================  ==================

The capturing register ``aw_prot[2]`` sits at the end of a long branch and
is clocked at 278.2 ps, so an earlier reference leaves the short input path
too little hold.

Fix
---

A hold ECO stage (``flow/eco.tcl``, commit 29d3642) now runs on the routed
top before fill. It times the top at FF alone on extracted wires, finds every
path from an input port with less than 20 ps of hold, puts a BUFx2 in front
of each such load pin, and routes the changes in an incremental session. The
20 ps cover the 10.6 ps between the two references with room for the
reference to move. On the layout of commit 706ba47 it found 8 paths (5 to
the registers that failed and 3 more from ``axi_awready`` and
``axi_wready``), inserted 8 buffers in one round and routed them without
markers:

.. code-block:: text

   eco: 8 input port paths below 20 ps at FF, worst 14.2 ps
   eco: round 1 leaves 0 input port paths below 20 ps
   eco: 8 buffers inserted after 9 s
   eco: 0 router markers and 0 wiring faults
   eco: FF hold WNS 10.6 ps, 0 input port paths below 20 ps after 24 s

Result
------

The steps of ``make signoff`` on commit a87903a, with ``--record`` on each
sign-off run, rebuilt both levels, with the same 8
buffers from the ECO stage, and signed off the lane and then the top:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 481 s
   figures: ... power_mw=151.82 period_ns=1 setup_slack_ns=0.0931 hold_slack_ns=0.006783 ...
   SIGNOFF PASS holm_twe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ============  ============
figure                     706ba47       a87903a
=========================  ============  ============
hold at FF, sign-off       -1.4 ps       +6.8 ps
setup at SS, sign-off      +93.1 ps      +93.1 ps
failing hold endpoints     5             0
top cell area              8,034.8 um2   8,035.4 um2
=========================  ============  ============

No hold path misses. The worst hold path is still a port path,
``axi_awready`` to ``u_writer.aw_address[32]`` at +6.8 ps, which the flow
read at 20.1 ps, just over the stage's margin, so sign-off and the flow still
differ by about 13 ps on these paths. The worst setup path lies elsewhere
(``u_drain.u_header.rows_a[31]`` to ``block_a[6]``), and the buffered paths
did not become worse than it.

The whole run's checks, in the order in which they ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  placement    4 of 4 items passed, 251 s
   PASS  grid         7 of 7 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 306 s
   PASS  bench        15 of 15 items passed, 342 s
   PASS  macros       11 of 11 items passed, 367 s
   PASS  rtl          7 of 7 items passed, 415 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  parasitics   3 of 3 items passed, 480 s
   PASS  electrical   13 of 13 items passed, 480 s
   PASS  slack        42 of 42 items passed, 481 s
   PASS  corners      11 of 11 items passed, 481 s
   PASS  power        4 of 4 items passed, 486 s
   PASS  gatesim      22 of 22 items passed, 876 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  routing      5 of 5 items passed, 1837 s
   PASS  clocks       16 of 16 items passed, 2231 s
   PASS  exceptions   3 of 3 items passed, 2231 s
   PASS  constrained  19 of 19 items passed, 2231 s
   PASS  sdc          23 of 23 items passed, 2238 s
   PASS  mutants      2 of 2 items passed, 3036 s
   PASS  drc          3 of 3 items passed, 3415 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS holm_twe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not checked
-----------

Sign-off's DRC draw covered 208 of the die's 1,040 windows, and 346,843
markers of 16 rules that stock blocks break too were not judged. Paths
through an SRAM rest on its typical-only timing view, and the power and drop
count the SRAMs at their Liberty power plus 5 mW each and the lanes at their
own run's power, so those figures are estimates, as sign-off notes.
