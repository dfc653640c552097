Runs
====

This folder keeps one row for each run of the flow that you can refer to, and a
short record of each run that decided something. A run is named by the commit
it was made from. Slack is the worst setup slack at the slow corner in ps, from
the synthesis estimate (ideal clocks, wires by fan-out, no buffer trees) or from
placement parasitics. Area is the cell area in um2 and includes the SRAMs where
a level has them at synthesis. A dash means that the stage did not measure the figure.

Table of runs
-------------

=====================  ===================  ================  =========  =========  ======  ========  =====  ========  ======
run                    id                   stage reached     WNS (ps)   TNS (ps)   hold    overflow  DRC    area      cells
=====================  ===================  ================  =========  =========  ======  ========  =====  ========  ======
lane depth 1           4ded243              synthesis         -9.0       -9.0       --      --        --     2,500.5   15,730
lane depth 2           4ded243              synthesis         17.1       0          --      --        --     2,677.2   16,087
lane depth 3           4ded243              synthesis         27.1       0          --      --        --     2,891.3   17,089
top                    3429295              synthesis         -237.6     -10,939    --      --        --     14,693.4  22,665
lane depth 2           4ded243              global placement  136.6      0          --      0.099     --     3,287     18,844
top                    3429295              global placement  -428.6     -39,602    --      0.092     --     6,638     45,676
lane depth 3           dd2d3d8              placement         141.3      0          --      --        --     3,568     19,338
top                    dd2d3d8              placement         54.6       0          --      --        --     5,786     33,352
lane depth 3           590dde1              sign-off          122.9      0          6.5     0         0      3,989     24,701
top                    177c3e5              sign-off          51.0       0          10.3    0         0      --        --
top, M9 at 8 um        8f5928d              power, ir, slack  43.1       0          10.3    0         --     --        --
top, M8 and M9 2 um    706ba47              sign-off          93.1       0          -1.4    0         0      8,035     --
lane depth 3           706ba47              sign-off          123.9      0          8.0     0         0      4,013     25,191
lane depth 3           a87903a              sign-off          123.9      0          8.0     0         0      4,013     25,191
top, hold ECO          a87903a              sign-off          93.1       0          6.8     0         0      8,035     --
lane depth 3           10ec444              sign-off          125.7      0          8.0     0         0      4,011     25,141
top, port hold         10ec444              sign-off          54.4       0          9.7     0         0      8,119     --
lane depth 3           3c811ac              sign-off          125.7      0          8.0     0         0      4,011     25,141
top, port hold         3c811ac              sign-off          54.4       0          9.7     0         0      8,119     --
lane depth 3           cd26b5c              release           125.7      0          8.0     0         0      4,011     25,141
top, port hold         cd26b5c              release           54.4       0          9.7     0         0      8,119     --
lane depth 3           7c81847              sign-off          125.7      0          8.0     0         0      4,011     25,141
top, ECO drain_order   7c81847              sign-off          49.3       0          9.8     0         0      8,157     --
lane depth 3           7c81847              release           125.7      0          8.0     0         0      4,011     25,141
top, ECO drain_order   7c81847              release           49.3       0          9.8     0         0      8,157     --
lane, power respin     75cf792              sign-off (open)   113.7      0          6.2     0         0      3,834     22,955
top, release 1.2       75cf792              sign-off (open)   49.3       0          9.8     0         0      8,157     --
lane, power respin     75cf792              release (fail)    113.7      0          6.2     0         0      3,834     22,955
top, release 1.2       75cf792              release (fail)    49.3       0          9.8     0         0      8,157     --
lane, power respin     4cc0c2e, fresh       sign-off (open)   113.7      0          6.2     0         0      3,834     22,955
top, release 1.2       4cc0c2e, fresh       sign-off (open)   49.3       0          9.8     0         0      8,157     --
lane, power respin     b92b51c, fresh       release (fail)    113.7      0          6.2     0         0      3,834     22,955
top, release 1.2       b92b51c, fresh       release (fail)    49.3       0          9.8     0         0      8,157     --
lane, grade, own die   efea327, tree        routing           64.9       0          6.8     --        0      --        --
top, release 1.2       de47e06              sign-off (open)   49.3       0          9.8     0         0      8,157     --
lane, 1.1 GHz grade    a72c982              routing           69.8       0          8.1     --        0      --        --
top, 1.1 GHz grade     a72c982              routing           35.0       0          10.9    --        0      --        --
lane, 1.1 GHz grade    a72c982              sign-off (fail)   80.9       0          7.9     0         0      4,042     25,675
top, 1.1 GHz grade     a72c982              sign-off (fail)   42.6       0          10.4    0         0      8,064     --
lane, 1.1 GHz grade    d95933d, fresh       sign-off          80.9       0          7.9     0         0      4,042     25,675
top, 1.1 GHz grade     d95933d, fresh       sign-off          42.6       0          10.4    0         0      8,064     --
lane, 1.1 GHz grade    b321476, fresh       release           80.9       0          7.9     0         0      4,042     25,675
top, 1.1 GHz grade     b321476, fresh       release           42.6       0          10.4    0         0      8,064     --
lane, spare base       4790246, tree        placement         67.8       0          --      --        --     --        20,234
top, spare base        4790246, tree        placement         27.7       0          --      --        --     --        38,251
lane, spare base       4790246, tree        routing           69.6       0          6.2     --        0      --        --
top, spare base        4790246, tree        routing           47.9       0          10.9    --        0      --        --
lane, spare base       38a095a, fresh       sign-off          79.8       0          6.0     0         0      4,064     25,686
top, spare base        38a095a, fresh       sign-off          49.8       0          10.5    0         0      8,202     --
lane, spare base       8b476aa, fresh       release           79.8       0          6.0     0         0      4,064     25,686
top, spare base        8b476aa, fresh       release           49.8       0          10.5    0         0      8,202     --
lane, spare base       0ae70d8, fresh       sign-off          79.8       0          6.0     0         0      4,064     25,686
top, ECO axi_wvalid    0ae70d8, fresh       sign-off          49.8       0          10.5    0         0      8,202     --
lane, spare base       675dd96, fresh       release           79.8       0          6.0     0         0      4,064     25,686
top, ECO axi_wvalid    675dd96, fresh       release           49.8       0          10.5    0         0      8,202     --
lane, spare base       96beee3, fresh       sign-off          79.8       0          6.0     0         0      4,064     25,686
top, ECO axi_wvalid    96beee3, fresh       sign-off          49.8       0          10.5    0         0      8,202     --
lane, spare base       96beee3, fresh       release           79.8       0          6.0     0         0      4,064     25,686
top, ECO axi_wvalid    96beee3, fresh       release           49.8       0          10.5    0         0      8,202     --
=====================  ===================  ================  =========  =========  ======  ========  =====  ========  ======

Hold is not timed before the clock tree is built, and DRC only on a routed
layout, so those columns are empty for the earlier stages. Release rows come
from the whole sign-off runs with the release bars (``make release``). A row
marked fresh comes from a fresh clone with an empty ``build/``. Sign-off
and release rows give sign-off's figures, with hold at FF and the cell area without fill, taps,
lanes and SRAMs, and the lane's cells without fill and taps. The placed cell counts leave out
the tap cells (1,082 in the depth 2 lane and 5,295 in the top on the first
strip, 1,444 and 7,244 on the six-to-one strip) and count each lane and
SRAM of the top as one cell. The top's placed area is that of its own cells,
without the lanes and SRAMs. The top's synthesis timed its paths to the lanes
against guessed pin times, and its placement against the lane's placed timing
view.

Records
-------

* ``axi_wvalid.rst``: release 1.5, the metal-only ECO on release 1.4's
  routed top that lets W lead AW: the failing case, the bench on the base's
  RTL and on the patch, the ECO stage's ties and timing, and the sign-off,
  release and hand-off of release 1.5 from fresh clones.
* ``spares.rst``: release 1.4, the spare-cell base: the placed trial of both
  levels against release 1.3, the spare check and its bad inputs, and the
  sign-off, release and hand-off of the base from one fresh clone.
* ``fast_grade.rst``: release 1.3, the 1.1 GHz grade: its first trial at 909
  ps, the lane's outline kept, and the sign-off runs of both levels.
* ``first_synthesis.rst``: the first synthesis of both levels, the lane's FIFO
  depth and the areas that size the floorplan.
* ``lane_route.rst``: the lane's clock tree, routing, fill and views.
* ``lane_signoff.rst``: the lane's sign-off run, SIGNOFF PASS, with its
  figures.
* ``top_route.rst``: the top's clock tree, routing, fill, views and whole
  sign-off run.
* ``top_ir.rst``: the attempts on the top's VDD drop.
* ``top_placement.rst``: the runs that took the top's placement from -824 ps
  to +55 ps on the six-to-one strip.
* ``top_hold_eco.rst``: the top's hold miss at the AXI inputs and the ECO
  stage that mends it.
* ``flat_timing.rst``: flat timing across both levels, with the clock's
  insertion and skew across the lane boundary.
* ``lane_port_budgets.rst``: the lane's port budgets, derived from the top
  floorplan, and the early sign-off run that holds the lane to them.
* ``top_port_hold.rst``: why the flow read the AXI input hold 13 ps better
  than sign-off, the constraints read on priced wires, and the ECO margin
  taken from both timers.
* ``gds_repeat.rst``: the GDS written without time stamps, and two builds of
  the lane's GDS from one database with one checksum.
* ``mutants.rst``: the six surviving mutants of both levels, and why no test
  of the interface reaches them.
* ``lopsided_streams.rst``: streams of equal tiles with one all-distinct lane,
  in which every second tile leaves late, and the drain arbitration that
  causes it.
* ``release.rst``: ``make signoff`` in one invocation from a fresh clone, the
  release runs of both levels and the hand-off, on the release commit
  cd26b5c, with the earlier attempt and the release candidate 3c811ac.
* ``eco_drain_order.rst``: release 1.1, the functional ECO on the routed top
  that makes the drain serve the oldest tile first, with its timing before and
  after, the frozen figures and its sign-off.
* ``lane_power.rst``: the lane's power broken down by cause, every respin run
  that decided something, and the respin of release 1.2, which misses its
  power goal inside the lane's contract with the top.
* ``release_1_2.rst``: release 1.2's build, checksums, sign-off runs (both
  open at the power goals), before-and-after figures, own checks and
  hand-off, first step by step and then in one ``make signoff`` from a fresh
  clone, with ``make release`` and ``make handoff`` on its build.
