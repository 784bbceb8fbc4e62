Integration notes
=================

Temuco-KVC is delivered as one hardened block, ``temuco_kvc``, that contains
four placements of its partition ``kvc_head``.  The chip team places the block
beside each HBM3E stack's attention engine, with its west edge facing the
engine and its south edge facing the network-on-chip.  Every figure below was
measured on the final layouts of release 1.6 (run R48) unless it says
otherwise.  One layout and GDS serve two speed grades, 1.15 GHz and 1.2 GHz.

Release 1.6
-----------

Release 1.6 is the next tape-out base.  Both levels are built again from the
RTL of release 1.4 (attention-sink tokens, interface specification, revision
1.4), with a pool of spare cells in each level for later changes in metal
alone.  The ports and commands are those of release 1.4, and so is the
function, with two mends: a ``RELEASE_DONE`` report always leaves after the
response of its own ``RELEASE``, and a ``COMPACT`` waits until the earlier
compaction's ``COMPACT_DONE`` is valid on ``rsp_``, so that every report
carries its own counts (interface specification, Commands and Compaction,
revisions 1.5 and 1.6).  The engine must take responses and reports
without waiting for ``cmd_ready``, ``wt_ready`` or its own command's
acceptance, or the block can stop (interface specification, Commands).

The outline, pins and pin order of the block and of the partition abstract
are release 1.4's: the sign-off's ``frozen`` check compares each level with
the footprint of release 1.4's routed layout (die, rows, pins and macros of
run R43) and finds no change in them.  The macros, the partitions' places,
the channels and the power grid are also as before.  Everything inside the
outline is new against release 1.4, so the chip team must re-read:

- the timing views (Liberty) of both levels at every corner, and the
  stand-alone constraints of the hand-off;
- the routed netlists of both levels, which now hold the spare cells;
- the SPEF of both levels;
- the GDS of both levels.

Against release 1.5 only the top's files change.  The partition's abstract,
timing views, netlist, SPEF and GDS are release 1.5's (the GDS differs in its
time stamps alone).

Spare cells
-----------

Each level holds a pool of spare cells in clusters, every cluster with every
spare type, for a later change in metal alone: inverters, NAND2, NOR2,
AOI22, OAI22, AO22, XOR2, XNOR2, full adders, a buffer, a hold delay cell,
scan flip-flops and clock gates.  Every input of a spare is tied low by a tie
cell of its own and every output is open.  The spares are named
``spare_NN_TYPE_K``, their ties ``spare_NN_TYPE_K_tie``, and the hand-off
lists each spare with its type, place, tie, tied pins and clock pins
(``kvc_head_spares.tsv``, ``temuco_kvc_spares.tsv``).

==============  ========  ======  =========  ============  ==========================
Level           Clusters  Spares  Share of   Share of      Every cell within
                                  cells      cell area
==============  ========  ======  =========  ============  ==========================
``kvc_head``    19        456     1.36%      1.51%         29.5 um of a cluster centre
``temuco_kvc``  30        480     1.21%      1.24%         48.7 um of a cluster centre
==============  ========  ======  =========  ============  ==========================

The partition's spare flip-flops and clock gates are sinks of its clock tree
and count in every clock figure below.  The top's have their clock pins tied:
a change that uses one connects its clock to a leaf of the tree chosen by
arrival, since the nearest leaf puts 24 of the 60 outside the top's
flip-flop arrivals at the slow corner (``runs/spare-cells.rst``).  A spare flip-flop joins a scan
chain in metal by taking a hop's scan input and scan enable; the chain's
length and the scan patterns change with it.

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
one clock, at 869.5 ps (1.15 GHz) or 833.3 ps (1.2 GHz) in function and 10 ns
in scan shift.  The chip's spine sees the insertion delays below, from the
``clk`` pin, with the block's own parasitics, at either grade:

==========================================  ===========  ===========
Sinks                                       Slow         Fast
==========================================  ===========  ===========
flip-flops, all levels                      407.0 to     242.3 to
                                            471.0 ps     292.6 ps
skew across every flip-flop                 64.0 ps      50.3 ps
SRAM clock pins                             373.8 to     228.7 to
                                            403.6 ps     252.1 ps
mean late arrival at the top's flip-flops   433.7 ps     260.8 ps
==========================================  ===========  ===========

The limits are 595 ps of insertion to any flip-flop or SRAM clock pin and
100 ps of skew across every flip-flop.  The SRAM clock pins are clocked ahead
of the flip-flops on purpose (about 40 ps in each partition), to give the
SRAM inputs their hold time.

Port budgets
------------

The ``wt_``, ``cmd_`` and ``rsp_`` ports need 45% of the cycle outside the
block (390 ps at 1.15 GHz, 375 ps at 1.2 GHz), and the ``rd_``, ``wr_``,
``rst_n`` and ``scan_`` ports 50% (435 and 416.7 ps), with a minimum of 0 on
every port. In scan shift every port has 4 ns. The delays count from the mean
clock arrival at the top's flip-flops, taken by the sign-off between the early
and the late arrival (403.7 ps at the slow corner, 302.3 ps at the typical
and 245.1 ps at the fast). The hand-off SDC states them as plain figures
against the register nearest that mean at each corner
(``u_page_write_merger.wr_data[398]`` at the slow corner,
``u_read_fanout.g_head[1].held[153]`` at the typical and
``u_read_fanout.g_head[3].held[122]`` at the fast): a maximum from its late
arrival (433.4, 323.0 and 261.3 ps) and a minimum from its early one (374.0,
281.7 and 228.8 ps). A port that the chip's timing sees with the
block's own parasitics then has the slack that the block's sign-off gave it.

Supply
------

The block is fed from the microbump array over it, a 30 um checkerboard of
VDD and VSS pads 15 um wide, on its M9 straps (54 pads of each).  The 3%
static drop limit of each rail is shared out as 2.0% to the top and 1.0% to
each partition, and the two levels' drops add.  The sign-off measured them
with each grade's workload:

=======  =========  ==========  ===========  ==========  ===========
Rail     Grade      Top         Partition    Sum         Limit
=======  =========  ==========  ===========  ==========  ===========
VDD      1.15 GHz   1.64%       0.20%        1.84%       3%
VSS      1.15 GHz   1.24%       0.18%        1.42%       3%
VDD      1.2 GHz    1.71%       0.21%        1.92%       3%
VSS      1.2 GHz    1.29%       0.19%        1.48%       3%
=======  =========  ==========  ===========  ==========  ===========

Scan and reset
--------------

``scan_en`` is the test enable of every clock gate, held low in function.
The 88 scan chains (``scan_in`` and ``scan_out`` 0 to 87) hold 509 to 528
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
slow           237.4 to 270.4 ps     202.0 to 209.1 ps     247.7 ps
typical        176.6 to 206.8 ps     149.9 to 157.4 ps     186.6 ps
fast           141.7 to 170.2 ps     120.3 to 129.7 ps     151.7 ps
=============  ====================  ====================  ====================

The flip-flops include the 38 spare flip-flops and 19 spare clock gates of
the partition, which are sinks of its tree.  The same latency holds in all
four placements: the four differ by at most 0.2 ps.  The placements' ``clk``
pins arrive within 1.1 ps of each other at the slow corner (182.1 to
183.2 ps) and at the fast corner (117.8 to 118.9 ps; hand-off
``clocks_*.rpt``), all on one trunk of placed buffers.

The partition's port budgets count from the clock at its flip-flop nearest
the mean arrival.  They are set per interface from the top's share in the
farthest placement (the plan, section Partition port budgets):

==================================  =========  ==============  ==========  =======
Ports                               Direction  func, maximum   shift,      Minimum
                                                               maximum
==================================  =========  ==============  ==========  =======
``wt_*``, ``rst_n``                 input      380 ps          4 ns        20 ps
``cfg_*``                           input      480 ps          4 ns        20 ps
``rq_credit``, ``ww_credit``        input      430 ps          4 ns        20 ps
``rw_*``                            input      580 ps          4 ns        20 ps
``sts_*``                           output     510 ps          4 ns        0
``rq_valid``, ``rq_page``,          output     590 ps          4 ns        0
``rq_beat``, ``rq_slot``
``ww_`` outputs                     output     640 ps          4 ns        0
``scan_in``                         input      580 ps,         5 ns        0
                                               561.7 ps at
                                               1.2 GHz
``scan_out``                        output     680 ps,         5 ns        0
                                               661.7 ps at
                                               1.2 GHz
``scan_en``                         input      held at 0       5 ns        0
==================================  =========  ==============  ==========  =======

An output's budget holds the top's clock uncertainty.  ``make
check-port-budgets`` measures the top's share at every placed partition pin
and checks both sides, the maximum and the minimum, in ``func`` and in shift
at the slow and the fast corner, at both grades.  In ``func`` all 2,692 timed
pins are within both budgets at either grade.  The closest on the maximum side
is ``u_head0/scan_in[4]``, 11.2 ps under its budget at the slow corner.
The closest on the minimum side is the output ``u_head1/rq_page[5]``, 9.0 ps
clear at the slow corner, and ``u_head1/ww_data[40]``, 20.0 ps clear at the
fast corner.  In shift all 2,696 pins are within both budgets, with
``u_head3/scan_en`` closest on the maximum side, 500.8 ps under its budget at
the slow corner.

The top's layout flow times the partition by two budget views, so that a
rebuilt top keeps its share within the budgets.  The slow one is the
partition's slow timing view with the setup and clock-to-output arcs raised
to what the budgets leave it.  In both views each output's early
clock-to-output table is flat at the output's minimum, so that the top's hold
repair pads every path that needs more, whatever its load.  The top's
closing session on its routed layout times setup on the partition's own slow
view and hold on a third view, the fast budget view whose inputs' hold arcs
also carry each input's minimum delay.  Its last stage measures every
partition input against its budget as the check does, and on the paths of
inputs within 10 ps of it swaps hold cells for buffers (21 on scan inputs in
R48).  The hand-off and the sign-off use the partition's own views.

Hand-off views
--------------

``make handoff`` builds every view in ``build/handoff`` from the routed
layouts of both levels, after ``make signoff``, whose extraction and record of
slacks it uses.

================================  ===========  ===============  ======  ======================================  =====
File                              Level        Corner           Mode    Contents                                Run
================================  ===========  ===============  ======  ======================================  =====
``temuco_kvc.gds``                top          all              all     the top with the partitions merged      R48
``temuco_kvc.lef``                top          all              all     abstract, pins and obstructions         R48
``temuco_kvc_<c>.lib``            top          slow, typical,   all     timing view, one session a corner       R48
                                               fast
``temuco_kvc.v``                  top          all              all     routed netlist                          R48
``temuco_kvc_<c>.spef``           top          slow, typical,   all     parasitics                              R48
                                               fast
``temuco_kvc_<m>_<c>.sdc``        top          slow, typical,   func,   stand-alone constraints, 1.15 GHz       R48
                                               fast             shift
``temuco_kvc_func_<c>_1g2.sdc``   top          slow, typical,   func    stand-alone constraints, 1.2 GHz        R48
                                               fast
``kvc_head.lef``                  partition    all              all     abstract                                R48
``kvc_head_<c>.lib``              partition    slow, typical,   all     timing view                             R48
                                               fast
``kvc_head.v``                    partition    all              all     routed netlist                          R48
``kvc_head_<c>.spef``             partition    slow, typical,   all     parasitics                              R48
                                               fast
``timing_<m>_<c>.rpt``            flat         slow, fast       func,   worst paths and endpoint summary,       R48
                                                                shift   1.15 GHz
``timing_func_<c>_1g2.rpt``       flat         slow, fast       func    the same at 1.2 GHz                     R48
``clocks_<c>.rpt``                flat         slow, fast       func    insertion and skew by group             R48
``partition_budgets.rpt``         partition    slow, typical,   func,   latency, budgets, pin slacks            R48
                                               fast             shift
``<level>_spares.tsv``            both         all              all     spare cells: type, place, tie, pins     R48
================================  ===========  ===============  ======  ======================================  =====

Every file comes from run R48 (``make handoff`` after ``make signoff`` on
the same clean checkout of commit e2a2687); the shift mode's files serve
both grades.  The SPEF files of both levels are the sign-off's own
extraction; the kit has one set of extraction rules, so the three of a
level are the same.  The stand-alone SDC files are resolved in the open
timer that the sign-off runs, on that extraction and against the register
that the sign-off counts the port delays from (a ``-max`` delay from its
late clock arrival, a ``-min`` delay from its early one).  ``make handoff``
reads them back on the hand-off views alone (netlist, SPEF, Liberty, SDC) at
each mode and corner and both grades, and compares every output port and
every path from an input with the sign-off run's recorded slack of the same
grade, and every port with the slack under the project's own constraints,
with a tolerance of 0.01 ps.  In R48 all 126 comparisons passed, every
hand-off slack within 0.001 ps of the sign-off's.

Estimates and limits of the sign-off
------------------------------------

- The SRAM macros have typical timing views only, so every path into or out of
  one carries a 10% derate at the slow and fast corners and its slack is an
  estimate.  The power of the SRAMs, and so the IR drop, rests on the figures
  that the requirements give per macro.
- The timing views and SPEF rest on one set of extraction rules for every
  corner.
- The hand-off SDC follows the sign-off's extraction.  On the layout tool's
  own extraction the same constraints give port paths slacks up to about
  22 ps apart from the sign-off's, so the hand-off SPEF is the sign-off's.
