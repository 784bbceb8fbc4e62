First synthesis
===============

The first synthesis of the full RTL (commit 21fa39e, slow corner, LVT and RVT,
registers kept as written) gave:

=================================  ========  ==========  ============  ============
Level                              Cells     Flip-flops  Plan, cells   Plan, flops
=================================  ========  ==========  ============  ============
``kvc_head``, width 16             32,445    9,641       26,000        4,000
``kvc_head``, width 8              28,295    8,403       26,000        4,000
``temuco_kvc``, partitions apart   27,631    12,260      14,000        7,000
=================================  ========  ==========  ============  ============

The width-8 row is from commit 6375ea2.

Cause
-----

The plan counted about 4,000 flip-flops in the partition.  The survivor map
alone holds 2,048, the second pass of the compactor keeps four 512-bit rows,
and the staging drain keeps two four-word buffers, so the partition has about
twice the planned registers.  At the top, the merger's gather slots for eight
word credits a head (4,096 bits) and the read fan-out's hold registers
(about 2,600) account for most of the excess.  Every ASAP7 flip-flop has an
inverted output only, so a register kept in its true polarity costs a second
cell, which the plan's cell estimate did not count.

Decision
--------

``COMPACT_WIDTH`` is set to 8, since that brings ``kvc_head`` nearest its
26,000-cell estimate.  A compaction then takes 571 to 699 cycles instead of 315
to 443.  With 8,400 flip-flops the partition needs 16 scan chains of at most
about 600, and the top 24, so the scan ports grew from 48 to 88 bits.  The
specification's cell ceilings (52,000 and 28,000) are not exceeded by the partition;
the top's 27,631 cells before clock-tree and repair buffers are close to its
28,000, and the size check allows 1.5 times that.

Open
----

The outline of both levels grows with the registers: ``kvc_head`` is
170.6 x 106.7 um instead of 156 x 98 um, and the top about 398 x 294 um
instead of 355 x 265 um.
