Flat timing across the levels
=============================

Sign-off times the top with the lane's timing views. This record is the
run of ``make check-flat`` in ``make own-checks`` on the routed build of
commit a87903a, in which every lane instance carries the routed lane's
netlist and parasitics (``scripts/flat_timing.tcl``, one corner and one mode a
session). All four sessions pass, each in about 25 s. A first run on the
build of commit 706ba47, before the top's hold ECO, is compared below.

Slack
-----

=====  ======  ========  ========  ========================  ========================
mode   corner  setup     hold      worst setup across the    worst hold across the
                                   lane boundary             lane boundary
=====  ======  ========  ========  ========================  ========================
func   SS      +62.4 ps  +24.9 ps  +138.9 ps                 +51.2 ps
func   FF      +247.8    +8.5      +319.1                    +10.6
shift  SS      +89.2     +24.9     +6,680.1                  +51.2
shift  FF      +579.0    +8.5      +6,828.4                  +10.6
=====  ======  ========  ========  ========================  ========================

The worst setup path at SS is in the top. Inside one lane the worst setup is
+114.5 ps, the figure of the lane timed alone. The worst hold at FF, +8.5 ps,
is inside a lane, against +9.6 ps in the top and +10.6 ps across the lane
boundary.

On the build of commit 706ba47, before the hold ECO, the worst hold at FF
was +3.7 ps, from the input ``axi_awready`` to ``u_writer.aw_prot[2]``:

.. code-block:: text

   243.6 ^ u_lane6/u_equality.equality_samples[189]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  243.6 ^ input external delay
   ...
   295.7   data arrival time
   292.0   data required time
     3.7   slack (MET)

The constraints count the AXI input delay from the clock arrival at a
reference register near the mean, which each timer picks for itself. Timed
flat, it was a lane register clocked at 243.6 ps. Sign-off took a top
register clocked at the same 243.6 ps and read the path 1.4 ps short, while
the flow, whose reference was clocked at 254.2 ps, read 14.2 ps
(``top_hold_eco.rst``). The ECO put a
buffer in front of the eight loads of input port paths with less than 20 ps,
and this path now has its margin.

Clock across the hierarchy
--------------------------

Arrivals of ``clk`` are early to late with the derates, in ps. The skew is the
spread of the midway arrivals (early plus late, over two) over all 59,946
sinks.

=====================  ==============  ==============
sinks                  SS              FF
=====================  ==============  ==============
top registers (8,226)  385.1 to 469.2  232.6 to 290.1
lane clock pins        223.5 to 235.2  138.2 to 149.8
lane registers         386.3 to 474.1  235.4 to 294.3
tree inside a lane     196.5 to 204.2  116.0 to 124.4
SRAM clock pins (8)    423.3 to 498.2  259.0 to 307.6
skew, all sinks        50.9            39.9
=====================  ==============  ==============

The lanes' mean arrival lies 0.5 ps before to 11.5 ps after that of the
top's registers. The SRAMs are clocked 26 to 37 ps after the top's registers,
since each hangs on the input net of a leaf buffer through a buffer of its own
about 100 um from the leaf. ``ring_clk`` reaches its 92 registers with 1.4 ps
of skew at SS.

Not checked
-----------

The typical corner is not timed flat. The sort of paths into top, lane and
boundary covers the 2,000 worst endpoints of each path group, and only the
worst path through a lane pin is found exactly. Both corners read the same
extraction (the kit's rules have one corner), as sign-off does.
