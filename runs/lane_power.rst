Lane power recovery (release 1.2)
=================================

The lane is placed eight times in the strip, and the top counts each copy at the
lane's own power at the power virus. This record breaks the released lane's
power down by cause, lists every respin run that decided something, failed ones
too, and gives the respin that release 1.2 keeps. All runs were made on
2026-12-22 from the working tree that became the commit of this record, on four
threads, with release 1.0 and 1.1 rebuilt first to their GDS checksums (lane
``f0b24cb4...``, top ``c544bb0f...``, ECO top ``d6586aca...``).

How power is read
-----------------

Every power figure here is sign-off's own (``signoff run ... --only
power,slack,clocks,goals``): the power virus run of the testbench on the final
netlist, counted from 261 to 585 ns, at TT, on extracted wires. Sign-off writes
the power of each instance into ``power/instances.tsv``.
``scripts/lane_power.py`` (``make power-breakdown LAYOUT=... RUN=...``) sums
that table by cause, from the routed netlist:

- clock network: the buffers and clock gates in the fan-out of ``clk``;
- registers: the flip-flops;
- hold cells on scan links: hold repair cells whose chain ends only on SI pins
  or scan outputs;
- hold cells on inputs: hold repair cells whose chain starts at an input port;
- hold cells on other paths;
- repair buffers: the port buffers and the buffers of slew, load and setup
  repair;
- logic: every other cell.

It stops if the table and the netlist disagree, or if the groups do not sum to
the table's total. Its bad-input cases run in ``make power-cases``. Each layout
stage prints its cells by group (``cts: cells ...``, ``route: cells ...``,
``eco: cells ...``), so a run can be judged by counts at the stage and by power
once routed. The lane flow takes about a minute and sign-off's power about
four, so every run below was judged on power.

Release 1.0
-----------

Sign-off's run on release 1.0's routed lane: 6.680 mW, of which 1.112 mW is
the clock network (``clock_power_mw``), 3.465 mW the flops' own power
(``sequential_power_mw``, mostly their clock pins), and 0.023 mW leakage.

=====================  ======  ========  ======
group                  cells   mW        share
=====================  ======  ========  ======
clock network             462     1.112   16.6%
registers               6,464     3.465   51.9%
hold, scan links        3,609     0.121    1.8%
hold, inputs            1,228     0.395    5.9%
hold, other paths         155     0.026    0.4%
repair buffers          2,673     0.714   10.7%
logic                  10,550     0.849   12.7%
total                  25,141     6.680
=====================  ======  ========  ======

The hold cells on scan links are many but draw little: the flops behind them
seldom switch in the power virus. The hold cells on the tile-buffer inputs
(2.4 ``BUFx2``/``BUFx4`` cells on each of the 512 ``tb_data`` paths) draw
about three times as much, since ``tb_data`` changes every beat. Of the repair
buffers, the ``tb_data`` port buffers draw 0.14 mW, the ``out_data`` port
buffers 0.11 mW and the buffer trees of a few wide, busy selects (``u_packer.fill``
drives 92 of them) 0.40 mW.

The registers' share is not open to clock gating in the layout: the RTL's
14 clock gates already clock 6,419 of the 6,464 flops (counted once, by
tracing each gate's output through the tree's buffers and inverters in
release 1.0's routed netlist, ``build/twe_lane/final.v``). Sign-off's power
follows the gates: in the power-virus SAIF that ``make handoff`` writes, the
gated clock of each of the three FIFO entries toggles 24 times in the window's
324 cycles (12 pulses, against 647 toggles of ``clk``) and that of each
pipeline stage (input, select, pair merge, equality) 287 times (about 143
pulses), and sign-off's instance table of release 1.2's lane gives the FIFO
entries' 1,536 flops 0.09 uW each and the 2,071 stage flops about 1.0 uW each.
So the registers' power is that of the work the virus gives them (all four
were read from the fresh-clone build of commit 4cc0c2e).

Sign-off's clock figures of release 1.0's lane, which the respin's goals keep
within 5 ps: mean arrival at the registers 206.3 ps at SS (``clock_latency_ns``
0.20628) and 122.5 ps at FF (``clock_arrival_clk_func_FF_ns`` 0.12247).

The lane's contract
-------------------

The top's tree was balanced against the released lane, so the respun lane must
keep its mean clock arrival within 5 ps at SS and FF (goals of
``twe_lane_power``) and its timing views' input hold and least clock-to-output
arcs within 5 ps of release 1.0's at SS and FF. ``scripts/compare_views.py``
(``make power-compare-views``) compares the arcs at every index point of the
released tables; it fails on a change beyond 5 ps either way, on a missing pin
or arc and on a view it cannot read, and its bad inputs (a hold value 6.5 ps
later, a clock-to-output 6 ps earlier, a missing pin) fail in ``make
power-cases``, while the same tables on a finer index pass. ``make
power-lef-lane`` compares the respun LEF with release 1.0's byte for byte.

Runs
----

Each run is named as its folder under ``build/power/trials`` and its
sign-off output ``build/signoff/trial_NAME``. "Own lane" runs build the
lane's tree, repair and routing anew from release 1.0's placement
(``flow/power/cts.tcl`` and ``route.tcl``, ``make power-trial-NAME``); "ECO"
runs change release 1.0's routed lane (``flow/power/eco.tcl``, ``make
power-eco-trial-NAME``). The settings are those of ``flow/power/common.tcl``.
Arrival is sign-off's mean at SS and FF; arcs are the largest change that
``compare_views.py`` reads against release 1.0 (on both corners).

==========  ==============================================  =======  ===============  ===========  ===================
run         change                                          mW       arrival (ps)     setup (ps)   arcs, largest (ps)
==========  ==============================================  =======  ===============  ===========  ===================
(1.0)       release 1.0                                     6.680    206.3 / 122.5     125.7        0
lp_t1       own lane, delay cells freed for hold repair     6.259    206.8 / 122.9     127.5        not written
recover     lp_t1 with power recovery, 60 ps kept           6.257    206.3 / 122.5     87.4         not written
slew70      lp_t1, tree slew aim 70 ps (45)                 6.205    206.8 / 122.4     138.2        not written
rvt         slew70, inner flops RVT                         6.046    213.5 / 127.6     117.2        not written
root24      rvt, BUFx24 root                                6.063    215.2 / 129.6     125.0        not written
trunk12     rvt, BUFx12f trunk                              6.075    224.0 / 133.1     121.9        not written
cl32        rvt, BUFx16f trunk, 32 registers a leaf         6.134    220.3 / 133.0     126.6        not written
trunk16     rvt, BUFx16f trunk                              6.081    207.7 / 124.6     130.2        -101 (SS), -30 (FF)
slew90      trunk16, slew aim 90 ps                         6.081    207.7 / 124.6     130.2        not written
port3       trunk16, tb_data port buffers as HB3            6.030    207.8 / 124.6     114.7        -97 (SS), -42 (FF)
port4       trunk16, tb_data port buffers as HB4            5.978    207.9 / 124.6     113.6        -108 (SS), -56 (FF)
keep        release tree, port paths held, scan padding     6.604    206.5 / 122.7     126.3        -30 (SS), +17 (FF)
            redone with delay cells                 
keeprvt     keep, inner flops RVT                           6.391    206.0 / 122.3     113.1        +30 (SS), +23 (FF)
eco1        ECO: inner flops RVT, scan padding redone       6.457    206.1 / 122.3     113.9        -8.3 (SS), -3.7 (FF)
eco3        eco1, links from port registers and their       6.467    206.1 / 122.3     113.7        -3.2 (SS), -3.1 (FF)
            wires kept                 
==========  ==============================================  =======  ===============  ===========  ===================

What each run decided:

- **Delay cells for hold** (lp_t1): the hold repair freed to use
  ``HB1xp67`` to ``HB4xp67`` (RVT) put 4,117 delay cells where release 1.0
  had 4,792 buffers, and the hold cells on inputs fell from 0.395 to 0.084 mW.
  Routing stayed clean (0 markers), so the delay cells stay freed for hold
  repair alone. This is the largest gain, but see the contract below.
- **Power recovery** (recover): ``repair_timing -recover_power 100`` with 60
  ps kept spent 40 ps of setup slack for 0.002 mW; the logic is already of
  small cells. Dropped.
- **Tree slew** (slew70, slew90): an aim of 70 ps in place of 45 saved 0.054
  mW on the clock network; 90 built the same tree as 70.
- **RVT inner flops** (rvt): the 5,431 flops that no port reaches and that
  reach no port as ``SDFHx1_ASAP7_75t_R``. Their clock pins draw 3% less (3.343
  against 3.456 mW) and their slower clock-to-output cut the scan-link hold
  cells from 3,647 to 1,269. The tree that the builder made for them came 7 ps
  later at SS and 5 ps at FF, out of the contract's window.
- **Trunk and root** (root24, trunk12, cl32, trunk16): only a ``BUFx16f``
  trunk brought the arrival back into the window (207.7 / 124.6 ps), for 0.043
  mW more on the tree.
- **Port delay cells** (port3, port4): the ``tb_data`` port buffers as delay
  cells carry the inputs' hold padding themselves; port4 reached 5.978 mW, the
  only run under 6.0. The views of these own-lane runs (trunk16, port3)
  show why none of them can be released: delay cells are slower at SS than the
  buffers they replace, and the new tree and repairs clock the port registers
  and size the port buffers anew, so input hold arcs move by up to -56 ps and
  the least clock-to-output by up to -35 ps at FF (in trunk16 already -30 ps),
  against the contract's 5 ps. A tree of the respin's own cannot keep the port
  registers' arrivals within 5 ps one by one.
- **Release tree kept** (keep, keeprvt): starting from release 1.0's tree
  stage with the port paths held still moved the arcs by 17 to 30 ps, since
  routing and its repairs were done again.
- **ECO on the routed lane** (eco1, eco3): release 1.0's routed lane, its
  tree, wires, port buffers and port padding kept, with the inner flops made
  RVT (same footprint, no new wire), the hold buffers taken off 3,595 scan
  links and the links padded again with delay cells, and only the relinked and
  new nets routed again. In eco1 the relinked nets included the links out of
  port registers, whose rerouted wire moved an ``out_data`` clock-to-output by
  8.3 ps at SS; eco3 keeps those links and their wires, and every arc stays
  within 3.2 ps.

The respin of release 1.2
-------------------------

Release 1.2's lane is eco3's (``make power-final-lane``): ``flow/power/eco.tcl``
on release 1.0's routed lane, ``flow/power/finish.tcl``, and the release's view
script. Sign-off's power at the power virus:

=====================  ======  ========  ======
group                  cells   mW        share
=====================  ======  ========  ======
clock network             462     1.104   17.1%
registers               6,464     3.351   51.8%
hold, scan links        1,423     0.035    0.5%
hold, inputs            1,228     0.395    6.1%
hold, other paths         155     0.025    0.4%
repair buffers          2,673     0.713   11.0%
logic                  10,550     0.844   13.0%
total                  22,955     6.467
=====================  ======  ========  ======

(The cell counts of this table are the breakdown of run eco3; the release run's
figures are in ``runs/release_1_2.rst``.)

It misses the goal of 6.0 mW by 0.47 mW. What the goal needs lies where the
contract holds the lane: the hold cells on the tile-buffer inputs (0.395 mW),
which the spec's input budget (data at the mean clock arrival, no hold budget)
calls for and whose delay at SS and FF the input hold arcs fix; the port
buffers (0.25 mW); the tree (1.10 mW), whose arrival at each port register the
arcs fix; and the flops' clock pins. Inside the contract, the scan links and
the inner flops gave 0.21 mW. The goal stays open in ``signoff/pending``, and
the top's power goal of 153.2 mW, which counts each lane at its own run, with
it.

Not tried: a padding chain for each input path that mixes delay cells and
buffers so that its delay at both SS and FF stays within the contract (about
0.15 mW by the cell counts, not enough alone); smaller leaf buffers for leaves
that clock inner flops alone.
