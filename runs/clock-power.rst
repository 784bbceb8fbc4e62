Clock power and hold cells (release 1.2)
========================================

Release 1.1 met every target, but its clock trees drew 3.61 mW in each
partition and 4.08 mW at the top (sign-off, run R26), 18.5 mW flat, about half
of the logic's power, and its hold cells took 6.8% of the partition's cell
area.  Release 1.2 sets 2.7 mW, 3.3 mW and 14.1 mW as targets and hold cells
under 5% at each level and flat, and checks the partition's minimum port
delays.  The plan is in the design plan, section Clocks, subsection Clock
trees.

Result
------

Release 1.2 (run R36, commit 795c1e2, both levels SIGNOFF PASS), against
release 1.1 (run R26); clock power is the sign-off's ``clock_power_mw`` at
typical with the workload's activity, hold cells are the own check's share of
cell area.

=================================  ==============  ==============  ==========
Figure                             R26             R36             Target
=================================  ==============  ==============  ==========
clock power, ``kvc_head``          3.61 mW         1.69 mW         2.7 mW
clock power, ``temuco_kvc``        4.08 mW         3.03 mW         3.3 mW
clock power, flat                  18.5 mW         9.80 mW         14.1 mW
partition tree buffers, levels     608, 8          332, 7          plan
top tree buffers                   1,120           954             plan
hold cells, ``kvc_head``           5,118, 6.8%     1,601, 2.3%     5%
hold cells, ``temuco_kvc``         5,129, 5.4%     4,477, 4.97%    5%
hold cells, flat                   25,601, 6.4%    10,881, 3.0%    5%
flat insertion, slow / fast        476.2 / 297.5   461.4 / 276.2   595 ps
flat skew, slow / fast             63.7 / 43.9     74.4 / 56.0     100 ps
flat setup slow, hold fast         +19.5 / +6.0    +11.6 / +2.5    met
=================================  ==============  ==============  ==========

The partition's tree in R36: the branches reach the flops at 229.0 ps after
the tree, one BUFx3 at the root brings them to 247.6 ps (plan 250 ps), 244.8
ps routed; the chains cross between leaves 882 times (5,166 hops between
leaves in R26).  The top's flops stand 0.2 ps off the partitions' after the
trunk's sizing, and the beat gate is clocked 24.1 ps later by a BUFx6f.

.. image:: kvc_head-clock.png
   :alt: kvc_head's routed clock nets, run R36

The partition's clock nets of R36 as routed, with the macros; the root and
its delay buffer stand at the clock pin in the middle of the south edge.

Causes
------

The tree builder aims its leaves at the libraries' pace, 37.5 ps at the slow
corner, wherever the rows have room.  In release 1.0 the rows around the
densest clusters had none, the leaves ran at 47 ps with 44 flops each, and the
partition's tree had 248 buffers in 5 levels (1.90 mW).  In 1.1 the builder
found room, met 37.5 ps with 15 to 29 flops a leaf, and built 608 buffers in 8
levels, the leaves mostly BUFx16f and BUFx8.  The leaves' internal power and
the wire of the extra levels made the difference.

In 1.1, 3,815 of the partition's 3,818 hold cells on scan hops stood on hops
between flops under two different leaves (5,166 such hops); the 3,221 hops
between flops of one leaf had 3.  The chains are stitched by place before the
tree exists.

Trials after the tree
---------------------

Each trial built the tree on a copy of the placed database and stopped after
the tree and its timing repair; the power is the tree report's estimate at
typical with the workload's clock gate activity (placement parasitics), and
the hold cells are those that the repair after the tree added.  Partition
trials ran on the placement of run R26.

.. list-table:: Partition
   :header-rows: 1

   * - Trial
     - Change
     - Buffers
     - Levels
     - Latency (ps)
     - Hold cells
     - Power (mW)
   * - R26
     - release 1.1: BUFx24 to BUFx4, aim 37.5 ps
     - 608
     - 8
     - 228 to 273
     - 4,271
     - 3.71
   * - A
     - aim 60 ps
     - 475
     - 7
     - 212 to 255
     - 3,499
     - 2.86
   * - B
     - aim 75 ps
     - 433
     - 8
     - 236 to 280
     - 4,076
     - 2.57
   * - C
     - aim 60 ps, BUFx12 to BUFx4
     - 491
     - 6
     - 229 to 277
     - 3,490
     - 2.35
   * - D
     - aim 70 ps, BUFx12 to BUFx4, clusters of 40 within 40 um
     - 460
     - 7
     - 226 to 268
     - 3,526
     - 2.00
   * - G
     - aim 65 ps, BUFx8 and BUFx4
     - 331
     - 6
     - 208 to 258
     - 3,172
     - 1.77
   * - H
     - aim 60 ps, BUFx8 and BUFx4, chains restitched
     - 659
     - 7
     - 247 to 299
     - 1,064
     - 2.12
   * - P3
     - G, one root delay buffer, chains restitched
     - 332
     - 6 and the root delay
     - 248 to 256 (mean 250.5)
     - 817
     - 1.75

At 60 ps the builder made the tree longer and larger with BUFx8 and BUFx4
(H), and at 65 ps shorter and smaller (G); the plan takes G.  The root delay
(one BUFx3) brings the branches from 229.0 ps to the planned 250 ps.
Restitching the chains leaf by leaf cut the hold cells after the tree from
3,172 to 817.

.. list-table:: Top (placements of run R26 for T2 to T8, of the 1.2 partition for T12 to T17)
   :header-rows: 1

   * - Trial
     - Change
     - Buffers
     - Hold cells
     - Power (mW)
   * - R26
     - release 1.1
     - 1,120
     - 4,155
     - 4.22
   * - T2
     - BUFx8 and BUFx4 at 65 ps, boundary skews 20 ps
     - 794
     - 3,506
     - 3.24
   * - T4
     - launching registers at 0 ps
     - 970
     - 4,991
     - 3.30
   * - T6
     - T2 with the 1.2 partition and its budget views
     - 1,022
     - 4,529
     - 3.29
   * - T8
     - capturing registers at 40 ps
     - 1,713
     - 5,569
     - 4.58
   * - T12
     - leaf clusters of up to 40 flops within 60 um
     - 907
     - 3,902
     - 2.94
   * - T13
     - T12 without clusters, BUFx16f added
     - 915
     - 4,511
     - 3.95
   * - T15
     - T12 without the restitch after the tree
     - 907
     - 3,560
     - 2.94
   * - T17
     - T12, launching registers at 10 ps
     - 940
     - 4,278
     - 3.13

The top's builder gave 1,000 to 1,400 buffers at 65 ps with its own
clustering and its partition pins anywhere from 170 to 260 ps; clusters of up
to 40 flops within 60 um (T12) gave the fewest buffers and the lowest power.
At the top the chains already walk each clock net's flops in a run of their
own, and walking them leaf by leaf added hold cells (T15 against T12), so the
top keeps its stitch.  Moving the boundary skews did not pay: 40 ps before
the capturing registers raised the power by half, and 0 or 10 ps after the
launching ones added hold cells.

Full runs
---------

Runs R27 to R35 took both levels to GDS in the working tree; the figures are
the project's own checks on the routed layouts (``make check-cells
hold-causes check-port-budgets``, and from R31 ``check-flat-timing``) and the
tree report.  The partition's layout is the same in all of them (332 buffers,
6 levels and one root delay buffer, 1.75 mW estimated, flops at 247.6 ps after
the tree, hold cells 2.3%).

.. list-table:: Top
   :header-rows: 1

   * - Run
     - Change
     - Power after the tree (mW)
     - Hold cells
     - Minimum port delays
     - Flat setup slow / hold fast (ps)
   * - R27
     - trees as planned, budget views with the outputs' early arcs lowered
       by one offset
     - 2.98
     - 4,597, 4.95%
     - 48 outputs of ``u_head1`` (``ww_data``) held up to 18.5 ps too long
       at slow, 26 up to 4.9 ps at fast
     - not run
   * - R28
     - the early arcs flat at the minimum
     - 3.18
     - 4,882, 5.35%
     - met, closest 15.3 ps
     - not run
   * - R29
     - 8 ps of input margin for hold repair, against 12
     - 3.18
     - 5,390, 5.77%
     - met
     - not run
   * - R30
     - margin 12 again, input registers 10 ps early
     - 3.05
     - 4,965, 5.26%
     - met, closest 9.0 ps
     - not run
   * - R31
     - hold repair on the global routes to 4 ps, against 10
     - 3.05
     - 4,507, 4.91%
     - met, closest 6.8 ps
     - -6.1 / -4.5
   * - R32
     - the top's normal flops brought level with the partitions' flops
     - n/r
     - 4,513, 4.8%
     - met
     - -6.1 / -2.1
   * - R33
     - the mean of every top flop brought level
     - 3.08
     - 4,293, 4.7%
     - met
     - -2.7 / +0.1
   * - R34
     - a BUFx4 before the merger's beat gate (37 ps later)
     - n/r
     - 5,400, 5.8%
     - met
     - +8.2 / +2.7
   * - R35
     - a BUFx6f there instead (24 ps later)
     - 3.09
     - 4,477, 4.97%
     - met, closest 6.7 ps
     - +11.6 / +2.5

From R31 the flat checks ran too.  The trunk's sizing had matched the
tree builder's own balance, which left the top's flops 14 to 20 ps before the
partitions' flops; flat timing, whose mean clock arrival the partitions' flops
set, then read the top's ports 8 ps worse than the top alone.  Sizing the
trunk so that the top's mean flop arrival meets the routed partition's (R33)
left one miss, the merger's beat gate, whose enable comes from ``wr_ready``
with 435 ps of input delay and is checked at the gate's clock pin some 220 ps
before its flops.  A buffer before that pin closed it; 37 ps of shift cost
900 hold cells on the paths into the gate's flops (R34), 24 ps did not (R35).
n/r marks a figure that was not recorded.  The layouts of R35 were confirmed
by ``signoff run --only power,timing`` at each level, each on its own
``--out`` (every power and timing group passed; ``clock_power_mw`` 1.69 mW in
the partition and 3.03 mW at the top), before the release run R36 rebuilt
them from a clean checkout and signed them off whole.

The early arcs of the first budget views kept their slope, so the top's load
put each output 10 to 20 ps later than its minimum, and the top's hold repair
left that much; flat tables fixed it.  A smaller input margin did not save
cells: the repair on the global routes added 1,084 instead of 402, since the
layout moved.  The registers behind the top's data inputs stand under two
clock gates of their own, whose branches came out up to 43 ps after the
reference flop at fast; clocked 10 ps early they need fewer delay cells.  On
the global routes the repair padded hold to 10 ps on estimated wires, which
the routed ECO then found mostly unneeded; at 4 ps there it added 348 cells
and the ECO 11.

Hold cells by cause
-------------------

From ``make hold-causes`` on the routed layouts of the release run of 1.3,
R40 (cells, and area in um2).

==================  ===================  ===================
Cause               kvc_head             temuco_kvc
==================  ===================  ===================
input port          349, 32.8            3,013, 264.4
partition boundary  0, 0                 353, 25.6
scan hop            685, 55.9            148, 8.7
output port         21, 1.5              472, 29.7
other               834, 65.3            205, 12.8
all                 1,889, 155.5, 2.8%   4,191, 341.2, 4.7%
==================  ===================  ===================

Until R40 the script missed every hold cell at a partition's bus pin, since
it looked the pin's direction up by the bus's name where the partition's
abstract names each bit, and it had no class for output ports: both fell
under other.  The figures of earlier runs therefore give the partition
boundary as 0.  In release 1.2 (R36) the partition had 1,601 hold cells
(2.3%: input port 482, scan hop 426, other 693) and the top 4,477 (4.97%:
input port 2,722, scan hop 514, other 1,241).  The top's 544 more than in
run R39 (3,647) come from the routed ECO's 50 ps output margin for the flat
design's hold, on the top's outputs and on the partitions' scan outputs on
their way to them (``u_head0/scan_out[9]`` reaches ``scan_out[9]`` through
one HB3 delay cell and the output buffer).  Release 1.1 (R26) had 5,118 cells (6.8%) in the
partition and 5,129 (5.4%) at the top.  The flat design's hold cells fell
from 25,601 (6.4% of its cell area) in R26 to 10,881 (3.0%) in R36 and stand
at 11,747 (3.3%) in R40.  Most of the top's are on its 1,500 data inputs, whose
minimum delay is 0 ps from the mean clock arrival and whose hold repair keeps
12 ps more for the sign-off's reference flop (``top-hold.rst``).
