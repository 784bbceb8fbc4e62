Top channels within 8 um
========================

Runs R9 to R16 rebuild ``temuco_kvc`` with channels of at most 8 um between
the partitions, as the requirements ask, on the partition's unchanged views.
R8 had a vertical channel of 10.8 um and a middle channel of 12.15 um.  The
new floorplan (``flow/floorplan.py``, derived in the plan's section Channels)
has a vertical channel of 6.48 um and a middle channel of 7.83 um, and the die
shrinks from 389.12 x 289.17 um to 385.07 x 284.85 um.

Global route
------------

Each change was judged at global route, with the congestion map and the
clock tree's latency, before detailed routing.

=====  ==================================================  ===============  =========================================
Run    Change                                              Overflow         Tightest gcell
=====  ==================================================  ===============  =========================================
R9     channels 6.48 and 7.83 um only                      18,487 tracks    143%, middle channel at ``u_head2``'s pins
R10    each head's slice registers held in the strip       route failed     1,573%, strip and west column corner
R11    one fixed repeater on each upper partition net      route failed     444%, strip's west end
R12    free lists moved into the west column               2,267 tracks     116%, strip at x 37 um
R13    R12 at placement density 0.45                       2,854 tracks     121%, strip at x 37 um
R14    slice registers fixed under their pins              233 tracks       103%
R15    slice registers spread over 16 rows                 66 tracks        99%
R16    scan chains by clock net                            56 tracks        101%
=====  ==================================================  ===============  =========================================

R9 overflowed in the west half of the middle channel (3,234 edges, 16,213
tracks) and along the die's north edge above ``u_head2``.  The upper
partitions' nets were reaching their pins from the west column: ``u_head2``'s
weight slice registers stood there (256 of them, and 184 of ``u_head3``'s in
R8), and the repairs' repeaters on the 115 um wires over the lower partitions
could not stand over them, so they were legalized to the nearest free rows,
most often in the west column.  Each such net then ran east along the middle
channel.  With 12.15 um the channel had held that traffic; at 7.83 um it has
163 M4 and about 98 free M6 tracks.

Holding the slice registers in the strip (R10) was not enough: 293 of
``u_head2``'s input paths still passed a repeater in the west column.  From
R11 on, each net between the strip and an upper partition that has one load
there gets one repeater, placed and fixed before global placement under the
pin at the strip's north edge (inputs) or beside the pin in the middle channel
(outputs), and the wire from it to the pin is kept from the repairs
(``flow/partition_repeaters.tcl``, 837 repeaters).  The 315 nets with several
loads (``ww_`` outputs to the merger's eight gather slots, ``rw_slot``) get
none, and their first buffer still stands up to 79 um aside of the pin in the
middle channel (design review R4-3); the channel's global route is clear all
the same.

The weight bus then ran all east-west in the strip, and at its west end the
two free-list macros closed M1 to M4 over 42 um of the strip's 62.64 um (R11).
The free lists moved into the west column just above the strip, pins facing
each other across a 6.05 um gap (R12).  The last congestion was at the west
edge of the slice registers' region, where the placer had packed all 1,056 of
them, since every place between the weight input register and the pins costs
the same wire.  A lower placement density spread the whole strip and moved
the clock tree and the scan outputs out of reach (R13, setup -94.6 ps at
``scan_out[39]``), so it was dropped.  The slice registers now stand fixed
under their own weight pins (R14), spread over 16 rows three rows apart
(R15), so that the bus reaches them over the strip's height.  Since both
heads of a column share those rows, the registers spread over 54 rows, from
y 43.2 to 57.5 um.

In R16 the global route ends with no gcell edge short of tracks.  56 edges,
each one track over, are over the router's derated capacity (the share that
it keeps for pin access and supply), spread over the strip near the trunk's
lower buffer and under ``u_head0``'s weight pins.  An attempt with 80 rounds
of rip-up in place of 30 gave the same route, since the router stops once no
edge is short of tracks, and was not kept.  The middle channel and the
crossing carry no crowded edge, and M7 over the lower partitions is 20% used.

Hold cells by cause
-------------------

``scripts/hold_causes.py`` (``make hold-causes``) follows each hold cell of
the top's final netlist back to the first driver that is not a buffer and
forward to the loads, and files it under the first cause that fits: the
driver is an input port, all loads are scan inputs, the driver or a load is a
partition pin, or other.

=====================  ====================  ====================  ====================
Cause                  R8                    R14                   R16
=====================  ====================  ====================  ====================
input port             3,010, 244.8 um2      2,793, 246.6 um2      2,762, 242.2 um2
scan hop               6,107, 373.1 um2      6,520, 402.2 um2      695, 42.3 um2
partition boundary     0                     0                     0
other                  1,705, 118.2 um2      1,521, 108.1 um2      1,358, 92.7 um2
all, share of cells    10,822, 9.51%         10,834, 9.84%         4,815, 5.15%
=====================  ====================  ====================  ====================

Scan hops were the largest class.  The fast-corner paths showed why: a hop
such as ``u_read_fanout.rw_data[257]`` to
``u_weight_fanout.g_slice[3].data[132]`` joined flip-flops under different
clock gates, whose branches share only the first few levels of the tree.  The
capturing flop's clock came 26 ps after the launching one's, 5.3 ps of
common-path credit was all that the timer gave back, and two buffers padded
the hop.  The chains were stitched by place alone.  With ``SCAN_CLOCK_GROUPS``
each chain now walks the flops of one clock net (the root's or one clock
gate's) in a run of its own, so that a hop stays under one branch, and the
hop cells fell from 6,520 to 695.  The input
ports keep their class: about 1,500 ports have a minimum input delay of 0, and
at the fast corner the 5% derates over about 250 ps of insertion cost 25 ps
with no common path to credit.  No partition boundary path needs a hold cell,
because the launching registers are clocked after the partitions' flops.

Clean run
---------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit bc72438
rebuilt both levels and gave SIGNOFF PASS at both (run R17: 28 checks for
``kvc_head``, 29 for ``temuco_kvc`` with DRC and the level check), and every
own check and its bad case passed.  Its layouts are the same as R16's, DEF for
DEF.  ``make handoff`` then built every view.

===========================================  =====================  =====================
Figure                                       R8                     R17
===========================================  =====================  =====================
die of the top                               389.12 x 289.17 um     385.07 x 284.85 um
channels across and up                       10.8 and 12.15 um      6.48 and 7.83 um
global route, tightest gcell                 113%                   101%
global route, over the derated capacity      697 tracks             56 tracks
global route, edges short of tracks          0                      0
top sign-off setup, slow                     +10.9 ps               +13.8 ps
top sign-off hold, fast                      +2.0 ps                +5.3 ps
flat setup, slow / hold, fast                +2.5 / +3.1 ps         +8.4 / +5.9 ps
flat insertion, slow / fast                  439.4 / 274.6 ps       454.8 / 284.3 ps
flat skew over every flip-flop, slow / fast  70.8 / 52.7 ps         74.5 / 56.3 ps
partition clock pins, slow                   193.1 to 194.9 ps      193.5 to 196.4 ps
hold cells, top                              10,822, 9.5%           4,815, 5.2%
hold cells, flat design                      24,958, 6.0%           18,951, 4.9%
top cells                                    48,649                 42,035
top IR drop, VDD / VSS                       1.64 / 1.20%           1.63 / 1.23%
===========================================  =====================  =====================

The upper partitions' clock pins now arrive 2.4 to 2.9 ps after the lower
ones', against 1.8 ps of spread in R8.  The difference arises in the leaves:
the two row buffers switch within 0.7 ps of each other, and the upper leaves
1.5 to 3.2 ps after the lower ones.  The flat check allows 5 ps.  The flat
insertion grew by 15 ps, and the top's registers span 380.3 to 454.8 ps
against 368.6 to 439.4 ps in R8.

Not checked: the global route of the partition was not repeated, since its
layout is the same as R4's.  A second review of these floorplan changes,
after R17, found the faults listed in the design review as R4-1 to R4-8; the
largest is that the top's side of the boundary takes more than the
partition's 300 ps port budget on 625 pins, while flat timing is met.  None
is fixed in release 1.0.
