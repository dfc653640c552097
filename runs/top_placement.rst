Top placement timing
====================

The top's first placement on the six-to-one strip (commit 4ecde46) missed
1.0 GHz by 824 ps. This record covers the runs that took it to a met
placement. Every run is ``make place-top`` at the slow corner with placement
parasitics, 5% derates, 30 ps uncertainty and ideal clocks. The lane was the
same in every run (WNS +141.3 ps, 54.3% utilization).

Cause
-----

The worst paths ran from each merge-chain stage's select register to its 512
chain registers:

.. code-block:: text

   Startpoint: u_drain.u_chain6.word_valid$_SDFF_PP0_
   Endpoint: u_drain.u_chain6.chain_out[205]$_DFF_P_
   ... 25 buffers of 20 to 130 ps ...
   -823.9   slack (VIOLATED)

One inverter of that select tree stood in the north strip at y = 123 um, far
from the band below 24 um. The placer keeps every cell that is not in a region's
group out of the region, and each chain stage's group held only its registers.
The stage's muxes and select buffers were pushed over the lane and legalized
into the nearest free rows, which were those of the north strip. Repair's new
buffers belong to no group and met the same fate (run 1).

A second miss was a crossing. The clk-domain register logic decoded the ring
node's held request word through several levels into ``u_sequencer``, which
missed the 1.0 ns bound by 70 ps. A third was ``axi_awready``, which arrives
500 ps into the cycle and fanned out to about 150 enables of the burst splitter.

Fixes
-----

* Each chain stage's group takes its lane's reset register and every gate whose
  loads all lie in the group.
* A hard blockage keeps the north strip free during global placement. The north
  port buffers, and each gate that alone drives an output buffer, are pulled
  under their pins before the timing-driven placement, held there and kept from
  repair. Regions and the blockage are removed before repair and legalization,
  so repair buffers are legalized where they are needed (largest displacement
  25 um, against 258 um before).
* The chain select is registered once per 64-bit slice.
* The ring registers copy the write flag, address and data into clk-domain
  registers on the first cycle of the synchronized request and decode from the
  copy, so the crossing is a plain capture.
* The burst splitter loads the AW register or a skid register from registered
  state, so ``axi_awready`` only chooses between holding and loading.
* The arbiter counts the credit of lanes 3 and 4 in the cycle it arrives. The
  top bench's new check of each lane's 16-cycle read found that these lanes,
  whose grants pass the longest pipelines, took 17 cycles with a round trip of
  7 edges. Round trips are now 4, 5, 6, 6, 6, 6, 5 and 4 edges.

Runs
----

===  ======================================================  ========  ==========  ============================================
run  change                                                  WNS (ps)  TNS (ps)    worst path after the run
===  ======================================================  ========  ==========  ============================================
0    baseline                                                -823.9    -58,571     chain 6 select to its chain registers
1    groups take their own logic, plus a center region       -1225.5   -308,900    W data out of the center region to the edge
2    no center region, regions removed before repair         +77.1     0           ``tb_ready`` through the rebuilt reset gate
3    RTL: select copies, request capture, AW queue           +23.9     0           ``tb_ready[7]`` buffered in global placement
4    port buffers and their gates held during placement      +97.6     0           synthesis misses the AW output mux by 14 ps
5    AW register and skid register                           +84.9     0           burst splitter, 18 levels
6    arbiter takes the arriving credit of lanes 3 and 4      +54.6     0           burst splitter ``burst_rows``
===  ======================================================  ========  ==========  ============================================

Run 6 is the committed state. Its crossings have 761 ps of slack against the
1.0 ns bound, and the reset bounds 602 ps. Every bench run passes, with
``top_lane_read_cycles 16``, ``uniform_tile_cycles 36`` and
``distinct_tile_cycles 132``.

Not checked
-----------

Hold, the clock tree and routing are not in these runs, so every figure rests
on ideal clocks and placement parasitics. The lane enters as its placed timing
view. The burst splitter is the tightest path left and is the first to
restructure if the clock tree takes margin.
