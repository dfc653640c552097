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
