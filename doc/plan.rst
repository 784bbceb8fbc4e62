Design plan
===========

Temuco-KVC is the KV-cache eviction scorer and compactor of an LLM inference
accelerator.  One block sits beside each HBM3E stack's attention engine.  During
the value pass it takes the softmax weights of 16 tokens for each of four heads
every cycle and accumulates them into a score for every cached token.  At the
end of a segment it keeps a configured budget of the highest-scoring tokens
plus a recent window, packs their scores in place and copies their K/V entries
into dense 4 KB pages.  The ports, commands and results are specified in the
interface specification.  This document gives the implementation: units,
memories, floorplan, clocking, budgets and test.

The block is built in ASAP7 from one clock, at two speed grades of one layout
(1.15 GHz, 869.5 ps, and 1.2 GHz, 833.3 ps; section Speed grade), in two
levels.  The partition ``kvc_head`` scores and compacts one head.  It is
hardened once and placed four times (``u_head0`` to ``u_head3``) under the top
``temuco_kvc``, which holds the command decoder, the fan-outs, the page-write
merger and the page allocator.

Units
-----

Partition ``kvc_head``:

===================  ===========================================================
Unit                 Function
===================  ===========================================================
input registers      every port registered where it enters
converters           16 BF16 to 24-bit fixed-point converters, saturating
accumulator          read-modify-write of one row (16 tokens) a cycle, with
                     forwarding from the sum register (distance 1) and from a
                     copy of the row being written (distance 2)
score store          eight 128x64 two-port banks, two tokens a bank
histogram selector   one pass binning candidate scores into 49 bins, then a
                     threshold search that keeps exactly the budget
compactor            a second pass that marks survivors, records the
                     2,048-bit survivor map and packs the survivors in place
K/V mover            four 64-byte read requests a survivor, in new order
staging buffer       two 256x128 macros managed as 128 beat slots
control              configuration, compaction sequence, status
===================  ===========================================================

Top ``temuco_kvc``:

=====================  =========================================================
Unit                   Function
=====================  =========================================================
command decoder        commands, responses, reports, generations, pauses
weight fan-out         west input register, slice registers, ``wt_ready``
read fan-out           routes read responses by tag and serializes them into
                       four 128-bit words a beat
read request arbiter   round robin over the heads, translation through the
                       page map with one cached translation a head
page-write merger      gathers words into beats, takes a page for each new
                       page, drives ``wr_``, matches acknowledgements
page allocator         page map (2048x39), free list (two 256x32), release walk
                       and reset sweep
=====================  =========================================================

Accumulate pipeline
~~~~~~~~~~~~~~~~~~~

The planned latency from the port register to the score write is six cycles,
against the limit of nine in the requirements:

=====  ===================================================================
Cycle  Stage
=====  ===================================================================
1      top input register at the west edge
2      slice register beside the partition
3      partition input register
4      conversion register, row address presented to the score store
5      read data (218 ps after the edge), forward select, saturating add,
       sum register
6      score write
=====  ===================================================================

A read of a row in the cycle in which it is written returns undefined data.
A beat one ahead on the same row is therefore taken from the sum register, and
a beat two ahead from a copy of the written row kept for one more cycle.  The
loop from the sum register through the forward select and the saturating add
back to the sum register is one cycle.

Compaction starts only when every partition's accumulator pipeline is empty.
The engine sends the compaction command nine cycles after its last weight
beat, without a handshake, so the pipeline depth and the pause of the weight
port together decide correctness.  The interlock is proved by bounded model
checking and tested at exactly nine cycles.

Memories
--------

=========================  ===============  =====  ==========  ===========
Macro                      Use              Count  Level       Power (mW)
=========================  ===============  =====  ==========  ===========
``fakeregfile_128x64``     score banks      32     partition   3 each
``fakeram_256x128``        staging          8      partition   5 each
``fakeram7_2048x39``       page map         1      top         7
``fakeram7_256x32``        free list        2      top         2 each
=========================  ===============  =====  ==========  ===========

Every macro sits behind a wrapper with an ICGx4 clock gate at its clock pin.
A clock pin loads about 25 fF, and the gate is sized for the 60 ps clock-pin
slew limit.  The score banks' write masks are tied high, since a word is
always written whole.  Contents are not reset.  After reset the score store and
the page map are cleared by a sweep, and the ports stay not ready
until it ends.  The project's own simulation models of the four macros stand
beside the testbench.  Macro timing is typical only, so a 10% derate applies
to the macros, and figures that rest on it are estimates.

Sizing
------

==============  =============  ==================================================
Level           Cells          Main contents
==============  =============  ==================================================
``kvc_head``    26,000         histogram and compactor about half, accumulator
                               and converters a quarter, about 4,000 flip-flops
``temuco_kvc``  14,000         about 7,000 flip-flops in the weight, read and
                               write paths, arbiters, allocator, decoder
==============  =============  ==================================================

The compaction width ``COMPACT_WIDTH`` (8 to 16) sets the width of the
histogram selector and the compactor.  The first synthesis gave ``kvc_head``
32,445 cells and 9,641 flip-flops at width 16, and 28,295 cells and 8,403
flip-flops at width 8, so the width is 8.  At the top's ports a compaction
then takes 579 to 710 cycles from the acceptance of ``COMPACT`` to its ``OK``
response.  The top has 27,631 cells and 12,260 flip-flops.  Both levels hold
about twice the planned registers: the survivor map (2,048 bits), the
compactor's row buffers, the staging drain buffers, the merger's gather slots
and the read fan-out's hold registers.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a landscape rectangle of 1.6:1 at 56% utilization, where
utilization is the standard-cell area of the scan netlist plus the macro area,
over the core.  With F flip-flops at 0.3645 um2 (SDFHx1), N other cells at
about 0.09 um2 and 5,056 um2 of macros, the core area is

   A = (0.3645 F + 0.09 N + 5056) / 0.56

For F = 4,000 and N = 22,000 this gives 15,170 um2, a core of 156 x 98 um.  The
flow derives the outline from the synthesized netlist.  The first synthesis at
width 8 gives 170.6 x 106.7 um, and the top grows to about 398 x 294 um.

The two staging macros (16.72 x 84 um) stand at the west and east edges, flush
with them, pins facing inward.  The eight score banks (8.36 x 33.6 um, all 210
pins on one long side) stand upright along the north edge between them in four
mirrored pairs.  Each pair's pins face a shared channel of about 10 um, with
that pair's adders and sum registers at the channel's south end.  The logic
lies between the banks and the south edge.

All signal pins lie on the south edge, on M3 and M5: the weight slice in the
west half, the K/V words in the east half and ``clk`` in the middle.  The
partition routes on M1 to M6, with its supply pins on M6 straps.

Top
~~~

The top is 385.07 x 284.85 um: a west column of 36.29 um, two partitions of
170.64 um and a vertical channel of 6.48 um across, and a south strip of
62.64 um, two partitions of 106.65 um and a middle channel of 7.83 um up.
Channels are at most 8 um wide.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - south strip
     - ``wt_`` pins on its west edge (M4, M6), the weight input register, each head's slice registers under its column's weight pins, read fan-out, read request arbiter, merger, repeaters of the upper partitions' inputs along its north edge, clock entry in the middle, scan ports
   * - west column
     - ``cmd_`` and ``rsp_`` pins above the strip, the two free-list macros just above the strip with their pins facing each other, page map upright and mirrored so that its pins face east; the command decoder and allocator logic in the strip's west end below them
   * - ``u_head0`` (west), ``u_head1`` (east)
     - lower partitions, pins facing the strip
   * - ``u_head2`` (west), ``u_head3`` (east)
     - upper partitions, pins facing the middle channel, reached over the lower partitions on vertical M7

Over the partitions the top has only vertical M7, so all east-west traffic
runs in the strip.  At the column's edge about 1,180 signals cross: the whole
weight bus and the command, allocator and report traffic.  The strip's
horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 tracks per
um of height.  With a quarter of them taken by supply and local wiring, the
traffic fills at most 70% of the usable tracks when the strip is

   h = 1180 / (0.70 x 0.75 x 36.5) = 62 um

The figure holds only where the whole height is open to M2 and M4, so no
macro stands in the strip: the free lists, which close M1 to M4 over 42 um of
its height, stand in the west column.  The upper partitions' pins are reached
over the lower ones: about 575 signals of each upper partition over 170.64 um
take about 30% of the free M7 tracks once the supply stripes are counted.

Every net between the strip and an upper partition that has one load there
gets one repeater, placed and fixed before global placement: under the pin at
the strip's north edge for an input, and beside the pin in the middle channel
for an output.  The wire between the repeater and the pin is kept from the
repairs, so it runs straight up on M7.  The scan nets between the south edge's
ports and an upper partition get a stronger repeater (BUFx12f) at the same
places, and each ``scan_out`` a second one under its pin at the strip's north
edge, so that both ends of the wire over the lower partition are fixed.
Without them the repairs' repeaters on
these 115 um wires were legalized to the nearest free rows, most often in the
west column, and the nets then ran east along the middle channel.  The nets
with several loads get none (315 of them: the ``ww_`` outputs, which reach
the merger's eight gather slots, and ``rw_slot``), and their first buffer
stands in the middle channel up to 79 um aside of the pin.  For the same
reason each head's weight slice registers stand fixed under their weight pins
in the strip's north part.  The two heads of a column share those rows, so
the registers fill 54 rows from y 43.2 to 57.5 um, and the repeaters stand up
to 9.2 um below the strip's north edge.

Around every macro and partition the flow keeps logic 10 um away with a soft
blockage (its default macro halo), besides the rows cut 2.16 um around them.
That closes the west column above the strip to logic, so the command decoder
and the allocator stand in the strip's west end, and the column holds the
macros, pins and buffers.

Top signals route up to M7.  M8 and M9 carry the top's supply grid, which
reaches the partitions' M6 straps through M7.  Top cells in the channels are
repeaters, hold buffers and clock buffers only.

Channels
~~~~~~~~

Each channel is sized from what it must hold.  The partitions' 2.16 um
keep-outs stand on both sides of it.  The partitions stand on a grid of
0.432 um from the die's origin (the column is 36.288 um), the step at which
sites, M3 tracks and M5 tracks meet, so that the pins of all four copies land
on the top's tracks.

===============  ==========  =======================================================
Channel          Width       Contents
===============  ==========  =======================================================
vertical         6.48 um     the clock trunk's centre buffer (BUFx24, 1.62 um) and
                             its tap cell (0.11 um) in one 2.16 um column of rows
                             between the keep-outs; a hard blockage elsewhere
middle           7.83 um     13 rows (3.51 um) between the keep-outs for the trunk's
                             upper buffer, the upper partitions' two clock leaves and
                             the repeaters on their nets
===============  ==========  =======================================================

The vertical channel holds no logic.  Cells there drew the upper partitions'
nets into it, and with 6 um soft channels the global route overflowed at
146%.  Its width is 2 x 2.16 + 2.16 = 6.48 um, which is 15 steps of the grid.

The middle channel faces the upper partitions' pins.  Their nets climb from
the strip over the lower partitions on vertical M7 and drop to the M3 and M5
pins in the channel, so its horizontal tracks (163 on M4 and 122 on M6) carry
only the short jogs from an M7 track to its pin, plus the trunk's upper arm.
Its rows take the repeaters of those nets, which held 241 um2 (2,118 cells)
in the 12.15 um middle channel of the first full layout.  In 13 rows of 349 um
(1,224 um2) that is 20% of the rows.  Hold cells on the upper partitions'
input paths stand at the launching end, in the strip, where there is room.
The width is the largest under 8 um that keeps the partitions on the 2.16 um
grid on which rows and M4 tracks meet: 114.48 - 106.65 = 7.83 um.

Clocks
------

One clock, ``clk``, enters at the middle of the south edge.  It runs at
869.5 ps (1.15 GHz) or 833.3 ps (1.2 GHz) in mode ``func`` and at 10 ns in
mode ``shift``.  Setup uncertainty is 26 ps and hold uncertainty 8 ps, with 5%
on-chip variation (10% on the typical-only macros).

The top tree is a balanced trunk from the root to the four partition clock
pins, built from placed buffers so that the lower and upper partitions see the
same arrival.  The upper pins are about 235 um from the root.  The top's own
flip-flops are clocked from taps of that trunk at the arrival that the
partitions' flip-flops see.  Inside the partition the flip-flops are balanced,
and the SRAM clock pins are clocked about 40 ps ahead of them.  That gives the
SRAM inputs margin against their 50 ps hold time and gives the read data more
of the cycle.  The partition's abstract carries one clock latency for all four
placements.

==================================================  ==========  ==========
Budget, slow corner                                 Plan        Limit
==================================================  ==========  ==========
root to partition clock pin                         190 ps
partition pin to its flip-flops                     250 ps
insertion delay to any flip-flop or SRAM clock pin  440 ps      595 ps
skew across every flip-flop, flat                   80 ps       100 ps
==================================================  ==========  ==========

Every partition boundary signal is registered on the partition's side, and
every data signal on both sides, so a data path across the boundary is one
wire and at most a buffer or two.  The partition's handshake and status
outputs (``ww_valid``, ``ww_word``, ``rq_valid``, ``sts_ready``,
``sts_pass_done``, ``sts_move_done``, ``sts_score_valid``) pass through the
top's logic before a register.  Hold at the boundary is planned
by skew and not by buffers in the channels.  The top's launching registers
(slice registers, read serializers) are clocked about 20 ps after the
partition's input registers, and the top's capturing registers (merger) about
20 ps before the partition's output registers.  The top's own input registers
(behind ``wt_data``, ``rd_rsp_data`` and the other data inputs) were clocked
10 ps before the others in release 1.2; at 1.2 GHz that early clock costs the
top's input paths setup they do not have, so they are clocked with the others
(section Speed grade).  Hold buffers stay under 5% of cell area in each level
and in the flat design.

Clock trees
~~~~~~~~~~~

The clock trees are the largest single consumer of the logic's power, since
their free-running branches switch twice a cycle.  The targets at typical,
with the workload's activity, are 2.7 mW for the partition's tree, 3.3 mW for
the top's and 14.1 mW for the flat design.

In release 1.0 the partition's tree had 248 buffers in 5 levels and drew
1.90 mW.  In release 1.1 it had 608 buffers (202 BUFx16f, 28 BUFx24) in 8
levels and drew 3.61 mW, 3.42 mW of it in the buffers.  The cause is the tree
builder's slew aim.  It aims the leaves at the libraries' pace, 37.5 ps at the
slow corner, wherever the rows have room.  In 1.0 the rows around the densest
flop clusters had no room, so the leaves ran at 47 ps and drove 44 flops each
(226 leaf buffers).  The netlist of 1.1, synthesized against the planned
latency, placed its flops differently, the builder found room, met 37.5 ps
with 15 to 29 flops a leaf (460 leaf buffers), and needed three more levels
above them.  The buffer list started at BUFx24 and BUFx16f, and the builder
took the large sizes for the leaves, whose internal power is most of the
tree's.  The planned latency itself played no part: it is taken off before
the tree is built.

The partition's tree is planned as follows.

==========================  ===============================================
Item                        Plan
==========================  ===============================================
Buffers                     BUFx8 and BUFx4 (LVT); BUFx24 at the root
Slew aim at the flops       65 ps at slow (about 50 ps at typical, limit 60)
Leaves                      BUFx8 with 20 to 35 flops, within about 20 um
Leaf load                   about 15 to 25 fF: flop clock pins and 15 um of wire
Clock gates                 at levels 4 to 6, each driving its own flops
Levels of buffers           5 to 7 above the flops
Latency of the branches     about 230 ps at slow
Planned latency             250 ps, the rest in one delay buffer at the root
SRAM clock pins             40 ps ahead of the flops, as before
Skew limit of the builder   40 ps
Estimated power             1.8 mW at typical
==========================  ===============================================

In run R36 the tree has 332 buffers (241 BUFx8 leaves with about 23 flops
each), its branches reach the flops at 229.0 ps and a BUFx3 at the root brings
them to 247.6 ps after the tree and 244.8 ps routed (slow).  The estimate
after the tree is 1.75 mW and the sign-off reads 1.69 mW.  From release 1.3
the leaves are bounded as at the top, to 40 flops within 60 um: on the layout
placed for 1.2 GHz the builder's own clusters took 696 buffers and reached
the flops at 257.7 ps, over the plan, and the bounded ones 461 buffers and
241.9 ps (``runs/speed-grade.rst``).

The planned latency is built in one place.  After the tree is built,
``flow/root_delay.tcl`` measures the flops' mean arrival from the clock pin
and puts one delay buffer between the pin and the root, sized from BUFx2 to
BUFx8 to come nearest 250 ps.  A delay at the root costs one cell and no skew,
whereas delay buffers over the leaves would cost power in every branch.  The
partition's constraints give the registers the same 250 ps before the tree
is built, so synthesis and placement count the port delays as the layout
does.

The top keeps its trunk of placed buffers to the four partition clock pins.
Below the trunk the registers' tree is built at the same 65 ps aim as the
partition's, in leaf clusters of up to 40 flops within 60 um, from five sizes
of buffer (BUFx12, BUFx8, BUFx6f, BUFx4 and BUFx3), since the builder makes
the boundary registers' offsets from the sizes of its cells and with two
sizes split its leaves instead.  Its flops are balanced to the partitions' flops, about
440 ps from the clock port, with the boundary
registers clocked 20 ps apart as above and the SRAM clock pins 40 ps ahead.
The tree builder balances the registers against the partition pins by the
partition view's insertion delay, and the trunk then replaces its branch to
the pins.  ``flow/trunk.tcl`` therefore brings the top's flops level with the
partitions' flops itself: it chooses the trunk's buffer and leaf sizes and one
delay buffer, after the root for the registers or before the trunk, together,
so that the top's flops arrive on average as much after the partition pins as
the routed partition's latency to its reference flop.  The average includes
the boundary registers' offsets, because the port delays count from
the mean arrival over every flop, which in the flat design the partitions'
flops set.  One delay buffer adds at least 30 ps, which is why the sizes are
chosen together.  In release 1.1 the registers' tree came out up to 22 ps off
the trunk in some layouts.

A clock gate checks its enable at its own clock pin, which a tree of small
buffers reaches some 200 ps before the gate's flops.  Where an input enables
the gate (``wr_ready`` into the merger's beat gate), that check has the input's
435 ps and the gate's 95 ps setup time against it and missed by up to 49 ps
after the tree.  The tree builder does not build a latency set on a gate's
pin, so the flow puts one buffer before the clock pin of each such gate with
negative enable slack after the tree, sized to clock the gate and its flops
about 22 ps later.  A BUFx4 (37 ps) closed the check with room but cost 900
hold cells on the paths into the gate's flops.

The SRAM lead of 40 ps holds at the slow corner.  It scales with the tree's
delay to about 30 ps at typical and 24 ps at fast, which still covers the
macros' 50 ps hold time together with the flops' clock-to-output; the tree
report fails a lead under 35 ps at slow.

A report after the tree is built (``flow/tree_report.tcl``) gives the tree by
level, the latency of flops, SRAM and partition clock pins against the plan
at the slow corner, and the tree's power and worst clock pin slew at typical
with the clock gates' activity in the workload test (``flow/gate_activity``).
The flow stops before global routing when a latency is more than 15 ps from
the plan, the SRAM lead is short, the slew is over 55 ps or the power is
over the target.  The power is that of the tree's buffers and clock gates,
as the sign-off counts it; the flops' clock pins count as sequential power.

The scan chains are stitched by place before the tree exists.  In release 1.1,
3,815 of the partition's 3,818 scan hold cells sat on hops between flops under
two different leaves, and 3 on the 3,221 hops within a leaf.  After the tree
is built, ``flow/scan_restitch.tcl`` therefore walks each chain's flops leaf
by leaf, leaves in the order of their place along the chain's strip, so that
a chain crosses between leaves about once per leaf.  At the top a chain
passes the registers clocked after the partitions first and those clocked
before them last, so that a hop between the groups goes from a later clock
to an earlier one, which hold favours.

Timing budgets
--------------

=========================================  ====================  ==============
Interface                                  External (min, max)   Internal share
=========================================  ====================  ==============
``wt_``, ``cmd_``, ``rsp_``                0, 390 ps (45%)       479 ps
  at 1.2 GHz                               0, 375 ps             458 ps
``rd_``, ``wr_``, ``rst_n``, ``scan_``     0, 435 ps (50%)       434 ps
  at 1.2 GHz                               0, 416.7 ps           417 ps
every port in ``shift``                    0, 4 ns               6 ns
=========================================  ====================  ==============

Delays count from the mean clock arrival at the port registers.  Drivers are
``BUFx4_ASAP7_75t_R`` and loads 5 fF.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every boundary data signal is registered on both sides, so the partition
needs little of the cycle at its pins: a clock-to-output and a buffer for an
output, a wire and the setup for an input.  The top's side of a boundary path
takes more than its wire.  Counted from the partition's reference flop, it
carries the top register's clock-to-output, the 5% derate on both clock paths
(about 20 ps each at 400 ps of latency), the 26 ps setup uncertainty for an
output, the hold delay of short paths, a clock gate's earlier clock where an
output enables one in the merger, and up to 280 um of wire.  The scan ports
also carry the top's own 435 ps port delay in ``func``.

The budgets are therefore set per interface from the top's share in its
farthest placement, measured on the layouts of run R17 (``make
check-port-budgets``), plus at least 35 ps, rounded up to 10 ps.  The
partition meets each of them alone, with its own layout, and keeps the rest
of the cycle.

==================================  ===============  =============  =============
Ports                               Top's share      func, max /    shift
                                    (run R17, ps)    min (ps)
==================================  ===============  =============  =============
``wt_*``, ``rst_n``                 341, 340         380 / 20       4 ns / 20 ps
``cfg_*``                           442              480 / 20       4 ns / 20 ps
``rq_credit``, ``ww_credit``        377, 387         430 / 20       4 ns / 20 ps
``rw_*``                            541              580 / 20       4 ns / 20 ps
``sts_*``                           470              510 / 0        4 ns / 0
``rq_`` outputs                     548              590 / 0        4 ns / 0
``ww_`` outputs                     605              640 / 0        4 ns / 0
``scan_in``                         665, 526         580 / 0        5 ns / 0
  at 1.2 GHz                                         561.7 / 0
``scan_out``                        707, 663         680 / 0        5 ns / 0
  at 1.2 GHz                                         661.7 / 0
``scan_en``                         held at 0        300 / 0        5 ns / 0
==================================  ===============  =============  =============

An output's budget counts from the late clock at the reference flop and
holds the top's 26 ps of uncertainty.  The partition alone times its outputs
against the early clock less the uncertainty again, so about 34 ps of each
output path is margin that neither side uses.  In shift the top's scan ports
take 4 ns of the 10 ns cycle themselves, so the partition's scan ports and
``scan_en`` allow 5 ns outside, and keep almost 5 ns.

The minimum delays are the hold side of the same budgets.  An input must
reach the partition's pin no earlier than 20 ps after the reference flop's
clock (0 for ``scan_in`` and ``scan_en``), and an output may change as early
as that clock, so that each side closes its hold alone.  At the fast corner
the partition's outputs change only about 14 ps after the reference clock,
derate included, which leaves the partition no room to promise more.  In
release 1.1 the top needed its data held up to 17.9 ps past that clock at fast
and 29.4 ps at slow on 154 outputs of the lower placements
(``u_head0/rq_beat[2]``), and took it from the partition's clock-to-output.
The top's budget views at both corners now set each output's early
clock-to-output table flat at the reference clock, so that the top's hold
repair pads the paths that need more whatever their load.

For the check, hold analysis launches early and captures late.  An input's
minimum counts from the early arrival at the partition's ``clk`` pin plus the
reference flop's early latency alone.  An output's counts from the early
arrival at the ``clk`` pin plus the reference flop's late latency, and the
top's requirement is its capturing register's late clock plus hold time and
8 ps of uncertainty, less the common clock path and the top's path from the
pin.  The derate that the top applies to the partition's timing view belongs
to the partition's side.  ``make check-port-budgets`` checks both sides at the
slow and the fast corner in both modes.

The scan ports are the exception.  Their share is the top's 435 ps, the
uncertainty and the derates (about 500 ps) and the wire from the south edge,
up to 280 um.  The partition can give them at most about 650 ps in and
700 ps out, so the top's wire was shortened in time instead: the repeaters
above bring the upper partitions' scan pins to about 550 ps in and 640 ps out
(526 and 663 ps in run R36, the second figure of the table's scan rows, the
first being R17's).  The
budgets were then cut to 580 and 680 ps for the partition's sake (section
Speed grade).

Each scan input reaches its partition through a hold cell and a repeater,
and its margin at the slow corner is a few picoseconds either way (run R47:
21 scan inputs within 10 ps of the budget, one 1.5 ps over; the other
inputs keep 10 ps or more).  The last stage of the top's closing session
therefore measures every partition input as the check does, after
extraction and with the port delays counted from the sign-off's reference
register, and on the path of each input within 10 ps of its budget swaps the
hold cell for a ``BUFx2`` of the same threshold voltage where the input keeps
10 ps above its minimum at the fast corner (``flow/eco_budgets.tcl``).  The
scan inputs keep 38 ps or more above their minimum there, so the swap costs
no hold.  On R47's routed top it swapped 21 cells and took the closest input
from 1.7 ps over its budget to 11.0 ps within, at a closest minimum of
27.5 ps.

The top's layout flow times the partition by a budget view: the partition's
slow timing view with each input's setup arc and each output's
clock-to-output arc raised to what its budget leaves the partition
(``flow/budget_view.py``).  Setup repair at the top then keeps every boundary
path within its budget in all four placements, which the top's timing alone
does not see, up to the closing session, which times setup on the
partition's own slow view and mends the scan inputs as above.  Sign-off, the flat checks and the hand-off read the
partition's own views.

Before the tree is built, the partition's constraints give its registers the
planned 250 ps of latency, so that port delays, which count from the
registers' mean arrival, count from the same time in synthesis.  Without it
synthesis set an estimated tree against the outputs' budgets alone, missed
``ww_word`` by 66 ps, and built a slower netlist.

Speed grade
-----------

The block is sold at two speed grades from one layout: 1.15 GHz (869.5 ps)
and 1.2 GHz (833.3 ps, one eighth of a 9.6 Gb/s HBM3E pin rate).  A part that
meets 1.2 GHz also meets 1.15 GHz, so the chip team receives one GDS and one
partition abstract.  Both grades keep the same corners, the 26 ps setup and
8 ps hold uncertainty, and the port delays at the same shares of the period:
``wt_``, ``cmd_`` and ``rsp_`` 375 ps (45%), ``rd_``, ``wr_``, ``scan_`` and
``rst_n`` 416.7 ps (50%), minimum 0.  Scan shift stays at 100 MHz.

The constraints name the grade by ``SPEED_GRADE`` (``1g15`` or ``1g2``), which
sets the period, the top's port delays and the partition's scan budgets.  The
layout flow closes the 1.2 GHz grade; synthesis maps for 1.15 GHz; sign-off
runs each level at both grades (configurations ``kvc_head``, ``temuco_kvc``,
``kvc_head_1g2`` and ``temuco_kvc_1g2``), and the top at each grade takes its
level check from the partition's run at the same grade.

Misses of release 1.2 at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed layouts of release 1.2 (run R36), timed at 833.3 ps with the
grade's port delays (``scripts/grade_paths.tcl``, classes by
``scripts/grade_classes.py``; slow corner, ``func``; figures in
``runs/speed-grade.rst``):

=========================================  ===========  =========  ============
Class                                      Level        Worst      Endpoints
                                                        (ps)       failing
=========================================  ===========  =========  ============
scan inputs to ``SI`` in ``func``          partition    -25.2      14
  (with the grade's scan budgets)                       -6.9       8
SRAM read (score bank to compactor)        partition    -18.3      7
scan outputs in ``func``                   partition    -17.4      10
  (with the grade's scan budgets)                       +0.9       0
registers, score unit                      partition    -4.5       1
clock-gate enable (``rw_valid``)           partition    -1.6       1
same-row accumulate loop                   partition    above +30  0
other partition port paths (``ww_``)       partition    +8.3       0
registers, page-write merger               top          -10.8      10
registers, command decoder                 top          -10.3      12
registers, read arbiter                    top          -7.6       14
input ``wr_ready`` to the merger credits   top          -2.6       1
input ``rd_rsp_valid``                     top          -1.1       1
registers, page allocator                  top          -0.9       1
``wr_ready`` to the beat gate enable       top          +7.1       0
flat: SRAM read, as in the partition       flat         -18.3      28
flat: top registers and inputs             flat         -10.8      43
=========================================  ===========  =========  ============

The fast corner, the shift mode and every hold check pass at 1.2 GHz as at
1.15 GHz: hold does not depend on the period.  The misses are small (at most
3% of the period) and few (33 endpoints in the partition, 39 at the top), so
no class needs a change of the RTL or of the floorplan.  The figures come from
the project's own extraction, which reads within about 7 ps of sign-off's on
these paths; the SRAM paths rest on the macros' typical view with its 10%
derate and are estimates.

Causes and fixes
~~~~~~~~~~~~~~~~

- Scan inputs and outputs in ``func``.  Their budgets hold the top's south
  port delay, which is half the period: 416.7 ps at 1.2 GHz against 435 ps.
  The scan budgets therefore follow the grade.  They also held more of the
  top's side than it takes: on the release 1.2 layouts the top's share beyond
  its port delay was at most 91 ps in and 228 ps out, against 215 and 255 ps.
  The partition's scan paths could not be repaired below -1.3 ps (their first
  and last flops lie up to 70 um from the pins, behind the hold buffers of the
  0 ps minimum), so the budgets become the south port delay plus 145 ps in
  and 245 ps out: 561.7 and 661.7 ps at 1.2 GHz, 580 and 680 ps at 1.15 GHz.
  The top keeps at least 54 and 17 ps of margin on them.  The other budgets
  are the top's registers, derates and wires alone, which do not scale with
  the period, so they stay one set for both grades.  The partition's side of
  each boundary path loses the 36.2 ps; the worst of those with a fixed
  budget (``ww_``) has 8.3 ps left on the release 1.2 layout.
- SRAM read paths.  The score bank's read data (typical view, 10% derate)
  reaches the compactor's class registers through the comparison logic.  The
  repair swaps and sizes cells on the path; the bank stays where it is.
- Registers at the top and in the score unit.  Logic depth of 10 to 12 cells
  that synthesis mapped for 869.5 ps.  The repair's Vt swaps and sizing close
  them.
- The inputs ``wr_ready`` and ``rd_rsp_valid``.  Their registers were clocked
  10 ps early (the top's input registers, section Clocks), which at 1.2 GHz
  takes setup that these paths do not have.  The input registers are clocked
  with the others; their hold is repaired by delay cells.
- Clock-gate enable ``rw_valid``.  The gate clocks the ``rw_`` port
  registers, so a later clock at the gate (the top's fix for its beat gate)
  would cost hold padding on about 520 boundary inputs.  The repair sizes the
  enable path instead; 1.6 ps is within its reach.

Order of the fixes, as the plan prefers them:

1. Vt.  The layout flow takes SLVT cells beside LVT and RVT (``ASAP7_USE_VT``
   with LVT first), from the tree's timing repair on.  The floorplan's and
   placement's repairs, which price wires roughly, are barred from them: with
   SLVT free there they took 1,550 cells in the partition.  Setup repair keeps
   10 ps in hand, since the flow's timing and sign-off's part by a few ps.
   Flip-flops and clock gates in SLVT are barred, the partition's flip-flops
   stay LVT, the clock buffers are named in LVT, and the top's hold delay
   cells are LVT and RVT.  The top's flip-flops may be RVT, which its
   floorplan's repair chooses for most of them: their longer clock-to-output
   keeps the hold of the paths they launch, and with every top flop LVT and
   SLVT on its setup paths the top took 6,139 hold cells (6.9% of its cell
   area) against 3,647 (4.3%).  The repair swaps only cells on failing paths.  With about 100 failing
   endpoints the plan expects under 3% of cells in SLVT at each level; the
   cap is 32% (``make check-cells`` fails above it).  Each SLVT cell leaks
   about ten times an LVT one at the typical corner; the record gives the
   leakage of each run.
2. Sizing, by the same repair.
3. Placement and floorplan: not needed for these classes; kept for any class
   that the first two leave.
4. Budgets between the levels: the scan ports as above.
5. Useful skew: none beyond the one-latency rule (the partition's flops at
   250 ps, the top's flops level with them, the boundary registers 20 ps
   apart); the input registers' 10 ps offset of release 1.2 is removed, and
   the port-skew limit of sign-off stays as it is.

Sorting parts into the two grades is the chip's at-speed test.  The block's
scan shifts at 100 MHz and has no at-speed capture mode of its own.

Synthesis stays at 1.15 GHz.  The top's synthesized cells stand at 27,719
against the ceiling of 28,000, and mapping for a shorter period adds cells;
the misses are within what the layout's repair recovers.  The netlists, the
equivalence and the locked bench therefore stay as in release 1.2.

What it costs, and what to watch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold.  SLVT cells on a path shorten its minimum delay as well, and the
  top's hold cells stood at 4.97% of cell area in release 1.2, just under 5%.
  The swaps are on setup-critical paths, which are seldom hold-critical; the
  record gives the hold cells of each run by cause (``make hold-causes``).
- Flat hold at the top's outputs.  The top's outputs meet a minimum delay of
  0 from the top's own mean clock arrival, but the flat design counts them
  from the mean over both levels' flops, which at the fast corner falls about
  45 ps later (run R39, where the top's ``scan_out[78]`` read +38.6 ps alone
  and -6.0 ps flat).  The top's routed ECO therefore asks every output for
  50 ps more hold, as a minimum output delay of -50 ps from the top's mean.
  In the release run R40 that cost 544 hold cells (the top's share from 4.3%
  to 4.7% of its cell area) and 2.5 ps of the top's setup at 1.2 GHz, and
  gave +5.3 ps of flat hold.
- Leakage.  Counted in sign-off's ``power_mw``; the record gives it by run.
- Clock power at 1.2 GHz scales with the rate: 1.69 mW in the partition
  becomes about 1.76 mW, 3.03 mW at the top about 3.16 mW (limit 3.3), 9.80 mW
  flat about 10.2 mW.  The tree report reads the workload's clock gate
  activity at 833.3 ps (``flow/gate_activity``).
- IR drop scales with the power: 1.83% (VDD) becomes about 1.9%.
- The sign-off keeps each port register within 5% of the period of the mean
  arrival: 41.7 ps at 1.2 GHz against 43.5 ps.  The top's farthest port
  register (a weight fan-out slice register) stood at 35.6 ps in release 1.2.
- The macros' power given to sign-off scales with the rate (3.13, 5.22, 7.30
  and 2.09 mW at 1.2 GHz).
- The 1.15 GHz sign-off reads the same layout with 36.2 ps more period, port
  delays 15 ps (west) and 18.3 ps (south) longer, and scan budgets 18.3 ps
  longer: every setup path has 17.9 to 36.2 ps more slack than at 1.2 GHz, and
  hold is the same.

Late change of release 1.4
--------------------------

Release 1.4 keeps attention-sink tokens: the first ``K' = min(K, B, C)``
candidates of a head survive each compaction ahead of the selection, which
runs on the remaining candidates with the budget ``B - K'`` (interface
specification, Compaction).  The change came after release 1.3 was signed
off, and is closed as a functional ECO on release 1.3's routed databases at
both grades: the floorplan, the partition's abstract and pins, the clock
trees and every placed cell stay.

Units that change
~~~~~~~~~~~~~~~~~

=====================  ==========================================================
Unit                   Change
=====================  ==========================================================
``head_control``       12-bit sink count K, loaded by head command 5 and reset to
                       0, with a plain enable so that no clock gate joins the tree
``score_unit``         at the compaction's start, ``sinks_held = min(K, B)`` is
                       held beside the budget, length and candidate count; the
                       slot classes take the sink slots out of the candidates, so
                       that they reach the compactor as sure survivors, like the
                       window
``score_histogram``    the threshold search starts from ``B - min(K, B)``, held
                       in a free-running register from the held settings
``command_decoder``    ``SET_SINK`` (0xC), refused above 2048 like the other set
                       commands, sent as head command 5 with K on ``cfg_data``
=====================  ==========================================================

No other unit changes.  The compactor's survivor test keeps its form: a sink
slot arrives marked as sure, so the test, the packing, the survivor count and
the move treat it as a window slot.  The histogram's counters see only the
remaining candidates, because the slot classes leave the sinks out.  The
``keep all`` test stays ``B >= C``: where ``min(K, B) > C`` every candidate
survives anyway, so ``min(K, B)`` can stand for ``K'`` in every unit.  The
top's page count for ``NO_PAGES`` does not depend on K.

The head's sink test compares the group number with the held count's upper
bits and a lane mask with its lower bits, since a subtraction in the pass's
issue path missed 1.2 GHz by 95 ps in a trial.  The budget left after the
sinks is a 12-bit subtraction that is registered once the settings are held
and read at least 128 cycles later; it is timed as a single-cycle path.

The ECO
~~~~~~~

The change is a patch on a copy of the frozen RTL (``eco/``), and make runs
it in stages, each with its own database, on each level in turn:

#. Release 1.3's routed databases are rebuilt from the frozen RTL and flow,
   which equal those of commit e84fe28, and are held to run R40's DEF
   checksums.
#. The patched RTL is synthesized with the release's script and settings.
#. The new netlist takes the routed database's scan: every register keeps its
   name, cell and chain place, clock gates keep their cells, scan outputs
   their chain ends.  New registers join a chain as a run behind a register
   of the same unit and clock, so the 88 chains and the scan ports stay and
   every register stays on a chain.
#. The router's netlist update takes in the changed cones and sweeps the
   logic that they replace.  Every start cell is held; the fillers make room.
   New free-running registers hang on the nearest existing leaf of the clock
   tree whose path to the clock port has buffers alone, new registers behind
   a clock gate on that gate's output.  The leaf is chosen by distance, not
   by arrival, so a new register may arrive early or late against its
   neighbours; setup and hold repair then cover it.  The changed nets are
   routed incrementally.
#. The routed ECO extracts, mends slew and setup, pads hold with delay cells,
   places only the new and resized cells, routes only their nets and puts the
   fillers back.
#. The release's recipes finish the level, merge its GDS and write its
   views; the top's ECO reads the patched partition's views.

The routed ECO keeps 15 ps of setup in the partition, as the partition's own
flow did, and 10 ps at the top, where it times the patched partition by its
sign-off views rather than the budget views: those read the partition's scan
inputs up to 25 ps short on release 1.3's own layout, a miss that the port
budget check does not see, and a repair would chase it across the top.  The
repair keeps every cell where it stands, and so the clock tree, and uses
only the cells that the layout flow may use.  The top's outputs ask for more hold by the gap
between the flat design's mean clock arrival and the top's own at the fast
corner, measured on the patched layouts (a flat session of both netlists
after the top's incremental route), plus 5 ps kept.  The stage stops if
either mean cannot be measured.  The release used a fixed 50 ps, read off
run R39.

Each configuration's ``[frozen]`` table holds the ports, pins, pin order,
outline, clock tree and placement of the start database.  Its exceptions are
the new registers (new sinks of the tree), the cells that the patch removes,
the cells that the routed ECO resizes or adds, and the fillers, which are
taken out and placed again around the new cells.

Release 1.5
-----------

Release 1.5 builds both levels again from the
RTL of release 1.4, now in ``rtl/``, on release 1.4's outlines, macros, pins
and floorplans, with a pool of spare cells in each level, so that a later
change can be made in metal alone.  Release 1.4 is rebuilt from its own
commit.

The RTL of release 1.5 is release 1.4's with one mend in the command decoder:
a ``RELEASE_DONE`` report waits for the response of its own ``RELEASE``, as
``COMPACT_DONE`` already did (interface specification, Commands).  The mend
is one flip-flop and a few gates in the top.  It is laid out by building both
levels again from the RTL, not by an ECO with the top's spares: no mask of
release 1.5 exists, so an ECO would keep no base layer, and it would need the
changed gates copied from a new synthesis into a routed database that the
project does not keep.  The spare pool is left whole for changes after
tape-out.

Footprint
~~~~~~~~~

Each configuration's ``[frozen]`` table keeps the ports, pins, pin order and
outline of release 1.4's routed layout of that level, with no exceptions.
Its start is a footprint DEF in ``signoff/start/``: the die, rows, pins and
macros of run R43's routed DEF, cut by ``scripts/footprint_def.py``, which
writes that DEF's SHA-256 into the footprint's first lines.  The checksums of
R43's routed DEFs stand in ``signoff/start/r43.sha256`` too, and the script
refuses a DEF that does not match them, so the footprint can be cut again
only from R43's layout (make footprint, after release 1.4 is rebuilt from its
commit, which reproduces them byte for byte as run R44 showed).  The sign-off's
frozen check reads no start without a cell, so the footprint keeps the macros
(the memories, and at the top the four partitions) where the floorplan fixes
them.  Rebuilding release 1.4 from its commit for the start would cost about
an hour of eight cores for the same four items, and a routed database is not
kept in the repository.

Spare cells
~~~~~~~~~~~

The pool follows the kinds of change that this block has needed.  The late
change of release 1.4 added adders and comparators (the budget subtraction
and the group test), muxes (SET_SINK's decode and the held count), registers
and one clock-gated register; its routed ECO added hold delay cells and
resized cells for setup.  Every cluster of a level holds the same cells, 24
in the partition and 16 at the top:

===============  =========  =====  ===================================================
Cell             Partition  Top    For
===============  =========  =====  ===================================================
``INVx2``        3          2      inversions, polarity of a scan output
``NAND2x1``      3          2      gating, decode
``NOR2x1``       3          2      gating, decode
``AOI22x1``      2          1      a 2:1 mux with inverted output, and-or logic
``OAI22x1``      2          1      or-and logic
``AO22x1``       2          1      a 2:1 mux with both selects
``XOR2x1``       2          1      comparators, parity
``XNOR2x1``      1          1      equality
``FAx1``         1          1      one bit of an adder or subtractor
``BUFx4``        1          1      setup repair, a long wire
``HB2xp67``      1          1      hold repair (the top's delay cell)
``SDFHx1``       2          1      registers, on the clock tree, ready to join a chain
``ICGx1``        1          1      a clock gate for a spare register, on the tree
===============  =========  =====  ===================================================

The top's cover takes more, smaller clusters (section below), so each holds
every type once and the three commonest gates twice.

The logic cells are LVT, as the partition's are, and the flip-flops are the
level's own flavour (LVT in the partition, RVT at the top).  Each spare has a
``TIELOx1`` of its own that ties every one of its inputs low, the clock pins
of the flip-flops and the clock gate excepted, so that a change cuts one tie
net and reuses no other.  Outputs are left open.  The cells are named
``spare_NN_TYPE_K``, their ties ``spare_NN_TYPE_K_tie`` and the tie nets
``spare_NN_TYPE_K_tie_net``, since a netlist cannot give a net and a cell one
name.

A partition cluster takes 3.44 um2 of spares and 1.05 um2 of ties, a top
cluster 2.25 and 0.70 um2.  Each level gets 1.25% of its standard cells at
global placement, in whole clusters, and at least as many clusters as cover
it.  On release 1.4's placements, with the cells alone and a 4 um allowance,
the full cluster gave:

==============  ======  ========  =========  ============  =============  ========
Level           Cells   Clusters  Spares     Share         Area           Area
                (R43)             (ties)     of cells      (um2)          share
==============  ======  ========  =========  ============  =============  ========
``kvc_head``    33,037  17        408 (408)  1.23%         76             1.36%
``temuco_kvc``  41,149  20        480 (480)  1.17%         90             1.24%
==============  ======  ========  =========  ============  =============  ========

against a floor of 1% of the standard cells (fillers, taps and decaps aside)
and a ceiling of 2% of their area (5,606 and 7,218 um2 in release 1.4).
With the signal pins in the cover and 6 um in hand (below), the first
layouts took 19 clusters in the partition and 30 at the top, which at 24
cells a cluster would have put the top's pool at about 1.9% of its area;
hence the top's smaller cluster (30 clusters, 480 spares and 480 ties,
88 um2, about 1.2%).

The clusters are placed by ``flow/spare_sites.py`` on the cells' places
after global placement, on the signal pins, near which the repair later
puts the port buffers, and on the memories' clock pins, beside which the
tree step puts their clock gates (one of them moved 22 um, and in run S6 to
51 um from the nearest cluster).  Their centres are chosen greedily among the placed
cells, so each lies in a row, until every cell and pin is within the radius
less a 6 um allowance for legalization and late moves (34 um in the
partition, 54 um at the top).  Hold cells and repair buffers come later, beside the cells that they
serve, and the check on the routed layout judges them with the rest.
On release 1.4's placements the partition took 17 clusters, all of them
needed for cover, and the top 18 for cover and 2 more for the share.  The
top's cover reaches the middle channel with its own clusters (five between
the partitions), the west column beside the page map with two, and the
south strip with the rest; the vertical channel holds no logic and needs
none.  A cluster needs about 4.5 um2, which fits the 13 rows of the middle
channel.  The middle channel otherwise holds only repeaters, hold cells and
clock buffers (section Channels): its spares are the one exception, since no
cluster outside it comes within 60 um of its cells, and the top's global
route shows what they cost there.

``scripts/check_spares.py`` measures the pool on each level's routed DEF:
spares and ties by type, their share of the cells and of the area, the
clusters and the types that each holds, and the Manhattan distance from
every standard cell but the clock tree's buffers to the nearest cluster
centre (the mean of its spares), against 40 um in the partition and 60 um at
the top.  It fails on a cluster without a type, a cell beyond the radius, a
spare input not on its tie, too few spares or too much area, and a bad case
shows each.

Clock of the spare flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flip-flop or clock gate is either a sink of the tree, with its
enable or data tied, or has its clock pin tied too and gets a clock wire to
the nearest leaf in a later change.  As sinks they stand in every skew,
insertion and clock power figure of the sign-off, and a later change touches
only their data pins and a spare clock gate's output; tied off, they cost the
tree nothing, and the later connection's skew and insertion must be given
beforehand.  Release 1.4's trees draw about 0.2 uW a sink on average at
1.2 GHz (1.73 mW for 8,439 flip-flops in the partition, 3.07 mW for 12,261
at the top), which put the spares' own pins at about 0.01 mW a level, but
the first layouts showed that the builder's reach to the clusters costs more
than the pins.

In the partition every cluster lies among the flip-flops, and the spares
are sinks of the tree: with 60 spare clock pins the tree read 2.19 mW at
typical after it was built (limit 2.7 mW; 1.77 mW for release 1.3's tree on
the same flow).

At the top they are tied off.  A trial with 90 spare clock pins on the
clock net took 3.5 mm more clock wire and put the estimate at 3.67 mW
against 3.14 mW for the same flow without spares, over the 3.3 mW limit.  A
second trial hung the pins on the nearest free-running leaves once the tree
was built; the top has only 158 of those, and the clusters at the east end
of the middle channel lie 120 um from any leaf, which gave a clock slew of
498 ps there.  ``make check-spare-clocks`` gives, at the slow and the fast
corner, the arrival that each tied spare clock pin of the routed top would
have on its nearest leaf, moved there in a session of its own on the
placement's estimate of the wires, against the top's flip-flops: the skew
and insertion with and without them.

How the flow and the checks treat them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the partition the spares go in after global placement, in the same hook
as the scan stitcher and after it, and detailed placement legalizes them
with the rest.  At the top they go in once the clock tree and its trunk
stand, and are legalized before the repairs.  The top's tree moves with small
changes of the placement, and the pool was one: with the pool placed after
global placement the top's tree took 1,213 buffers (3.75 mW estimated, run
S8) and, with the pins first placed by the pin placer and then drawn again,
995 (3.33 mW); without the pool it took 1,025 (3.24 mW), against the 3.3 mW
limit.  Placed after the tree, the pool leaves the tree as it would be
without it, and the cover is planned on the cells as the tree leaves them.
Every spare but the flip-flops and clock gates, every tie and every tie net
is ``dont_touch``, so no repair sizes, buffers or removes them.  The clocked
spares stay free, since the tree builder stops on a ``dont_touch`` sink; with
their other inputs tied they start and end no timing path, so setup and hold
repair pass them by.  In the partition the tree builder puts them on its
leaves like any sink, and the insertion step stops the flow unless every
spare clock pin is on the clock net.  At the top every spare, tie and tie
net is ``dont_touch``, and the clock pins are on their ties.

The scan stitcher runs before the spares exist, and the partition's chains
are stitched again after the tree by tracing them from their scan inputs, so
no spare joins a chain and the 88 chains keep their lengths.  A later change
puts a spare flip-flop on a chain in metal: its scan input moves from the tie
to the chain's net at the chosen hop, the hop's next scan input moves to the
spare's output, and its scan enable moves to ``scan_en``; the chain's length
and the scan patterns change with it.

=======================  ===================================================
Check                    Spares
=======================  ===================================================
cell shares              hold cells and SLVT counted with and without them;
                         no spare is a hold cell or SLVT
utilization              given with and without them
scan trace               lists the spare flip-flops apart and requires them
                         off every chain, with scan input and enable tied
flat timing, clocks      no data path; the partition's spare flip-flops
                         count in skew and insertion as sinks
reset check              reads the outputs; the partition's spare
                         flip-flops load 0 at the first edge
equivalence              the spares drive nothing, so both the placed
                         netlist's check and the sign-off's see no new logic
clock power              the partition's counted as sinks of the tree; the
                         top's tied
=======================  ===================================================

Top's output hold margin
~~~~~~~~~~~~~~~~~~~~~~~~

The top's layout flow measures its output hold margin on the layout being
closed, as release 1.4's routed ECO did: after detailed routing, a flat
session of the routed partition and the routed top gives the mean clock
arrival over both levels' flip-flops at the fast corner, the top's own mean
comes from its session, and the outputs ask for the gap plus 5 ps.  The
routed closing stage writes the figures down and stops when either mean
cannot be measured.  Release 1.3's fixed 50 ps, and the hold cells that it
took, go.  The closing session times setup on the partition's own slow view,
since the slow budget view's scan inputs, which no top repair can mend,
kept its setup repair from any other path (run S9), and hold on a fast
budget view whose inputs' hold arcs also carry each input's minimum delay,
so that the top keeps the partition's minimum side of its port budgets
(run R45 found 19 scan inputs up to 7.0 ps early without it).  It keeps
10 ps above the measured gap at the outputs.

Release 1.6
-----------

Release 1.6 is the next tape-out base.  Its RTL is release 1.5's with a
second mend in the command decoder: ``COMPACT`` also waits, with ``cmd_ready``
low, until the earlier compaction's ``COMPACT_DONE`` has been loaded on
``rsp_``, because that report is built from the survivor counts, which the
next compaction's score passes overwrite (interface specification,
Compaction).  The mend is one term in the decoder's wait and touches the top
alone.  Like any command that finds ``rsp_`` full, such a ``COMPACT`` then
depends on the engine taking responses, which the specification now requires
of it (Commands).  The ``commands`` test case holds the report across the
next ``COMPACT``.

The mend is laid out as release 1.5 was, by building both levels again from
the RTL, for the same reasons: no mask of release 1.5 exists, and the spare
pool stays whole.  The partition's RTL and flow settings are unchanged, so
its layout comes out as release 1.5's.  The top's closing session gains a
last stage for the partitions' scan inputs (section Partition port
budgets).

Reset
-----

``rst_n`` is registered once where it enters.  The ready outputs are cleared at
the first edge at which ``rst_n`` is sampled low, and the logic behind them
enters reset one edge later, so no port accepts a transfer while that logic is
in reset.  The reset reaches the partitions through registers, so they leave
reset after the top.  The ports reopen only when every partition is out of
reset and both sweeps have ended.  The minimum reset length is 4 cycles.

Test and power
--------------

Full scan uses the kit's scan flip-flops, swapped in after the floorplan and
stitched by location after the first global placement.  Chains stay within one
level and hold at most about 600 flip-flops: 16 chains in each partition and
24 at the top, 88 in all.  Every SRAM clock and every pipeline enable has an ICG
clock gate whose test enable is ``scan_en``.  The platform bars the scan
flip-flops and ICG cells from synthesis, so the flow overrides that list.

Standard cells use LVT and RVT, with SLVT only where slack needs it (32% of
cells at most).  Clock buffers and the partition's flip-flops are LVT; the
top's flip-flops are mostly RVT (section Speed grade).

The static IR limit of 3% a rail is shared as 1.0% in ``kvc_head`` and 2.0% at
the top, since their drops add.  The macros alone draw 34 mW a partition, about
2.4 W/mm2 over its core.  The top is fed from a microbump array on a 30 um
grid, VDD and VSS alternating as a checkerboard, each bump a 15 um pad.  The
feed points given to sign-off lie along the M9 straps under each pad.
