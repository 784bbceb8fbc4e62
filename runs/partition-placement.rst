Partition placement
===================

``kvc_head`` was floorplanned from its synthesized netlist at 56% and 1.6:1,
with the staging macros flush with the west and east edges and the eight score
banks in four mirrored pairs along the north edge.  Scan flip-flops were
swapped in after the floorplan and stitched by location after global
placement.

============================  =================  =================
Figure                        R1 (width 16)      R3 (width 8)
============================  =================  =================
outline                       177.6 x 111.0 um   170.6 x 106.7 um
utilization after placement   57.2%              56.1% (floorplan)
WNS, slow, ideal clock        +9.1 ps            -20.8 ps
hold WNS, fast, ideal clock   -3.9 ps            -10.0 ps
============================  =================  =================

Worst path
----------

In R3 every failing endpoint is in the compactor's classification
(``u_score.u_compactor.class_tied``).  The path starts at a score bank's read
data, 240 ps after the clock with the 10% derate of the typical-only view, and
runs through about 14 AO/OA levels of the bin comparison::

   u_score.g_bank[2].u_bank.u_macro/rdata_out[33]   239.80
   _42234_/Y (AO32x2)                               326.31
   ...
   u_score.u_compactor.class_tied[5]/D              840.55  (required 843.50 - setup)

Fix
---

The plan clocks the SRAM clock pins about 40 ps ahead of the flip-flops, which
gives this path the margin it lacks under an ideal clock.  The clock tree of
the next run builds that offset.  The hold misses are scan hops and are left
to repair after the clock tree, with ``scan_en`` free.
