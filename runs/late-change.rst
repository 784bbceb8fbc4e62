Late change of release 1.4: attention-sink tokens
=================================================

Release 1.4 keeps the first ``K' = min(K, B, C)`` candidates of each head
through every compaction (interface specification, Compaction; command
``SET_SINK``, 0xC).  It was asked for after release 1.3 was signed off, and is
closed as a functional ECO on release 1.3's routed databases (commit e84fe28,
run R40) at both grades.  The plan is in the design plan, section Late change
of release 1.4; its review before the first ECO build is design review R8.

The start
---------

``make eco-start`` rebuilds both levels from the frozen RTL and flow, which
are release 1.3's, and compares the final DEF files with run R40's checksums
(``eco/start.sha256``).  A clean checkout of e84fe28, built beside it, gave
the same two checksums, so the start databases are R40's.

The patch
---------

The RTL patch (``eco/sink_tokens.patch``) changes four units.  The patched
copy is synthesized with the release's script at 1.15 GHz: 28,302 cells in the
partition (27,986 in release 1.3) and 27,714 at the top (27,719; ceiling
28,000).  The router's netlist update compared the new netlist with the routed
one register by register and took in only the cones whose function changed:

==========  =======================  ==========  ============  ==========
Level       Unit                     New cells   of which      Cells
                                                 registers     removed
==========  =======================  ==========  ============  ==========
kvc_head    ``u_control``            40          12
kvc_head    ``u_score``              74          12
kvc_head    ``u_score.u_histogram``  45          12
kvc_head    all                      159         36            13
temuco_kvc  ``u_command_decoder``    12          0             9
==========  =======================  ==========  ============  ==========

The tests
---------

The locked testbench and every locked vector file stand as they were.  The
``commands`` case, which the lock released, checked 0xC as ``BAD_OPCODE``; it
now sends ``SET_SINK`` to head 1 with 2049, 4095 and 2048, beside the same
checks of the budget, window and length, and two more words with every
ignored bit set (2049, refused, and 0, accepted), so that K is 0 again before
the case's first compaction and its survivor and table files are unchanged;
0xD to 0xF are still answered ``BAD_OPCODE``.  ``commands.hex`` lost one line
and gained five.

Three new cases come from the model and run in the same testbench (run
times in the simulator of the sign-off's bench):

==================  ==========================================================  ======
Case                What it covers                                              Time
==================  ==========================================================  ======
``sinks_workload``  the workload case's setup with K = 0, 1, 4 and 16 on heads  1.9 s
                    0 to 3, then K set again between segments
``sinks_limits``    K' capped by B and by C, K >= L, K + W > L, B = 0 with      4.7 s
                    K > 0, K = 2048 and 2049, min(K, B) > L, ties at the
                    threshold among the remaining candidates, L = 2048 with
                    W = 0, B = 2047 and K = 2048, K = B - 1; noise in every
                    command's ignored bits
``sinks_timing``    K set while beats flow, queued behind ``COMPACT`` and in    2.6 s
                    the middle of a move; reset in the middle of a segment
                    with K set; a refused ``COMPACT`` (``NOT_RELEASED`` and
                    ``NO_PAGES``), then ``SET_SINK``, then an accepted one
==================  ==========================================================  ======

In each case the survivors of every compaction differ from those of K = 0,
which the generator checks, and each case fails on release 1.3's RTL.  The
testbench's own list holds at most twelve runs and holds the twelve locked
ones, so the three cases stand in each configuration as extra runs of the
same testbench: the sign-off's coverage and mutant checks run them, but its
``bench`` and ``gatesim`` checks do not.  ``make check-sink-netlist`` runs
them, and the ``commands`` case, on the routed netlists of both levels.

Results (run R43)
-----------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
a18d733: the start databases' checksums equal R40's, the ECO ran from its
start, and all four configurations gave SIGNOFF PASS with ``frozen`` among
the passed checks; the project's own checks passed on the ECO'd layouts at
both grades (``flat-checks.txt``, ``port-budgets.txt``).  ``make handoff``
then built the hand-off views of the ECO'd layouts, once the checkout was
moved to commit 7349afa, which corrects the hand-off's path to the
sign-off's runs (``handoff.txt``).  Run R44, ``make signoff`` on a clean
checkout of 7349afa, rebuilt the ECO'd DEF files of both levels byte for
byte and passed ``kvc_head``'s sign-off with the same figures before it was
stopped.

The sign-off's ``frozen`` check, against the start database of each level
(``signoff/kvc_head.frozen.toml``, ``signoff/temuco_kvc.frozen.toml``, both
generated by ``eco/frozen_except.py`` from the cells that moved between the
start and patched DEF files):

==========  =====  =======  =======  =====  ======  ===========================================
Level       Added  Removed  Resized  Moved  Nets    Listed under ``except``
                                                    rerouted
==========  =====  =======  =======  =====  ======  ===========================================
kvc_head    160    13       51       32     457     36 new flip-flops as tree sinks; 13 removed
                                                    cells; 29 resized cells that the
                                                    legalizer moved; 3 cells that the
                                                    legalizer moved one site with their
                                                    masters unchanged
temuco_kvc  12     9        6        3      261     9 removed cells; 3 resized cells that the
                                                    legalizer moved
==========  =====  =======  =======  =====  ======  ===========================================

Ports, pins, pin order, outline, clock tree and placement show no change
beyond the list, and no listed name is left without a change.  The added
cells are the patch's (159 in the partition, 12 at the top) and one buffer
of the partition's hold repair; the resized cells are the routed ECO's
(``build/eco/LEVEL/repair_cells.txt``).  The top added no hold cell.  The
pictures ``kvc_head-eco.png`` and ``temuco_kvc-eco.png`` show the added cells
over each layout.

Of the 32 moved cells of ``kvc_head``, 29 were resized by the routed ECO and
then moved by legalization.  The other three, ``_29330_`` and ``_29398_``
(INVx1) and ``output1165`` (BUFx3), were moved one site (0.054 um) by
legalization with their masters unchanged, and the ECO's repair record does
not hold them.  The tables took every cell that moved as an exception, so
their ``placement`` and ``clock_tree`` items rested on a list written from
what moved.

Worst slack by class from the sign-off, over both modes and the three
corners, in ps, release 1.3 (R40) against release 1.4 (R43):

==========  =====  ============  =======  =======  =============================================
Level       Grade  Class         R40      R43      R43's worst path
==========  =====  ============  =======  =======  =============================================
kvc_head    1.2    setup         +20.4    +20.9    ``rw_valid`` to the ``rw`` clock gate's
                                                   enable
kvc_head    1.2    output setup  +35.1    +34.2    ``u_staging.ww_data[106]`` to ``scan_out[10]``
kvc_head    1.15   setup         +56.6    +57.1    the same as at 1.2 GHz
kvc_head    1.15   output setup  +53.0    +52.1    the same as at 1.2 GHz
kvc_head    both   hold          +9.1     +6.9     ``u_control.window[6]`` to the scan input of
                                                   ``u_score.budget_held[5]``, a hop that the
                                                   new run of ``sinks_held`` moved
kvc_head    both   output hold   +32.4    +27.2    ``u_staging.survivors_held[10]`` to
                                                   ``scan_out[6]``
temuco_kvc  1.2    setup         +14.1    +16.5    ``rd_req_ready`` to a read-arbiter queue's
                                                   fill count, as in R40
temuco_kvc  1.2    output setup  +107.7   +105.0   ``cmd_ready``
temuco_kvc  1.15   setup         +32.0    +34.4    the same as at 1.2 GHz
temuco_kvc  1.15   output setup  +128.9   +126.2   the same as at 1.2 GHz
temuco_kvc  both   hold          +4.3     +4.3     a scan hop in the page-write merger, as in R40
temuco_kvc  both   output hold   +62.2    +62.1    ``rd_req_addr[26]``
==========  =====  ============  =======  =======  =============================================

Hold is the same at both grades, and every class's worst is in ``func``.
The top's worst setup path is the input ``rd_req_ready``; it gained 2.4 ps
from the routed ECO's sizing.  No path of the patch is the worst of its
class.  Timed at 1.2 GHz at the slow corner on the sign-off's extraction of
the partition (``scripts/grade_paths.tcl`` with the partition's ``func``
constraints, every endpoint under 80 ps, 242 of them), the new registers'
worst are ``u_score.u_histogram.search_budget[11]`` at +35.7 ps (from
``sinks_held[0]``) and ``u_score.sinks_held[3]`` at +36.3 ps (from the
budget register); the other new registers have more than 80 ps.

Flat across both levels (``make checks`` on the ECO'd layouts, run R43,
``flat-checks.txt``), in ps, against release 1.3 (R40):

=====================================  ==================  ==================
Figure                                 R40                 R43
=====================================  ==================  ==================
setup, func, slow, 1.2 GHz             +6.6                +9.8
setup, func, slow, 1.15 GHz            +26.7               +27.7
setup, func, fast, 1.2 GHz             +165.4              +166.0
hold, func, fast                       +5.3                +5.3
hold, func, slow                       +24.0               +16.4
insertion, slow / fast                 479.5 / 295.9       480.6 / 295.9
skew, slow / fast                      60.3 / 53.5         65.4 / 53.5
partitions' earliest flops, slow       within 3.1          within 3.1
hold cells, partition / top / flat     2.8 / 4.7 / 3.3%    2.8 / 4.7 / 3.3%
SLVT, partition / top / flat           5.0 / 7.0 / 5.4%    4.9 / 7.0 / 5.4%
scan chains, flops                     508 to 526          508 to 538
=====================================  ==================  ==================

The new flip-flops hang on existing leaves, which they load, and the leaf
that the flow picks is the nearest one whose path to the clock port has
buffers alone, whatever its arrival.  They now stand at both ends of the
partition's clock arrivals: alone at the slow corner its flip-flops see
220.3 to 282.7 ps from its ``clk`` pin (245.0 to 269.8 ps in release 1.3),
the earliest ``u_control.sink[11]``, on a lightly loaded leaf, and the latest
``u_score.sinks_held[9]``, on the leaf that took all twelve ``sinks_held``
flops, whose clock slew at the typical corner rose from 42.7 ps to 51.9 ps
(limit 60 ps).  The flat skew at the slow corner rose from 60.3 to 65.4 ps
(limit 100 ps), and the mean arrival, from which the port budgets count,
stayed within 0.3 ps.  Setup and hold of every path through them are met
(above); a leaf chosen by arrival as well as by distance would have kept the
spread, and is not in the flow (listed in the README).  The flat hold at the slow
corner fell to +16.4 ps, on the scan hop from ``u_control.window[6]`` to
``u_score.budget_held[5]`` in ``u_head2``, which is also the partition's own
worst hold path; the fast corner binds at +5.3 ps, as in R40.

.. image:: kvc_head-eco.png
   :alt: kvc_head after the ECO, the patch's added cells highlighted

``kvc_head`` after the ECO (run R43, ``make eco-pictures``): the 159 cells
that the patch added, highlighted, sit together near the control registers
and the score unit's search logic that they feed.

.. image:: temuco_kvc-eco.png
   :alt: the top's south strip after the ECO, the patch's added cells highlighted

The top's neighbourhood of the patch: the 12 cells of the command decoder,
highlighted, in the south strip below ``u_head0``.  ``kvc_head-eco-clock.png``
shows the partition's clock nets after the ECO.


Equivalence: the sign-off's ``equiv`` (routed netlist against the patched
RTL's synthesized netlist) and ``rtl`` (against the patched RTL) passed at
both levels and both grades.  Synthesis of the patched RTL: 28,302 cells in the partition and 27,714 at
the top, under the top's ceiling of 28,000.

Trials
------

Each trial ran on R40's layouts; setup is at the slow corner at 1.2 GHz and
hold at the fast corner, in ps, in the ECO's own session before and after its
routed ECO unless a sign-off is named.

=====  ================================================  ==================  ==================  =============================================
Trial  Change                                            Partition           Top                 What moved, and the cause found
=====  ================================================  ==================  ==================  =============================================
E1     first RTL: ``K'`` taken whole at the start of     -454.5 / +4.7       not run             the budget net of ``K'`` went through release
       the compaction, budget held net of it                                                     1.3's ripple subtraction ``L - W``, reused by
                                                                                                 the netlist update: the candidate count is not
                                                                                                 needed, ``min(K, B)`` serves
E2     ``min(K, B)`` held; search starts from            -95.0 / +0.5        not run             the sink test subtracted the held count from
       ``budget - sinks``; sink test by subtraction                                              the slot number in every pass cycle
E3     sink test by group number and lane mask           -88.0 / +1.6        not run             the search's start subtracted and selected in
                                                                                                 one cycle
E4     the subtraction registered (``search_budget``)    -137.5 / -62.0      not run             the new registers took a clock net near the
                                                                                                 root, 141 ps early
E5     new free-running registers on the nearest leaf    -37.5 / -8.2,       not run             closed by sizing and delay cells; review R8-1
                                                         +14.5 / +4.4                            found that eleven of the twelve sink flops
                                                                                                 had taken a leaf behind the weight input's
                                                                                                 clock gate
E6     leaves that buffers alone lead to the clock port  -36.0 / -9.1,       -307.7 / +0.2,      the top's output margin read 108.9 ps, its
                                                         +14.9 / +5.0        -30.2 / -51.9       mean taken before extraction (156.8 ps, 246.6
                                                                                                 after); the decoder's new gate drove four
                                                                                                 heads' ``cfg_op`` flops across the die
E7     mean after extraction; the flow's cell list;      -36.0 / -9.1,       -305.9 / +0.2,      the router's design repair buffered 2,836 of
       design repair, then setup repair without cell     +2.0 / +4.4         +11.2 / +2.5        the top's nets against coupling (7,888 nets
       moves; the top on sign-off views, 10 ps kept                                              routed again); E5 and E6 had used xp cells
E8     no design repair                                  -36.0 / -9.1,       -305.9 / +0.2,      18 nets routed again at the top; sign-off at
                                                         +2.0 / +4.4         +15.0 / +3.1        1.2 GHz passed frozen, slack and electrical at
                                                                                                 both levels (partition +20.9 / +6.9)
R43    the release run: E8's stages from a clean         -36.0 / -9.1,       -305.9 / +0.2,      the same figures as E8; the routed ECO added
       checkout (commit a18d733), from R40's rebuilt     +2.0 / +4.4         +15.0 / +3.1        one hold buffer in the partition and none at
       start                                                                                     the top; all four sign-offs passed
=====  ================================================  ==================  ==================  =============================================

The partition's +2.0 ps after E7 is ``scan_out[9]``, which stood there in
release 1.3's own layout: the flow's constraints give the scan outputs a
tighter budget than the sign-off's (design plan, Speed grade).  The repair
could not raise it and left it, and every new path met the 15 ps kept.

The output margin
-----------------

The top's routed ECO reads the flat design's mean clock arrival at the fast
corner from a flat session of the patched partition and the top after its
incremental route (``build/eco/temuco_kvc/flat_mean.txt``, 46,060 registers),
and the top's own mean from its extracted layout, and asks the outputs for
the gap plus 5 ps.  Its log and ``output_margin.txt`` give the figures:
``output hold margin 19.2 ps: flat mean 260.8 ps, top mean 246.6 ps, kept 5
ps``.  Given no flat mean, the stage stops with ``ECO-0020`` and writes no
database (tried on the top's patched layout).

Causes
------

- The netlist update reuses every gate of the routed netlist that still
  serves, so a new register whose next state goes through old, slow logic
  keeps that logic.  Release 1.3's ripple subtractions (synthesis mapped for
  1.15 GHz with slack to spare) then set the new paths.  The fix was in the
  RTL: hold only what is cheap to compute at the compaction's start, and
  register the rest a cycle later.
- A free-running register added by the update is clocked from the first net
  that is logically the clock, which was near the root; gated trees carry
  leaf names like free ones.  The flow now hangs it on the nearest leaf whose
  path to the clock port has buffers alone, and logs the root of every new
  register's clock.
- The top's mean clock arrival in a two-corner session, read before
  extraction, was 90 ps early.  Read after extraction it agrees with a
  single-corner session (246.6 ps).  The flat mean is 260.8 ps, so the
  outputs ask for 19.2 ps more hold, not the release's fixed 50.
- The budget views read the partition's scan inputs up to 25 ps short at the
  top on release 1.3's own layout, and the router's design repair buffers
  against coupling, which no limit asks for.  Either made the top's routed
  ECO touch thousands of the release's nets.
