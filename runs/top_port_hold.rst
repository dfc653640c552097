Top port hold
=============

On the layout of commit a87903a the top's worst hold path at FF was
``axi_awready`` to ``u_writer.aw_address[32]``: +6.8 ps in sign-off, where the
flow's ECO stage had read 20.1 ps. The port budgets count from the clock
arrival at the register nearest the mean arrival of all registers, which the
constraints pick when they are read. Every flow stage read its constraints
before the wires of the tree were priced, so the pick was made on arrivals
without wire delay, and it fell on ``u_tile_reset_sync.holding[1]``, which with
wires is clocked about 15 ps later than the registers near the mean. Sign-off
reads its parasitics first. Every input port path therefore read about 15 ps
more hold in the flow than in sign-off, and the ECO stage's 20 ps margin had
been fitted to that gap.

Diagnosis
---------

The routed top of a87903a was timed again at FF alone, in the flow's session,
with the constraints read once before and once after the wires were extracted,
and in the timer that sign-off uses, on the same parasitics. The path to
``aw_address[32]`` reads:

==========================================  ============================  ===========  ========
session                                     reference register            data start   slack
==========================================  ============================  ===========  ========
flow, constraints read before the wires     ``u_tile_reset_sync``         259.8 ps     20.6 ps
                                            ``.holding[1]``
flow, constraints read after the wires      ``u_drain.u_header``          241.0 ps     6.9 ps
                                            ``.block_b[0]``
sign-off                                    ``u_writer.g_entry[0]``       243.6 ps     6.8 ps
                                            ``.word[223]``
==========================================  ============================  ===========  ========

(The first two rows were read on sign-off's parasitics and on the flow's own
extraction respectively; on the flow's own extraction the first reading is
20.1 ps, as the ECO stage logged.)

The capturing register was not on a late leaf. Its early and late arrivals
are 248.6 and 284.5 ps, against a mean of 262.2 ps for all registers, so it is
clocked 4.3 ps after the mean. The 278 ps that the earlier record compared with
the reference's 244 ps is its late arrival with the 5% derate, against the
reference's early one. The 68 registers behind the AXI inputs stand at the
south center beside their pins (x 308 to 324 um, y 1 to 6 um for the write
address channel), and they are clocked within 5 ps of the mean, so no leaf of
their own is needed.

With the constraints read in the same order, the flow's timer and sign-off's
timer agree on these paths: on the same parasitics, 4,220 input port paths
within 40 ps were compared, and the flow's timer read none of them more than
0.08 ps better.

Fix
---

* The clock tree stage, the routing stage and the ECO stage read the
  constraints again once the wires are priced (placement estimate at the tree,
  global route at routing, extraction after detailed routing and in the ECO),
  so that hold and setup repair count the port budgets from the same reference
  as sign-off.
* The ECO stage times the input port paths in sign-off's timer too, on the
  parasitics that it has just extracted (``flow/port_hold.tcl``), and takes
  its margin from the two readings: the hold margin of the tree and routing
  stages (6 ps), plus the most by which its own timer reads a port path better
  than the other. A path that meets the margin in the flow then meets 6 ps in
  the other timer.
* The tree stage and the ECO stage report the clock arrival of the registers
  behind the AXI inputs against the mean.

Result
------

The layout of the release build (commit 3c811ac, whose DEF and GDS are byte
for byte those of a scratch build of commit 5143cd8's flow) was timed by the
stages and by a sign-off run of its layout checks:

.. code-block:: text

   cts: ... port registers: 68 AXI input registers clocked 178.1 to 260.6 ps at FF, mean of all registers 255.3 ps
   route: FF setup WNS 234.5 ps, TNS 0.0 ps, hold WNS 10.9 ps, TNS 0.0 ps
   eco: 4177 port paths timed in both timers, this one reads them at most 0.1 ps better, so the margin is 6.1 ps
   eco: 0 input port paths below 6.1 ps at FF, the worst at 11.2 ps into u_ring_regs.held_data[30]$_DFFE_PP_/SI
   eco: 0 buffers inserted

The routing stage now repairs the port paths against the same reference as
sign-off, so the ECO stage finds nothing to do. The lowest arrival among the
68 is the W channel's clock gate (``u_writer.u_w_gate``), which sits at the
root of its gated tree and is clocked early on purpose. The registers proper
are clocked 250.1 to 257.4 ps at FF in the ECO session, against a mean of
252.4 ps, so they sit on balanced leaves without a leaf of their own.

===============================  ======================  ==========================
figure                           a87903a                 3c811ac (release)
===============================  ======================  ==========================
reference register, flow (FF)    ``u_tile_reset_sync``   picked on priced wires,
                                 ``.holding[1]``         as in sign-off
worst AXI input hold, flow       20.1 ps                 27.9 ps on sign-off's SPEF
worst AXI input hold, sign-off   6.8 ps                  above 9.7 ps
worst input port hold, flow      14.2 ps before the ECO  11.2 ps (``scan_in[42]``)
worst input port hold, sign-off  6.8 ps                  9.7 ps (``scan_in[42]``)
worst hold at FF, sign-off       6.8 ps                  9.7 ps
worst setup at SS, sign-off      93.1 ps                 54.4 ps
ECO margin                       20 ps, fitted           6.1 ps, measured
ECO buffers                      8                       0
===============================  ======================  ==========================

The sign-off figures of 3c811ac come from ``signoff run --only`` with the
layout, timing and power groups on the scratch build of the same layout,
and from the whole run of ``make signoff`` in ``release.rst``. Sign-off's hold
report lists the worst path of each group only, and no AXI path is among them,
so its AXI figure is given as a bound. The 27.9 ps is the flow's timer on
sign-off's own parasitics.

Setup at SS fell from 93.1 to 54.4 ps on the path from ``axi_wready`` to the
W channel's clock gate (98.7 ps on a87903a). Now that the repair stages read
the true hold of the AXI inputs, hold repair put a buffer behind
``axi_wready`` (``hold20549``, 36.7 ps at SS), and the input buffer went from
SLVT to RVT:

.. code-block:: text

   a87903a   axi_wready (in) 0.9607  input4 (BUFx2 SL) 0.9872  _28742_ 1.0203  ...  ENA 1.1000  slack 0.0987
   3c811ac   axi_wready (in) 0.9490  input4 (BUFx2 R)  0.9883  hold20549 1.0250  _28742_ 1.0563  ...  ENA 1.1397  slack 0.0544

The setup target is zero slack, with the 30 ps uncertainty already in the
clock, so the path keeps 54 ps in hand.

Not checked: the AXI paths in sign-off's own report, beyond the bound above.
