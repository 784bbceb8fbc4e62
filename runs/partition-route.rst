Partition clock tree and routing
================================

``kvc_head`` was taken from placement (R3) through the clock tree, repair,
routing, fill and extraction, and signed off whole (commit d320a7b; the
layout was built by its flow files).

================================  =================  ====================
Figure                            Before             After
================================  =================  ====================
setup WNS, slow                   -20.8 ps (place)   +55.1 ps (sign-off)
hold WNS, fast                    -10.0 ps (place)   +7.5 ps (sign-off)
router violations                 956                0
SRAM clock pins ahead of flops    about 12 ps        43.3 ps (slow)
hold buffers                      none               3,534, 4.8% of area
================================  =================  ====================

SRAM clock lead
---------------

A plain tree clocked the SRAM pins only about 12 ps ahead of the flip-flops.
The strong clock gates are now placed at their SRAM pins before the tree, the
SRAM pins are asked 40 ps ahead, and the tree's skew is bounded at 40 ps.  The
tree gives 43 ps at slow, 35 ps at typical and 31 ps at fast, and the bank
read into the compactor went from -20.8 to +54.6 ps.  The hold paths into the
SRAMs are clean, and the remaining fast-corner hold misses before repair were
scan hops and ports with a minimum delay of 0.

=================  ===================  ========  ======================
Corner             Flop insertion       Skew      Clock-pin slew, max
=================  ===================  ========  ======================
slow               227.9 to 248.7 ps    20.8 ps   47.5 ps
typical            170.2 to 186.3 ps    16.1 ps   37.2 ps (limit 60)
fast               135.2 to 152.3 ps    17.2 ps   32.8 ps
=================  ===================  ========  ======================

Bank pin access
---------------

Detailed routing first stopped at 956 violations, all on the M4 pins of banks
2, 6 and 7, whose pin edges sat at offsets from the M5 tracks that the router
could not reach cleanly.  The floorplan now places the banks at the two
offsets that routed clean, which left 6 violations, and a post-route step
reroutes the nets that the checker names from their guides.  The result is 0.
The router is not deterministic at this size: the same inputs closed in one
run and needed the reroute in another.

Sign-off
--------

``signoff run signoff/kvc_head.toml`` gave SIGNOFF PASS with 27 checks
passed (``kvc_head-signoff.txt``)::

   SIGNOFF PASS kvc_head: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record
   setup_slack_ns=0.055073 hold_slack_ns=0.007518 power_mw=42.236
   ir_drop_pct=0.188 clock_skew_ns=0.0177 clock_latency_ns=0.220
