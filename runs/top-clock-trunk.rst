Top clock trunk and hold ECO
============================

Run R8 rebuilds ``temuco_kvc`` with the plan's clock trunk in place of the
tree builder's branch to the partition clock pins, and with a hold ECO on the
routed layout.  The partition's layout is unchanged.

Why
---

In R6 the tree builder balanced the four partition clock pins as sinks of one
tree with the top's registers.  It drove the two upper pins through 130 um
wires from buffers in the south strip, so the upper partitions' clocks came
up to 16.7 ps after the lower ones' (150.5 to 167.1 ps at the pins).  The plan
asks for a balanced trunk of placed buffers with one arrival at all four
pins.

The trunk
---------

``flow/trunk.tcl`` runs after the tree is built and before timing repair:

* it reads the mean arrival that the tree builder gave the four pins
  (168.5 ps with placement parasitics), frees the pins and removes the four
  buffers that drove only them;
* it builds an H from the root's net: a BUFx24 in the channel between the
  columns, halfway between the pin rows (212.06, 118.8 um), a BUFx24 on the
  same axis below each row of pins (y 59.4 and 178.2 um), and a BUFx12 leaf at
  each pin.  Each leaf is 91 um from its row buffer, and each row buffer 59 um
  from the centre.  The floorplan places these points from the partition's
  clock pin.  The two buffers in the blocked channel stand fixed in holes cut
  in its blockage, each with a tap cell of its own, since the channel's taps
  are removed;
* the trunk then arrives about 30 ps after the tree builder's branch, so a
  buffer after the root, sized to the nearest from BUFx8 to BUFx24, takes
  that delay into the registers' tree.  The registers keep their place
  against the partitions' flip-flops and the 20 ps boundary offsets hold.

========================================  =================  =================
Slow corner, extracted                    R6                 R8
========================================  =================  =================
partition clock pins                      150.5 to 167.1 ps  193.1 to 194.9 ps
spread at the pins                        16.7 ps            1.8 ps
partitions' earliest flops, flat          12.5 ps apart      1.9 ps apart
top flip-flops, flat                      347.4 to 417.0 ps  368.6 to 439.4 ps
insertion, flat (limit 595 ps)            422.5 ps           439.4 ps
skew over every flop, flat (limit 100)    72.4 ps            70.8 ps
========================================  =================  =================

The trunk lengthens the paths to the partitions by one buffer and about
60 um of wire, so insertion grew by 17 ps; it stays under the plan's 450 ps.
The flat clock check now fails where the partitions' earliest flops lie more
than 5 ps apart: it rejects R6's layout and passes R8's.

Global routing passed with no edge over its track count.  The tightest gcells
(114%) are in the middle channel just east of the crossing, where the upper
row buffer and the upper partitions' repeaters meet.  A first try with a soft
window in the vertical channel for the centre buffer let hold buffers in and
overflowed there (GRT-0116, 119%); fixing the trunk's buffers in holes of the
hard blockage cured it.

Hold ECO
--------

After routing, sign-off read one weight input (``wt_data[472]`` into
``u_weight_fanout``) 4.9 ps short of hold at the fast corner, where the global
routes had left it 10 ps of margin.  ``flow/eco_hold.tcl`` now runs after the
detailed route.  It extracts the layout, reads hold at the fast corner with
the inputs' extra 12 ps, adds the kit's delay cells at the ends below 2 ps
with every other cell locked, and routes only the touched nets again.  On the
final layout it found a worst hold of -19.4 ps under that margin and changed
270 cells (delay cells added, some resized), leaving -0.5 ps under the margin.
The router ended with no violations.

Tap cells
---------

The first layout with the trunk failed sign-off's ``placement`` check (the
centre buffer on a well with no tap) and ``lvs`` (two n-wells that reach no
tap), because the channel's taps are removed with its cells.  Each trunk
buffer fixed in the channel now has a tap cell beside it, and both checks
pass.

==========================  ==================  ==================
Figure                      R6                  R8
==========================  ==================  ==================
sign-off setup, slow        +12.9 ps            +10.9 ps
sign-off hold, fast         +1.9 ps             +2.0 ps
flat setup / hold           +8.1 / +2.6 ps      +2.5 / +3.1 ps
hold cells, top             9.5% of area        9.5% of area
top cells after routing     48,944              48,649
==========================  ==================  ==================

Flat setup is now set by the input ``rd_rsp_valid`` into ``u_read_fanout``,
which the top's own sign-off reads with 10.9 ps of slack.  The pictures are
``temuco_kvc-route.png`` and ``temuco_kvc-congestion.png``.
