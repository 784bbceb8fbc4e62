Integration notes
=================

Temuco-KVC is delivered as one hardened block, ``temuco_kvc``, that contains
four placements of its partition ``kvc_head``.  The chip team places the block
beside each HBM3E stack's attention engine, with its west edge facing the
engine and its south edge facing the network-on-chip.  Every figure below was
measured on the final layouts of release 1.0 (run R17) unless it says
otherwise.

Outline and pins
----------------

The block is 385.074 x 284.850 um, with its origin at the south-west corner.
Signals route up to M7 inside it, and M8 and M9 carry its supply.

==============================  =======  =======================  ==========
Ports                           Edge     Range, um                Layers
==============================  =======  =======================  ==========
``wt_*``                        west     y 1.0 to 61.6            M4, M6
``cmd_*``, ``rsp_*``            west     y 63.6 to 115.6          M4, M6
``clk``                         south    x 192.537                M5, M7
``rd_*``, ``scan_en``,          south    x 40.0 to 190.5          M5, M7
``rst_n``, west scan ports
``wr_*``, east scan ports       south    x 194.5 to 384.1         M5, M7
==============================  =======  =======================  ==========

The west scan ports are ``scan_in`` and ``scan_out`` 0 to 15, 32 to 47 and
64 to 75, and the east ones 16 to 31, 48 to 63 and 76 to 87.  The north and
east edges carry no signals.

Clock
-----

``clk`` enters at the middle of the south edge from the chip spine.  There is
one clock, at 869.5 ps in function and 10 ns in scan shift.  The chip's spine
sees the insertion delays below, from the ``clk`` pin, with the block's own
parasitics:

==========================================  ===========  ===========
Sinks                                       Slow         Fast
==========================================  ===========  ===========
flip-flops, all levels                      380.3 to     228.0 to
                                            454.8 ps     284.3 ps
skew across every flip-flop                 74.5 ps      56.3 ps
SRAM clock pins                             354.2 to     215.3 to
                                            376.8 ps     233.3 ps
mean arrival at the top's registers         388.3 ps     235.4 ps
==========================================  ===========  ===========

The limits are 595 ps of insertion to any flip-flop or SRAM clock pin and
100 ps of skew across every flip-flop.  The SRAM clock pins are clocked ahead
of the flip-flops on purpose (about 40 ps in each partition), to give the
SRAM inputs their hold time.

Port budgets
------------

The ``wt_``, ``cmd_`` and ``rsp_`` ports need 390 ps of the cycle outside the
block, and the ``rd_``, ``wr_``, ``rst_n`` and ``scan_`` ports 435 ps, with a
minimum of 0 on every port.  In scan shift every port has 4 ns.  The delays
count from the mean clock arrival at the top's registers.  The hand-off SDC
states them as plain figures against the clock at the register nearest that
mean: it is 388.3 ps (slow), 290.1 ps (typical) and 235.4 ps (fast).  A port
that the chip's timing sees with the block's own parasitics then has the
slack that the block's sign-off gave it.

Supply
------

The block is fed from the microbump array over it, a 30 um checkerboard of
VDD and VSS pads 15 um wide, on its M9 straps (54 pads of each).  The 3%
static drop limit of each rail is shared out as 2.0% to the top and 1.0% to
each partition, and the two levels' drops add.

=======  ==========  ===========  ==========  ===========
Rail     Top         Partition    Sum         Limit
=======  ==========  ===========  ==========  ===========
VDD      1.63%       0.19%        1.82%       3%
VSS      1.23%       0.17%        1.41%       3%
=======  ==========  ===========  ==========  ===========

Scan and reset
--------------

``scan_en`` is the test enable of every clock gate, held low in function.
The 88 scan chains (``scan_in`` and ``scan_out`` 0 to 87) hold 508 to 526
flip-flops each and shift at 100 MHz.  Chains 0 to 63 run through the
partitions, 16 each, and 64 to 87 through the top.  ``rst_n`` is synchronous
and active low, and must be held low for at least 4 cycles.  After reset the
ports stay not ready until the score store and page map are swept, 2,055
cycles in the reset check.

The partition
-------------

``kvc_head`` is 170.640 x 106.650 um, hardened once and placed four times in
R0, with channels of 6.48 um across and 7.83 um up between the placements.

=============  ================  ===========
Placement      Origin, um        Row
=============  ================  ===========
``u_head0``    36.288, 62.640    lower, west
``u_head1``    213.408, 62.640   lower, east
``u_head2``    36.288, 177.120   upper, west
``u_head3``    213.408, 177.120  upper, east
=============  ================  ===========

All its signal pins lie on its south edge on M3 and M5, and its supply pins on
M6 straps; it routes on M1 to M6.  Its abstract carries one clock latency,
from its ``clk`` pin to its sinks:

=============  ====================  ====================  ====================
Corner         Flip-flops            SRAM clock pins       Mean, flip-flops
=============  ====================  ====================  ====================
slow           194.5 to 215.3 ps     156.6 to 167.8 ps     206.1 ps
typical        151.5 to 167.4 ps     120.2 to 128.9 ps     159.5 ps
fast           123.6 to 140.6 ps     99.4 to 107.4 ps      133.2 ps
=============  ====================  ====================  ====================

The same latency holds in all four placements: measured flat from each
placement's ``clk`` pin, the four differ by at most 0.2 ps at either corner.
The flat figures are about 8 ps (slow) and 4 ps (fast) above those alone,
because the flat session counts the top's last wire to the pin and the real
slew at it.  The placements' ``clk`` pins themselves arrive within 2.9 ps of
each other (193.5 to 196.4 ps, slow), all on one trunk of placed buffers.

The partition's port budgets count from the clock at its flip-flop nearest
the mean arrival, in both modes the same except that every maximum is 4 ns in
shift:

==========================================  ===========  ========  =====
Ports                                       Direction    Maximum   Minimum
==========================================  ===========  ========  =====
``wt_``, ``cfg_``, ``rw_``, ``rq_credit``,  input        300 ps    20 ps
``ww_credit``, ``rst_n``
``sts_``, ``rq_``, ``ww_``                  output       300 ps    0
``scan_en``                                 input        300 ps    0
``scan_in``                                 input        500 ps    0
``scan_out``                                output       500 ps    0
==========================================  ===========  ========  =====

In the flat design the worst slack through each group of pins, over the four
placements, is at least 30.3 ps of setup at the slow corner (``scan_`` at
``u_head3``) and 15.8 ps of hold at the fast corner (``ww_`` at ``u_head1``),
in ``partition_budgets.rpt``.  The budgets themselves are not held by the
top: its side takes more than 300 ps on 291 inputs and 334 outputs, up to
541 ps (``u_head1/rw_data[54]``) and 605 ps (``u_head2/ww_valid``), measured
in a review of the final layout and by ``make check-port-budgets`` (779 of
2,696 pins over, design review R4-1).  The flat slacks stay
positive because the partition needs far less than its share at those pins,
so a partition rebuilt to use its whole budget would not fit these
placements.

Hand-off views
--------------

``make handoff`` builds every view in ``build/handoff`` from the routed
layouts of both levels.

==============================  ===========  ===============  ======  ======================================  =====
File                            Level        Corner           Mode    Contents                                Run
==============================  ===========  ===============  ======  ======================================  =====
``temuco_kvc.gds``              top          all              all     the top with the partitions merged      R17
``temuco_kvc.lef``              top          all              all     abstract, pins and obstructions         R17
``temuco_kvc_<c>.lib``          top          slow, typical,   all     timing view, one session a corner       R17
                                             fast
``temuco_kvc.v``                top          all              all     routed netlist                          R17
``temuco_kvc_<c>.spef``         top          slow, typical,   all     parasitics                              R17
                                             fast
``temuco_kvc_<m>_<c>.sdc``      top          slow, typical,   func,   stand-alone constraints                 R17
                                             fast             shift
``kvc_head.lef``                partition    all              all     abstract                                R17
``kvc_head_<c>.lib``            partition    slow, typical,   all     timing view                             R17
                                             fast
``kvc_head.v``                  partition    all              all     routed netlist                          R17
``kvc_head_<c>.spef``           partition    slow, typical,   all     parasitics                              R17
                                             fast
``timing_<m>_<c>.rpt``          flat         slow, fast       func,   worst paths and endpoint summary        R17
                                                              shift
``clocks_<c>.rpt``              flat         slow, fast       func    insertion and skew by group             R17
``partition_budgets.rpt``       partition    slow, typical,   func,   latency, budgets, pin slacks            R17
                                             fast             shift
==============================  ===========  ===============  ======  ======================================  =====

Every file comes from run R17.  The kit has one set of extraction rules, so
the three SPEF files of a level hold the same capacitance on every net and
differ only in node numbering.  The stand-alone SDC files were read back in a
timing session on the hand-off views alone (netlist, SPEF, Liberty, SDC), and
every port's setup and hold slack agreed with the project's own constraints
within 0.002 ps at each mode and corner (``make handoff`` runs that
comparison).

Estimates and limits of the sign-off
------------------------------------

- The SRAM macros have typical timing views only, so every path into or out of
  one carries a 10% derate at the slow and fast corners and its slack is an
  estimate.  The power of the SRAMs, and so the IR drop, rests on the figures
  that the requirements give per macro.
- The timing views and SPEF rest on one set of extraction rules for every
  corner.
- The sign-off measures the mean arrival on its own extraction: 388.2 ps
  (slow) and 236.3 ps (fast), within 1 ps of the figures that the hand-off SDC
  takes from the hand-off parasitics.
- The port slacks that the sign-off run reports do not match those of the
  hand-off views.  On the 757 output ports, the hand-off gives 14.9 ps less
  setup slack than the sign-off at the median at the slow corner (66.6 ps less
  at most, 3.1 ps more at most) and 26.2 ps less at the fast corner (16.1 to
  29.3 ps less).  The main cause is the timer: the hand-off SDC was resolved
  in the layout tool's timer, which reads a delay counted from a register
  (``-reference_pin``) differently from the open timer that the sign-off
  runs.  Read by the open timer (``sta``) on the hand-off views, the project's
  own constraints give the output ports setup slacks 1.2 ps below the
  sign-off's at the median at the slow corner (21.2 ps below to 11.3 ps
  above), the rest coming from the sign-off's own extraction and its choice of
  another register near the mean (``u_read_fanout.g_head[2].held[354]``).  The
  hand-off SDC, which holds plain figures, gives the same slack in both timers
  on the port checked (``rsp_data[41]``: 73.4 and 73.3 ps).  Resolving the
  figures in the open timer would bring the hand-off to the sign-off's
  reading; that is not done.
