Lane port budgets
=================

The lane is timed alone, so its ports get budgets that the top floorplan makes
true. Each budget counts from the mean clock arrival at the lane's registers,
as the top's do at the top. The top balances its clock trunk to the lanes'
insertion delay, so the two means line up. The budgets stand in the lane's
constraints and in the lane's sign-off configuration, which the specification
leaves open for a hardened block.

Derivation
----------

=====================================  =========  ======  ================================================
ports                                  direction  budget  from
=====================================  =========  ======  ================================================
``tb_valid``, ``tb_data``              in         500 ps  the top's 450 ps, its port buffer in the north
                                                          rows and the short wire down to the lane's north
                                                          edge (about 50 ps)
``tb_ready``                           out        500 ps  the top's 450 ps plus the same buffer and wire
``out_grant``, ``out_grant_mask``      in         250 ps  a grant register in the south band 30 to 100 um
                                                          away: clock to output, about 60 ps of wire and
                                                          buffer, and clock skew
``out_*`` outputs                      out        300 ps  the chain register 30 to 100 um away: wire and
                                                          buffer, the merge gate and setup
``rst_n``                              in         300 ps  a top register in the south band, with a wider
                                                          fan-out than a grant
``scan_in``, ``scan_out`` in func      both       500 ps  the chain ends sit beside the tile-buffer pins
``scan_in``, ``scan_out`` in shift     both       3 ns    the top's scan budget
=====================================  =========  ======  ================================================

At 1 ns with 30 ps of setup uncertainty and a 5% derate, the lane keeps about
420 ps after a tile-buffer input, 660 ps for the grant fan-out and 640 ps after
its output registers. Every port is driven by ``BUFx2_ASAP7_75t_R`` and every
output carries 4 fF, as at the top.

The 1.1 GHz grade
-----------------

The grade's lane sits in the same top floorplan, with the same port buffers
and wires, so each budget is derived again from the same parts at 909 ps:

=====================================  =========  ======  ================================================
ports                                  direction  budget  from
=====================================  =========  ======  ================================================
``tb_valid``, ``tb_data``              in         460 ps  the top's 410 ps (45% of 909 ps, rounded up),
                                                          its port buffer and the wire down to the lane's
                                                          north edge (50 ps, as at 1.0 GHz)
``tb_ready``                           out        460 ps  the top's 410 ps plus the same buffer and wire
``out_grant``, ``out_grant_mask``      in         250 ps  unchanged: a grant register's clock to output,
                                                          wire, buffer and skew do not scale with the clock
``out_*`` outputs                      out        300 ps  unchanged: wire, buffer, merge gate and setup
``rst_n``                              in         300 ps  unchanged
``scan_in``, ``scan_out`` in func      both       460 ps  the tile-buffer budget, as before
``scan_in``, ``scan_out`` in shift     both       3 ns    the top's scan budget, unchanged
=====================================  =========  ======  ================================================

The drain side's budgets are the top's own delays, so the lane takes the
whole of the shorter cycle on those ports: at 909 ps it keeps about 570 ps
for the grant fan-out and 550 ps after its output registers. In release
1.1's flat timing the worst setup across the lane boundary was +138.9 ps
(``runs/flat_timing.rst``), so the top's side of these ports has about 48 ps
in hand at 909 ps before the grade's own layout. The constraints compute the
tile-buffer budget as the top's plus 50 ps, so both grades read one rule, and
``signoff/twe_lane_fast.toml`` holds the lane to these figures.

Early sign-off
--------------
Early sign-off
--------------

``make early-lane`` holds the placed lane (commit 4ded243, depth 2) to these
budgets in both modes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 2 s
   PASS  exceptions   3 of 3 items passed, 57 s
   PASS  constrained  19 of 19 items passed, 57 s
   PASS  sdc          20 of 20 items passed, 57 s
   figures: timed_endpoints=24878 exceptions=2 excepted_endpoints=0

The same run on the top's synthesized netlist and on its placed layout passed
lock, exceptions, constrained and sdc as well. Whether the top meets its side
of each budget is known only from flat timing across both levels, which has
not been run.
