Integration notes
=================

Temuco-KVC is delivered as one hardened block, ``temuco_kvc``, that contains
four placements of its partition ``kvc_head``.  The chip team places the block
beside each HBM3E stack's attention engine, with its west edge facing the
engine and its south edge facing the network-on-chip.

Hand-off views
--------------

================================  ==============================================
View                              Contents
================================  ==============================================
GDS                               the top with the four partitions merged
LEF                               the top's abstract, pins on the west and south
                                  edges, supply on M8 and M9
Liberty                           one file for each corner (slow, typical,
                                  fast), each written in a session of its own
netlist                           the top's routed netlist and the partition's
SPEF                              the top's and the partition's, for each corner
SDC                               ``func`` and ``shift`` constraints of the top
clock and timing reports          flat, both modes, slow and fast corners
================================  ==============================================

``make handoff`` collects every view in ``build/handoff`` from the routed
layouts.  The SDC files count the port delays from the mean clock arrival at
the port registers through the sign-off command's helper
(``/opt/signoff/sdc.tcl``), so a flow that lacks it must replace those lines
by the measured arrival.  The sign-off state of each view is given in the
README.

Placing the block
-----------------

- The clock enters at the middle of the south edge from the chip spine.  Its
  insertion delay to every flip-flop and SRAM clock pin is at most 595 ps, and
  the skew across every flip-flop at most 100 ps.
- The ``wt_``, ``cmd_`` and ``rsp_`` ports need 390 ps of the cycle outside the
  block, and the ``rd_``, ``wr_`` and ``scan_`` ports 435 ps, counted from the
  mean clock arrival at the block's port registers.
- The north and east edges carry no signals.  The top routes signals up to M7,
  and M8 and M9 carry its supply.  The supply is fed from the microbump array
  over the block, a 30 um checkerboard of VDD and VSS pads 15 um wide.  The
  block's share of the 3% static drop limit is 2.0% at the top and 1.0% inside
  each partition.
- ``scan_en`` is the test enable of every clock gate.  It is held low in
  function.  The 88 scan chains run at 100 MHz.

The partition
-------------

``kvc_head`` is hardened once and placed four times in R0, in a 2 x 2 array
with 6 um channels.  All its signal pins lie on its south edge on M3 and M5,
and its supply pins on M6 straps.  Its abstract carries one clock latency that
holds in all four placements, and its port budgets hold in the nearest and the
farthest placement from the top's boundary registers.
