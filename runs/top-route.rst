Top clock tree and routing
==========================

``temuco_kvc`` was built against the routed partition's views (commit
d320a7b's flow) and routed with 0 router violations.  Its first whole
sign-off run was stopped before a verdict, with the misses listed in
``signoff/pending``.

Channel congestion
------------------

With 6 um soft channels the global route failed at 146% (GRT-0116): the
vertical channel held 1,619 weight fan-out cells and the repeaters of the
upper partitions' nets.  Channels of 10.8 um only brought it to 137%.  The
vertical channel is now a hard blockage, with its taps and row ends removed,
and the middle channel stays soft for buffers.  The route then passed with no
edge over its track count and the tightest gcell at 104%, at ``u_head3``'s
pins.  M4 and M6 are 41% used and M7 14%, so the strip carries its east-west
traffic well inside the 70% it was sized for.

Partition pins shut in
----------------------

The top's routing first stopped with DRT-0073 on 2,700 pins: the partition's
supply rails and vias stood 23 nm outside its die, and the abstract's
blockages followed them over the pins.  Rows now stop one row inside the
south and north edges at both levels.

Repair
------

The stock design repair at global route put 64,328 buffers on 48,129 nets and
overflowed.  The top skips it and runs a setup-only repair, which took setup
from -9.2 to +3.7 ps.

Clock tree
----------

==========================  ====================  =========
Sinks, slow corner          Insertion             Spread
==========================  ====================  =========
partition clock pins        150.5 to 167.1 ps     16.7 ps
top flip-flops              347.4 to 417.0 ps     69.6 ps
partition flip-flops, flat  378 to 416 ps
SRAM clock pins             340.0 to 347.6 ps     7.5 ps
==========================  ====================  =========

Flat insertion is at most 417 ps (limit 595) and the flat spread 70 ps (limit
100), of which 40 ps is the intended boundary skew: 1,684 launching registers
were asked 20 ps late and 4,512 capturing registers 20 ps early, and the tree
met that within 16.6 ps.  The tree builder balanced the partition pins as
sinks, not as a placed trunk, so the upper and lower partitions differ by up
to 16.7 ps.

Hold
----

13,535 hold buffers take 1,078 um2, 13.2% of the top's cell area, against a
limit of 10%.  About 1,500 input ports have a minimum input delay of 0, and
each missed hold by 40 to 55 ps at the fast corner before repair: the 5%
derates over about 250 ps of fast insertion cost about 25 ps of that, with no
common-path credit at a port.  Scan hops and the registers that the boundary
skew moves make up the rest.  Ordering each chain to visit the capturing
registers first and the launching ones last cut the hold endpoints only from
9,651 to 8,936.  Sign-off measured -3.1 ps of hold on seven weight inputs
(``wt_data[390]`` to ``u_weight_fanout.input_data[390]``) where the flow had
seen +4.3 ps.

=================  ================  =============  ==========
Stage              Setup WNS, slow   Hold buffers   Overflow
=================  ================  =============  ==========
placement          -12.5 ps          none
clock tree         +12.4 ps          12,307         not run
global route       +0.8 ps           13,535         none
final, extracted   +3.7 ps           13,535         none
=================  ================  =============  ==========
