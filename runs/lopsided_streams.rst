Holm-TWE streams of lopsided tiles
==================================

A stream of equal tiles in which one lane is all-distinct (16 color rows) and
the other seven have one color per pixel (4 rows each) makes 48-row blocks.
At one row a cycle it would leave every 48 cycles. The RTL of the release
(frozen at dd2d3d8) leaves every other tile about 31 cycles late, so W is idle
for that long once in every two tiles. The stated throughput targets (36
cycles for one color per pixel, 132 for all-distinct tiles) are not affected.
This record gives the measurement and its cause. The design was not changed.

Runs
----

The runs used a scratch copy of the top testbench with one added test. It
streams 12 equal tiles, the chosen lanes all-distinct and the others one
color per pixel, with AXI never back-pressured, as the ``uniform_stream`` and
``distinct_stream`` runs do, and compares every block with the model. The
mean is taken over the intervals between the last W beats of tiles 2 to 10.
Each run was one simulation of the RTL at 1 ns a cycle, ``+seed=1``. The test
is not part of the committed testbench.

========================  ====  ===================  ===================
distinct lanes            rows  intervals            mean, cycles a tile
========================  ====  ===================  ===================
none                      36    36                   36
0                         48    48, 79 alternating   63.5
7                         48    48, 80 alternating   64.0
3                         48    48, 82 alternating   65.0
0 and 7                   60    60, 68 alternating   64.0
0 to 3, or 0, 2, 4 and 6  84    84                   84
all                       132   132                  132
========================  ====  ===================  ===================

An earlier scratch run gave 65.2 and 64.4 cycles for the lane 0 and the lane
0 and 7 streams. Those means were taken over nine intervals that began and
ended on a long one, (5 x 79 + 4 x 48) / 9 and (5 x 68 + 4 x 60) / 9, and the
intervals themselves are the same.

Cause
-----

Cycle traces of the arbiter's requests, credits and bank state, the lane's
reservation and the writer's reads were printed from the scratch bench. With
lane 0 all-distinct, each period of two tiles is the same, 127 cycles:

1. Bank A opens for tile 4 at cycle 320. For W to run without a gap, tile 4's
   last grant had to come by cycle 367. In cycles 320 to 355 the round-robin
   arbiter gave lane 0 only 5 of 35 grants, one in eight, because the seven
   one-color lanes and the header pairs all had words. By cycle 355 they had
   finished tile 4 and lane 0 was alone with 11 words.
2. A lane alone sends about one word every two cycles. Its store reserves 5
   words, and the loop from an accepted beat to the freed slot is about 10
   cycles (beat at edge 408, ``out_push`` at 413, credit at 414, grant at
   415 and at the lane at 416, slot free at 417, next beat at 418). Lane 0
   had 7 grants in cycles 356 to 367, with 0 credit in each idle cycle.
3. Bank B opens for tile 5 at cycle 368. Round robin gives the words of tile
   5 the same standing as the last words of tile 4. From cycle 368 to 398
   tile 5 took 26 grants, lanes 2 to 7 and header rows 1 and 2, and tile 4
   took 5, lane 0 at one in seven. Its header row 0 came at cycle 398, 31
   cycles late (26 grants to tile 5 and 5 idle cycles). The writer took the
   tile at 407, and W was idle from 379 to 409.
4. Tile 5 then leaves 48 cycles after tile 4, because its one-color words are
   already in, and lane 0 sends its 16 words alone while W is still busy with
   tile 4.

The other streams fail the same way. The late tile lost 27 grants to the next
tile and 5 idle cycles with lane 7 all-distinct, 27 and 7 with lane 3, and 6
and 2 with lanes 0 and 7. With four or more all-distinct lanes the dense lanes
share the grants among themselves and the stream keeps one row a cycle.

Three parts of the RTL combine:

* The arbiter picks among its 12 requesters by round robin alone, with no
  regard for the tile (``rtl/top/twe_drain_arbiter.v``, Pick one requester).
* Each lane and pair moves to the next bank on its own, when its own header
  row is granted, so the next tile's lanes request as soon as the bank rules
  of Holm-TWE specification, Staging and bank release, allow.
* The lane's reservation of 5 words limits a lane that is served alone to
  about 0.5 words a cycle.

The bank rules themselves are not the cause. The region rule and the rule of
8 rows only held the next tile's lanes back while the dense lane had no
credit, which is their purpose, and the writer took each tile in the cycle in
which it was offered.

A trial change
--------------

To confirm the cause, one change was tried in a scratch copy of the RTL and
is not in the design. Requests into the bank of the oldest tile whose header
rows are not all granted win first, with round robin among them, and a flag
moves to the other bank when that tile's fourth header row is granted.

=================  ==================  ================  ===============
distinct lanes     intervals           mean with change  mean as built
=================  ==================  ================  ===============
0                  53, 57 alternating  55                63.5
7                  55, 56              55.25             64.0
3                  55, 60              57.5              65.0
0 and 7            62                  62                64.0
=================  ==================  ================  ===============

The 36-, 84- and 132-row streams were unchanged. The rest of the loss, 5 to
9 cycles a tile, lies in cycles in which the lone dense lane has no credit.
The committed testbench's ``uniform_stream``, ``distinct_stream``,
``power_virus`` and ``random +seed=1`` runs passed on the changed RTL, with
36, 132 and 36 cycles a tile. The random run's 40 tiles ended at 9,035 ns
against 7,575 ns as built. Its stimulus follows the design's timing, so this
is no like-for-like comparison, and a real slowdown there is not ruled out.
The change was not synthesized or timed (it lies on the arbiter's decision
path), and no other seed, the lane bench or another variant was run.

What follows
------------

The claims of Holm-TWE interface, Throughput, and Holm-TWE specification,
Staging and bank release, that equal tiles leave without gaps now name the
streams for which that was measured and give these figures for the others. A
drain that serves the oldest tile first, together with a deeper read-ahead for
a lane that is served alone, would remove most of the loss, and needs the
design review, verification and sign-off of an RTL change. No run of the
committed testbench checks the rate of these streams.

Release 1.1
-----------

Release 1.1 puts the oldest-tile-first rule into the top as the ECO
``drain_order`` (``runs/eco_drain_order.rst``), with four priority searches
side by side instead of the trial's masks ahead of the pick. The testbench's
new run ``test=lopsided_stream`` measures the same streams over tiles 2 to 10
and fails above 58 cycles for one dense lane, 63 for lanes 0 and 7 and 84 for
lanes 0 to 3. It gives exactly the trial's figures on the patched RTL, and it
fails on release 1.0's RTL (``make eco-bench-release``):

=================  =====================  ===============  ===============
distinct lanes     intervals, 1.1         release 1.1      release 1.0
=================  =====================  ===============  ===============
0                  53, 57 alternating     55.00            63.50
3                  55, 60 alternating     57.50            65.00
7                  55, 56                 55.25            64.00
0 and 7            62                     62.00            64.00
0 to 3             84                     84.00            84.00
=================  =====================  ===============  ===============

Seeds 2 to 7 gave the same figures on both RTLs. Lane 3 alone is 0.5 cycles
inside its bound. The deeper read-ahead for a lone lane lies in the frozen
lane and is not part of release 1.1.
