First synthesis
===============

The first synthesis of both levels sets the lane's FIFO depth and the areas from
which the floorplan is sized. Both levels were synthesized at the slow corner
(SS, LVT) with the registers kept under their RTL names, as ``make synth-lane``,
``make synth-top`` and ``make synth-lane-depths`` do. The lane RTL is that of
commit 4ded243 and the top RTL that of commit 3429295.

Lane FIFO depth
---------------

The lane was synthesized at ``LANE_FIFO_DEPTH`` 1, 2 and 3, set by a parameter
override in synthesis only. The lane bench's ``uniform_read`` run and the top
bench's stream runs were then run with the depth changed in a scratch copy of
the RTL.

=====  ======  =========  ===========  ==========  ===================  ====================
depth  cells   registers  area (um2)   slack (ps)  lane uniform read    top streams (36/132)
=====  ======  =========  ===========  ==========  ===================  ====================
1      15,730  5,438      2,500.5      -9.0        18 cycles, fails     36 and 132
2      16,087  5,950      2,677.2      17.1        16 cycles            36 and 132
3      17,089  6,464      2,891.3      27.1        16 cycles            36 and 132
=====  ======  =========  ===========  ==========  ===================  ====================

The read column was measured by the lane bench of that time, whose drain
granted each word one edge after its credit. Depth 1 reads a uniform tile in
18 cycles even so, against 16, and is out. Of depths 2 and 3, depth 3 lies
nearest the plan's 28,000 cells, and it is the choice, and the RTL default is
now 3. The later lane bench grants with round trips of up to 6 edges, which the
interface allows and the top's drain needs for lanes 3 and 4. There depth 2
reads the tile in 19 cycles and fails, and depth 3 reads it in 16. Each
step of depth adds one 512-bit word, that is 512 flops and 180 to 210 um2.

Every depth lies far below the planned 28,000 cells. At depth 2 the lane holds
5,950 flops against the 5,400 planned, and about 10,100 other cells against the
22,000 planned, 4,079 of them inverters. Wide AND-OR cells carry most of the
logic (AO32x1 2,453, OAI22x1 812, OA332x1 723).

Top
---

The top was synthesized with ``twe_lane`` as a black box, so its paths to the
lanes were timed against guessed pin times.

===========  =========  ==================  =========================  ==========
cells        registers  area (um2)          area without SRAMs (um2)   slack (ps)
===========  =========  ==================  =========================  ==========
22,665       8,171      14,693.4            3,685.8                    -237.6
===========  =========  ==================  =========================  ==========

The worst paths start at ``axi_awready``, which arrives 500 ps after the clock
and drives the enables of the AXI writer's burst address through two gates
with 92 and 60 loads, then four levels of logic:

.. code-block:: text

   500.0000   500.0000   input delay and latency
   129.9081   680.2998 ^     92    72.9731   _29419_/A -> Y (OR2x4_ASAP7_75t_L)
   172.9511   853.2509 v     60    50.1672   _29420_/A -> Y (INVx2_ASAP7_75t_L)
            1199.7521   arrival at u_writer.burst_address[7]$_DFFE_PP_/D
             962.1036   required

Synthesis leaves such fan-out to the placer's buffers, and its own estimate,
which counts them, called the clock met with 29 ps to spare. A register on
``axi_awready`` ahead of these enables would remove the path. After global
placement the top misses by 428.6 ps (TNS -39,601.5 ps), on paths into the
drain's chain registers (``u_drain.u_chain5.chain_out[99]``) rather than on
the AXI writer.

Floorplan sizes
---------------

The floorplan sizes the lane from its synthesized area with every flop counted
as a scan flop (0.073 um2 more each) and the tap cells, at 52% utilization in
428 rows (115.56 um).

=======================  ==========  =====================  ==========================
level                    area (um2)  with scan flops (um2)  core at 52% (um)
=======================  ==========  =====================  ==========================
lane, depth 2            2,677.2     3,111                  52.8 x 115.6
lane, depth 3            2,891.3     3,363                  about 57.0 x 115.6
top cells, no SRAMs      3,685.8     about 4,281            set by the lanes and SRAMs
=======================  ==========  =====================  ==========================

The lane comes out 53 to 57 um wide instead of the planned 78 um, so the strip
shrinks from about 885 um to about 675 um (674 x 147 um with depth 2).
The placed lane at depth 2 reached 54.5% utilization after port buffers and
repair.

Not checked
-----------

The top bench and lane bench ran at depths 1 and 3 in the simulator only, not
through sign-off. No depth was taken through layout except depth 2.
