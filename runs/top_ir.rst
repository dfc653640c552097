Top IR drop
===========

The top's static drop is measured by sign-off at the power virus's own power,
fed at the bump sites (``power.sources``), against the top's share of 1.9% per
rail. The lanes and SRAMs enter as macro power (110.5 mW of the top's 151.1
mW in attempt 3). Attempts 1 to 4 rebuilt the top from its grid stage and ran
``signoff run signoff/holm_twe.toml --only power,ir,slack``. Attempt 5 comes
from the whole sign-off runs that followed it.

Attempts
--------

=======  ==================================================  ==========  ==========  =================
attempt  grid                                                VDD drop    VSS drop    setup at SS
=======  ==================================================  ==========  ==========  =================
1        M9 at 12.5 um a net, one feed point a bump          3.39%       4.43%       +51.0 ps
2        the same, five feed points on each strap under      3.07%       1.79%       +51.0 ps
         the pad
3        M9 at 8 um a net, two straps of each net under      2.13%       1.83%       +43.1 ps
         every pad
4        M8 at 8 um and M9 2 um wide                         not read    not read    +89.6 ps
5        M8 and M9 2 um wide at 6 um a net, two or three     1.16%       1.08%       +93.1 ps
         straps of each net under every pad
=======  ==================================================  ==========  ==========  =================

Attempts 1 and 2 come from the whole sign-off run of commit 177c3e5 and its
rerun of ``power`` and ``ir``, attempt 3 from commit 8f5928d, and attempt 5
from the whole sign-off run of commit 706ba47 (151.8 mW).

Cause
-----

The bumps stand on two rows at 47 and 97 um from the south edge, 50 um apart,
with VDD and VSS alternating. With straps of one net 12.5 um apart, a 16 um pad
held one VDD strap but two VSS straps, which is why VDD read almost twice
VSS's drop in attempt 2. At 8 um every pad holds two straps of its net. The
worst point of both rails was then at the south edge under the center (377.2,
6.75 um), where the clock root, the drain's last stage and the AXI writer draw
their current 40 um south of the nearest bump row. In the grid's resistances
M7, M8 and M9 all have 0.4 ohm a square, so the 1.6 um M9 straps were as thin
as the M7 straps below them, and the current of the center crossed 40 um of
them:

.. code-block:: text

   fail drop/VDD: 2.13 % (at most 1.9), 14.9 mV at clkbuf_leaf_13__13510_ (377.19, 6.75)
   pass drop/VSS: 1.8256 % (at most 1.9), 12.8 mV at clkbuf_11_8__f_clk (360.72, 10.8)

A fourth attempt set M8 to 8 um a net and M9 to 2 um, the layer's widest.
Its routed top met setup by 89.6 ps at SS, but the power virus run failed on
its final netlist (``tile 1 row 0: W data bits 256+:64 are 60abd82a0c62d217,
expected 0000000000000000`` at 154 ns), so no drop was read.

Fourth attempt's failure
------------------------

The grid did not cause it. Sign-off's equivalence check on that layout
found one SRAM clock pin changed:

.. code-block:: text

   fail macros: 1 of 5296 macro inputs differ from the synthesised netlist: u_staging.u_ram_b2.u_sram/clk

The clock tree stage takes the SRAM clock pins off the clock before the tree
is built and hangs each on the input net of the nearest leaf buffer. On that
placement the nearest leaf to ``u_ram_b2`` was ``clkbuf_leaf_16__13511_``, a
leaf behind a clock gate, so the SRAM was clocked only while that gate was
open. Every gate-level run failed in the same way (11 of 22 items of
``gatesim``). Commit ff1c24e takes only leaves whose buffer chain leads back
to the SRAM's own clock net, and the stage stops if there is none.

Fifth attempt
-------------

The top routes no signal above M7, so M8 and M9 can carry as much metal as
their rules allow. Commit 59bb615 fills both with straps of the widest 2 um
at the 1 um spacing that straps of that width need, 6 um a net, so each net
covers a third of each layer and every bump pad holds two or three straps of
its net (200 feed points a net).

A first run of ``power`` and ``ir`` on this grid read 1.13% VDD and 1.06% VSS
at 104.2 mW. That power had the SRAMs but not the lanes: the lane's own
power is taken from its sign-off report only where the report belongs to
the lane's GDS, and the lane had been rebuilt, with a new GDS, since its
report was written. The figures below are from the whole sign-off run that
followed, with the lane signed off first on the same build.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1573 s
   drop/VDD: 1.1556 % (at most 1.9), 8.09 mV at u_writer.w_data[202]$_DFF_P_ (387.531, 5.67)
   drop/VSS: 1.083 % (at most 1.9), 7.58 mV at clkbuf_13_14__f_clk (367.2, 18.36)

Both rails now hold the top's share with 0.74 and 0.82 points to spare. The
worst point stays at the south edge under the center. With the lane's own
drop (0.099% VDD, 0.102% VSS in its run of the same commit), the total at
1.25 times the power virus's power is 1.57% on VDD and 1.48% on VSS, against
3% (``make check-ir``). The grid took no signal tracks, since the top routes
nothing above M7, and the whole run's DRC check passed on it.

Release build
-------------

The release candidate's build (commit 3c811ac, ``make signoff`` in a fresh
clone) has the same grid, and the release build of commit cd26b5c gave the
same layout and the same drop. The power virus now streams two tiles past its window, so the lanes
read through the whole window, and the lane's own power rose from 5.89 to
6.68 mW and the top's from 151.8 to 158.4 mW:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   drop/VDD: 1.104 % (at most 1.9), 7.73 mV at clkbuf_0__13510_ (399.114, 10.53)
   drop/VSS: 1.0817 % (at most 1.9), 7.57 mV at clkbuf_leaf_2__13510_ (339.498, 4.32)

The hot spot is the south center, under the drain's last stage and the AXI
band, 40 um south of the nearest bump row. It was cleared by straps and vias:
M8 and M9 filled with 2 um straps at 6 um (fifth attempt), each joined to the
layer below by via arrays at every crossing. The worst point of each rail is
now a clock buffer of the AXI writer's gated W data tree, with the tree's
other buffers beside it. At 1.104% and 1.082% against the top's share of
1.9%, the clock buffers there were not spread further. Timing in both modes
after the grid, from the same release run: setup +54.4 ps at SS and hold
+9.7 ps at FF in ``func``, setup +116.0 ps and hold +9.7 ps in ``shift``,
with no miss at any corner.

The IR maps of both levels at this load, with the worst point of each rail
marked, are ``doc/images/holm_twe_ir.png`` and ``doc/images/twe_lane_ir.png``,
drawn by ``make ir-maps`` from the candidate's sign-off runs. ``make handoff``
drew them again from the release run's reports, and they are the same bytes.
