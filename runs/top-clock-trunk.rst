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
  clock pin, and the two buffers in the blocked channel stand fixed in holes
  cut in its blockage;
* the trunk then arrives about 30 ps after the tree builder's branch, so a
  buffer after the root, sized to the nearest from BUFx8 to BUFx24, takes
  that delay into the registers' tree.  The registers keep their place
  against the partitions' flip-flops and the 20 ps boundary offsets hold.

========================================  =================  =================
Slow corner, extracted                    R6                 R8
========================================  =================  =================
partition clock pins                      150.5 to 167.1 ps  192.0 to 194.2 ps
spread at the pins                        16.7 ps            2.2 ps
partitions' earliest flops, flat          12.5 ps apart      2.4 ps apart
top flip-flops, flat                      347.4 to 417.0 ps  367.9 to 441.3 ps
insertion, flat (limit 595 ps)            422.5 ps           441.3 ps
skew over every flop, flat (limit 100)    72.4 ps            73.4 ps
========================================  =================  =================

The trunk lengthens the paths to the partitions by one buffer and about
60 um of wire, so insertion grew by 19 ps; it stays under the plan's 450 ps.
The flat clock check now fails where the partitions' earliest flops lie more
than 5 ps apart: it rejects R6's layout and passes R8's.

Global routing passed with no edge over its track count; the tightest gcells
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
detailed route: it extracts the layout, reads hold at the fast corner with the
inputs' extra 12 ps, adds the kit's delay cells at the ends below 2 ps with
every other cell locked, and routes only the touched nets again.  On R8 it
found a worst hold of -24.8 ps under that margin, mended 266 ends with 219
delay cells (62 cells resized), and left +1.9 ps; the router ended with no
violations.

==========================  ==================  ==================
Figure                      R6                  R8
==========================  ==================  ==================
sign-off setup, slow        +12.9 ps            +14.0 ps
sign-off hold, fast         +1.9 ps             +2.4 ps
flat setup / hold           +8.1 / +2.6 ps      +8.0 / +2.5 ps
hold cells, top             9.5% of area        9.4% of area
top cells after routing     48,944              48,531
==========================  ==================  ==================

The pictures are ``temuco_kvc-route.png`` and ``temuco_kvc-congestion.png``.
