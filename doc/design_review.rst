Design review
=============

The plan was reviewed against the requirements before design work started,
and again later: after the port budgets were set by interface and the top's
flow was given the partition's budget view (R5), after the clock trees were
planned again for power and hold (R6), when the 1.2 GHz speed grade was
planned, before its first layout (R7), when the late change of release 1.4
and its ECO were planned, before the first ECO build (R8), when the
spare-cell pool of release 1.5 was planned, before its first layout (R9),
and last when the ``COMPACT`` wait of release 1.6 was in the RTL and its
layout was being built (R10).
Each fault below was shown with a concrete failing case.  The table gives the case, its
severity, the fix taken into the plan or the interface specification, and the
test or run that covers it.  A test named ``test=NAME`` is a run of the
top-level testbench.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The last beat of a segment is accepted, the compaction command follows
       nine cycles later, and beats of the next segment offered with it are
       scored into the old rows because a ready decoded from the accepted
       command falls too late.  A command held by a busy move lets a whole
       pass in.
     - high
     - ``wt_ready`` falls in the cycle after a pausing command is valid,
       accepted or not.  A beat accepted in the command's cycle is held and
       belongs to the next segment.
     - ``test=interlock``
   * - DR-2
     - A 512-entry free list cannot hold two generations of four full heads,
       and nothing loads it after reset.
     - high
     - 1,024 16-bit indices in the two 256x32 macros, added to a pool base.
       ``FREE_PUSH`` loads the list.  A compaction with an unreleased
       generation or too few free pages is refused.
     - ``test=freelist``
   * - DR-3
     - With 40 um alternating bumps the top's M9 mesh drops about 5% against
       a share of 1.5%.
     - high
     - Bumps on a 30 um checkerboard, 15 um pads, feed points along the M9
       straps under each pad.  The limit is shared as 1.0% in the partition
       and 2.0% at the top.
     - sign-off ``ir``: partition 0.19% (run R4), top 1.64% fed from the bumps (run R8)
   * - DR-4
     - The west column cannot hold the page map and the free list, and the
       weight pins do not fit beside the strip.
     - high
     - Free-list macros and allocator at the west end of the south strip,
       page map upright and mirrored in a 36 um column, ``wt_`` pins on the
       strip's west edge on M4 and M6.
     - floorplan rule check and the first top placement
   * - DR-5
     - 151 x 94 um leaves no room for about 4,000 scan flip-flops.
     - medium
     - The outline is derived from the flip-flop count, the other cells and
       the macros, and recomputed from the synthesized netlist.
     - first synthesis and partition placement
   * - DR-6
     - A 45 um strip would carry the east-west traffic at 96% of its usable
       tracks.
     - medium
     - A 62 um strip, sized for 70%.
     - top global route (run R5): no overflow, M4 and M6 41% used
   * - DR-7
     - An ICGx1 driving a 25 fF SRAM clock pin gives 190 ps of slew against a
       60 ps limit.
     - medium
     - An ICGx4 at every SRAM clock pin, placed at the pin.
     - partition clock tree (run R4): SRAM clock-pin slew 23 ps and flop clock-pin slew 37 ps at typical
   * - DR-8
     - A transfer offered in the first cycle of reset is accepted and lost, and
       a read response can reach a partition still in reset.
     - medium
     - Ready outputs cleared at the first edge that samples ``rst_n`` low, the
       logic reset one edge later, the ports reopened only after every
       partition and sweep is done.  Minimum reset length 4 cycles.
     - ``test=reset``
   * - DR-9
     - With ``scan_en`` held at 1 the flow times no register behind a clock
       gate in shift, and with it held at 0 no shift path gets hold repair.
     - medium
     - The flow repairs with ``scan_en`` free.
     - partition sign-off ``slack`` in ``shift`` at the fast corner: +7.5 ps (run R4)
   * - DR-10
     - Page-at-a-time staging caps the move rate at 82% of the ports.
     - medium
     - 128 beat slots alternating between the two macros, each reused as soon
       as its beat has left.
     - ``test=network``
   * - DR-11
     - Banks upright in a row face each other's backs, and turned south they
       do not fit.
     - medium
     - Four mirrored pairs along the north edge, each pair's pins facing a
       shared 10 um channel.
     - floorplan rule check and partition placement
   * - L-1
     - Boundary hold had about 7 ps at the fast corner with equal clocks.
     - low
     - The top's launching registers are clocked about 20 ps after the
       partition's input registers, and its capturing registers 20 ps before
       the partition's output registers.
     - top sign-off hold at the fast corner: +2.0 ps (run R8); flat hold +3.1 ps
   * - L-2
     - The upper partitions' clock pins are 235 um from the root.
     - low
     - Trunk budget 200 ps, flat insertion planned at 450 ps.
     - top clock report (run R8): partition clock pins at 193.1 to 194.9 ps from
       the root; flat clock check: insertion 439.4 ps at most
   * - L-3
     - SRAM inputs need 50 ps of hold at every corner.
     - low
     - SRAM clock pins clocked about 40 ps ahead of the flip-flops.
     - partition clock tree and sign-off (run R4): SRAM pins 43 ps ahead, hold +7.5 ps
   * - L-4
     - Responses clustered on one head hold the read port at a quarter rate.
     - low
     - Per-head buffering in the read fan-out, sized in simulation.
     - ``test=network``
   * - L-5
     - The single-port page map serves translations, writes and release walks.
     - low
     - One cached translation a head.
     - ``test=commands``
   * - L-6
     - Score saturation outside the one-cycle loop would add a cycle.
     - low
     - Saturation inside the accumulate loop.
     - ``test=accumulate``
   * - L-7
     - The platform bars the scan flip-flops and clock gates.
     - low
     - The flow overrides the list of cells not to use.
     - first synthesis
   * - L-8
     - The fate of reads and acknowledgements outstanding at a reset was not
       stated.
     - low
     - They are lost, and late ones are accepted and dropped.
     - ``test=reset``
   * - L-9
     - A command held for a busy unit could block a release.
     - low
     - Commands wait only for units that finish on their own.  A release is
       accepted at once and its walk waits for the move.
     - ``test=commands``
   * - R2-1
     - In shift, with ``scan_en`` held at 1, flip-flops behind clock gates have
       no clock in the timer, and in function their scan inputs are disabled,
       so a scan hold miss shows in neither mode.
     - medium
     - The shift mode leaves ``scan_en`` free, so every scan and functional
       path is timed at 10 ns.
     - partition sign-off in ``shift`` (run R4): every register clocked, hold +7.5 ps
   * - R2-2
     - A refused compaction would hold ``wt_ready`` low for ever.
     - high
     - The pause ends with the refusal, and a held beat joins the segment,
       which continues.
     - ``test=commands``
   * - R2-3
     - A second compaction could read pages of the first before their map
       entries are written.
     - high
     - A compaction waits until every page of the previous move has been
       acknowledged and its entry written.
     - ``test=interlock`` (compaction held by a running move), ``test=commands``
   * - R2-4
     - A third live generation exhausts the pool in the middle of a move.
     - high
     - A compaction is refused while a generation is unreleased, or while the
       free list holds too few pages for the worst case.
     - ``test=freelist``
   * - R2-5
     - Appended tokens and survivors can share the move's partly filled last
       page.
     - medium
     - The engine maps only pages after the move's, and uses the last page
       only after ``COMPACT_DONE``.  ``MAP`` waits during a move.
     - ``test=commands``
   * - R2-6
     - Unbounded open pages can deadlock the mover and the merger.
     - medium
     - A read for beat n waits until beat n-128 has left, so at most three
       pages a head are open, and the merger keeps at least four page records
       a head.
     - ``test=network``
   * - R3-1
     - With the column at 36.018 um the partitions' pins lie 0.018 um off the
       top's M3 and M5 tracks (``clk`` at 121.326 um is 2527.375 M5 pitches
       from the track origin).
     - low
     - The column is 36.288 um, 84 steps of the 0.432 um grid on which sites,
       M3 and M5 tracks meet, and the partitions stand whole steps apart.
     - floorplan rule check; top detailed route, 0 violations (run R16)
   * - R3-2
     - The blocked vertical channel starts at the lower partitions' south
       edge, which leaves 8 rows of 2.16 um at its mouth open to logic, the
       cells that once drew the upper partitions' nets into it.
     - low
     - The hard blockage starts at the keep-out, 2.16 um below the partitions.
     - floorplan rule check (keep-outs) on the placement of run R16
   * - R3-3
     - The middle channel of 7.83 um has 163 M4 and about 98 free M6 tracks
       against 253 and 190 at 12.15 um, where the old layout already reached
       114% just east of the crossing.  Scaled, that demand is 177%.
     - medium
     - Judged at global route.  The first route at 7.83 um overflowed there
       (143%), because the repairs' repeaters on the upper partitions' nets
       were legalized into the west column.  Each net between the strip and
       an upper partition now has one fixed repeater and a wire that the
       repairs leave alone, and the channel carries only short jogs.
     - top global route, runs R9 to R16 (``runs/top-channels.rst``)
   * - R3-4
     - The plan gave the middle channel's repeaters as measured in a 10.8 um
       channel, but that layout's middle channel was 12.15 um.
     - low
     - The plan states 12.15 um.
     - document
   * - R4-1
     - The top's side of the partition boundary takes more than the
       partition's 300 ps port budget on 291 inputs and 334 outputs:
       ``u_head3/rw_data[104]`` arrives 499.5 ps after the clock at the
       partition's reference flop, because its launching register
       ``u_read_fanout.rw_data[488]`` stands 164 um west of the pin and an
       INVx1 drives the wire.  Flat timing passes only because the partition
       needs 74 ps there.
     - high
     - A check of the top's share against each pin's budget runs in ``make
       checks``.  The budgets are now set per interface from the top's share
       in the farthest placement plus at least 35 ps (380 to 690 ps), the
       partition meets them alone, and the top's flow times the partition by
       a budget view whose arcs leave the top no more than its budgets.  All
       2,692 timed pins are within budget in ``func`` and 2,696 in shift,
       the closest ``scan_out`` at 640.3 ps against 690 ps.
     - ``make check-port-budgets``, runs R17 to R26 (``runs/port-budgets.rst``)
   * - R4-2
     - The flow's default macro halo keeps logic 10 um from every macro and
       partition, not 2.16 um, so the west column above the strip holds no
       logic and the decoder and allocator stand in the strip.
     - medium
     - None in release 1.0; the plan now states it.  A 2.16 um halo needs the
       strip and column to be judged again at global route.
     - macro placement log of run R17
   * - R4-3
     - 315 nets between the strip and an upper partition have several loads
       (``ww_`` to eight gather slots, ``rw_slot``) and get no fixed repeater;
       their first buffer stands up to 79 um aside of the pin in the middle
       channel (``u_head2/ww_data[51]``: pin at x 186.6, buffer at 213.4).
     - medium
     - None in release 1.0; the plan now states it.  A repeater that splits a
       net with several loads is left open.
     - global route of run R17 (no crowded edge in the middle channel)
   * - R4-4
     - Both heads of a column target the same 16 rows under the same 59 um of
       weight pins (151% of the rows' length), and the input repeaters of a
       head need 242% of their row, so the registers spread over 54 rows and
       the repeaters up to 9.2 um below it.
     - low
     - The plan states the rows as built.
     - run R17 placement
   * - R4-5
     - The chain order (capturing registers first, launching last) makes
       every change of group a hop from an earlier to a later clock (+27 and
       +21.5 ps): those hops needed hold cells on 34 of 41, against 50 of
       1,666 launching-to-launching hops.  The top's worst fast-corner hold
       (+5.3 ps) is one of them.
     - low
     - None in release 1.0: the reverse order is left open.
     - top sign-off hold (run R17)
   * - R4-6
     - Chains that walk each clock net in a run of its own loop over the
       strip once a run: scan wire is 51.9 mm against 31.0 mm by place alone.
     - low
     - None in release 1.0: walking each run on from where the last ended is
       left open.
     - global route of run R17
   * - R4-7
     - Two flops (``u_command_decoder.cfg_op[7]`` and ``[8]``) stand in the
       middle channel, which the plan keeps to buffers.
     - low
     - None in release 1.0.
     - run R17 placement
   * - R4-8
     - The partition's handshake and status outputs (``ww_valid``,
       ``ww_word``, ``rq_valid``, ``sts_*`` flags) pass through the top's
       logic before a register: ``u_head2/ww_valid`` takes 605 ps to a clock
       gate's enable, against the 300 ps budget (flat slack +98.8 ps).
     - medium
     - The ``ww_`` outputs' budget is 640 ps, which the partition meets
       alone; under the budget view the top's share of ``ww_valid`` is at
       most 556.9 ps.  The RTL is frozen, and registering the outputs at the
       top is left open.
     - ``make check-port-budgets`` (run R26)
   * - R5-1
     - In shift the partition allowed 4 ns outside for its scan ports and
       ``scan_en``, the same 4 ns that the top's own scan ports take, so every
       one of the 132 pins was over (``u_head0/scan_en`` 4,644.8 ps).  The
       budget check ran in function mode only, where ``scan_en`` is
       constant.
     - medium
     - The three take 5 ns in shift, and the check runs in both modes.
     - ``make check-port-budgets``, func and shift
   * - R5-2
     - The budget view clamped each table entry to its floor, which flattened
       the load slope of the clock-to-output arcs.  The delay calculator reads
       that slope as drive, so on 845 outputs the top's flow saw up to 4.5 ps
       more slack than the budget check gives (``u_head0/ww_word[0]``: flow
       459.3 ps, check 463.8 ps).
     - low
     - Each table is raised by one offset, which keeps its slope.
     - budget view, run R24
   * - R5-3
     - The budget view also raised the early clock-to-output groups, so the
       top's repairs saw slow-corner hold at the partition's outputs at
       +153.0 ps where it is +41.1 ps.
     - low
     - The early groups (those with an ``sdf_cond``) stay as they are.
     - budget view, run R24
   * - R5-4
     - About 34 ps of every output path belongs to neither side: the
       partition alone delivers its outputs against the reference flop's
       early clock less 26 ps of uncertainty, while the budget counts the
       top's share from its late clock and that share already holds the top's
       26 ps.
     - low
     - None: it is margin on both sides, and the plan states that an output's
       budget holds the top's uncertainty.
     - ``make check-port-budgets``
   * - R5-5
     - The reference latency is measured with an ideal edge at the
       partition's ``clk`` pin, but the trunk drives it with 21 to 23 ps of
       slew, which puts the flip-flops about 4 ps later in place.  The check
       reads outputs about 4 ps low and inputs about 4 ps high.
     - low
     - None: the smallest margin is 49.7 ps (``scan_out``, run R26).
     - flat clock report against ``budgets.rpt``
   * - R5-6
     - The minimum delays (20 ps in, 0 out) are not checked: at the fast
       corner the top gives every input more hold slack than the partition
       alone needs (at least 8.7 ps more in run R26), but on 79 outputs of
       the lower placements up to 11.4 ps less (``u_head0/rq_slot[4]``: 19.9
       against 31.3 ps), about 10 ps of which is the second derate of R5-7.
       That leaves the 0 ps minimum with almost no margin.
     - low
     - Measured on the layouts of runs R23 (115 outputs, up to 10.7 ps) and
       R26; a check of the minimum side is left open.  Flat hold is met at
       both corners.
     - review measurement, runs R23 and R26
   * - R5-7
     - The top applies its 5% late derate to the partition view's arcs,
       which hold the partition's own derate already: about 10 ps of hold at
       the fast corner and 17 ps of setup on outputs.
     - low
     - None: the sign-off asks for the derate on every cell.  The budget view
       divides its clock-to-output floor by 1.05 to undo it there.
     - budget view
   * - R6-1
     - The branches of a tree of BUFx8 and BUFx4 at a 65 ps slew aim may
       come out longer than the 230 ps that the plan expects, and the root
       delay can only add delay: a tree over 250 ps would pass up to the
       tolerance unreported.
     - high
     - The root delay stops the flow when the branches alone overshoot the
       plan (FLW-79).  Measured: the branches reach the flops at 229.0 ps
       and one BUFx3 at the root brings them to 250.5 ps.
     - tree report, every run
   * - R6-2
     - The top's latency is checked against a fixed plan, not against the
       partition's routed latency, so the boundary registers' 20 ps offsets
       could vanish within the tolerances.
     - high
     - The trunk's sizes and one delay buffer are chosen so that the top's
       mean flop arrival meets the partition pins plus the routed
       partition's own latency (0.2 ps apart in run R36, against up to 22 ps
       in release 1.1), the tree report checks the top against the routed
       partition, and the result is checked where it counts, at the partition
       pins on both sides of the port budgets.
     - ``make check-port-budgets``, slow and fast
   * - R6-3
     - The plan gives the launching registers 20 ps and a trial setting gave
       them 10 ps, which at the fast corner leaves the inputs close to their
       20 ps minimum.
     - high
     - 20 ps kept.  10 ps did not save hold cells at the input ports (trial
       T17: 1,530 on ``wt_data`` against 1,425).
     - top trials T12 and T17
   * - R6-4
     - An output minimum of 0 ps means the top pads the channels for its
       hold, since 20 ps of capture skew is less than the 5% derate on the
       two clock paths below their common point (about 25 ps).
     - high
     - 40 ps of capture skew raised the top's clock power to 4.6 mW (trials
       T8, T9) and was dropped.  A promise of 30 ps by the partition does
       not hold at the fast corner, where its outputs change about 14 ps
       after the reference clock.  The top's budget views now time the
       outputs at their minimum, with flat early tables, and the top pads
       what it needs: the minimum side is met on every pin at both corners
       (closest 6.7 ps, run R36) and the top's hold cells are 4.97% of its
       area.
     - ``make check-port-budgets``, hold cells by cause (run R36)
   * - R6-5
     - The 40 ps SRAM lead is a slow-corner figure (29.4 ps at typical and
       23.9 ps at fast in run R26), and nothing checks it.
     - medium
     - The tree report fails a lead under 35 ps at slow (39.3 ps in run
       R36); hold into the SRAMs is met at every corner in the sign-off of
       both levels (run R36).
     - tree report, sign-off
   * - R6-6
     - The 60 ps flat skew budget is less than the builder's 40 ps in each
       tree plus the boundary offsets.
     - low
     - Budget set to 80 ps against the 100 ps limit.
     - ``make check-clocks``
   * - R6-7
     - Chains ran from the capturing registers through the normal ones to
       the launching ones, so the hops between the groups went from an
       earlier clock to a later one, the side that costs hold.
     - low
     - Chains now pass the launching registers first and the capturing ones
       last, at stitching and at restitching.
     - hold cells by cause
   * - R6-8
     - The 65 ps slew aim is checked only by the sign-off, at typical.
     - low
     - The tree report fails a clock pin slew over 55 ps at typical (44.1
       ps in the partition after the tree).
     - tree report
   * - R6-9
     - The tree report leaves out the flops' clock pins, whose internal
       power grows with the slew.
     - low
     - None: the target is the sign-off's ``clock_power_mw``, which counts
       the tree's buffers and clock gates; the flops' clock pins are in its
       ``sequential_power_mw``, which the records give beside it.
     - sign-off power
   * - R7-1
     - ``make signoff`` ran only the two 1.15 GHz configurations, so the
       1.2 GHz grade could pass unjudged, and the 1.2 GHz top's level check
       would find no partition run of its grade.
     - high
     - ``make signoff`` runs ``kvc_head`` and ``kvc_head_1g2``, then
       ``temuco_kvc`` and ``temuco_kvc_1g2``, and CI's early checks run at
       both grades.
     - ``make signoff``, CI
   * - R7-2
     - Sessions that read the constraints without naming a grade took the
       1.2 GHz one by default, and the hand-off's port slacks were compared
       with the 1.15 GHz sign-off record.  The chip team would get no 1.15 GHz
       constraints.
     - high
     - ``constraints/clock.sdc`` stops when ``SPEED_GRADE`` is unset; make
       names the grade of every session.  The flat checks, the port budget
       check and the hand-off run once per grade, each against the sign-off
       run of the same grade.
     - ``make checks``, ``make handoff``
   * - R7-3
     - The plan closed the ``rw_valid`` enable by a later clock at its gate,
       which the partition's flow does not do and which would cost hold
       padding on about 520 ``rw_`` inputs.
     - high
     - The enable path is sized by the repair; no clock shift in the
       partition.
     - partition sign-off at 1.2 GHz
   * - R7-4
     - SLVT cells on the top's failing paths (the merger, ``wr_ready``,
       ``rd_rsp_valid``) also shorten paths that are close on hold, and the
       top's hold cells stood at 4.97% of area; the 5% target was not a
       check.
     - high
     - ``make check-cells`` fails hold cells over 5% at either level; the
       record gives hold cells by cause for each run against release 1.2.
     - ``make check-cells``, ``make hold-causes``
   * - R7-5
     - Nothing kept flip-flops, clock gates or the top's hold delay cells off
       SLVT, so the repair could shorten a register's clock-to-output below
       the outputs' 0 ps minimum unseen by the top's views.
     - high
     - SLVT flip-flops, scan flip-flops and clock gates are barred in layout,
       and the hold delay cells are LVT and RVT.  In runs C6 and C7 the bar
       did not hold: the flow's own addition to the list took the Makefile's
       list off the stock flow's command line, and 8,087 partition flops came
       out RVT.  From run C8 the partition's flops and every clock gate are
       LVT; from run C10 the top's flops may be RVT, which keeps its hold
       cells under 5% (4.3% against 6.9% with LVT flops in C9).  The
       partition's outputs therefore keep their LVT clock-to-output.
     - ``make check-port-budgets``, minimum side; flop count by Vt
   * - R7-6
     - The SRAM read class rests on the macros' typical view with a 10%
       derate, which a real slow-corner view may exceed.
     - medium
     - Stated as an estimate in the plan and the README; the derate is the
       specification's and is not raised.
     - none
   * - R7-7
     - The sign-off's port-register window is 5% of the period, 41.7 ps at
       1.2 GHz, and the top's farthest port register stood at 35.6 ps.
     - low
     - Stated in the plan; judged by the sign-off's clocks check at 1.2 GHz.
     - sign-off at 1.2 GHz
   * - R7-8
     - The miss table could not be reproduced and read ``wr_ready`` about
       7 ps worse than the sign-off's extraction.
     - low
     - The table's scripts are committed (``scripts/grade_paths.tcl``,
       ``scripts/grade_classes.py``) and the release 1.2 layouts were also
       timed by the sign-off at 1.2 GHz (``runs/speed-grade.rst``).
     - sign-off timing on run R36
   * - R7-9
     - Clock power and IR drop at 1.2 GHz had no routed figure, and the
       macros' power given to sign-off was that of 1.15 GHz.
     - low
     - The macros' power is per grade, scaled by the rate; the 1.2 GHz
       sign-off gives ``clock_power_mw`` and the IR drop, and the README
       quotes them.
     - sign-off at 1.2 GHz
   * - R7-10
     - Nothing showed that a netlist mapped for 1.15 GHz can be repaired to
       833.3 ps, the period stood in two places, and grade screening was not
       stated.
     - low
     - The release 1.2 layouts missed by 25 ps at most at 833.3 ps (plan,
       Speed grade), which the repair covers.  Screening is the chip's
       at-speed test, as the plan states.  The top's budget view keeps its
       own figure of the period beside the constraints'.
     - run table, ``runs/speed-grade.rst``
   * - R8-1
     - In a trial ECO, sink count bits 11 to 1 were hung on a leaf named
       ``clknet_leaf_*`` that lies behind the weight input's clock gate, so
       they load only when a weight slice arrives with ``SET_SINK``, and reset
       does not clear them.  ``test=sinks_workload`` on that netlist would
       leave heads 2 and 3 with K = 0.  Timing, scan shift and the frozen
       list do not show it.
     - high
     - A new free-running register takes the nearest leaf that buffers alone
       lead back to the clock port; the ECO log names the clock gate or port
       behind every new register's clock.
     - ``eco_route.log`` (ECO-0002); ``make check-sink-netlist`` on the
       routed netlists
   * - R8-2
     - The budget left after the sinks is a 12-bit ripple subtraction from
       ``sinks_held``, whose gated clock arrives about 50 ps after the
       capturing leaf: 37.5 ps short at 1.2 GHz before repair.
     - medium
     - The subtraction is registered in a free-running register the cycle
       after the settings are held, at least 128 cycles before the search
       reads it, and the routed ECO closes it by sizing.  It stays a
       single-cycle path.
     - sign-off timing at 1.2 GHz
   * - R8-3
     - The sink test on the slot classes, a subtraction from ``sinks_held``
       in every pass cycle, missed 95 ps in the first trial, and the twelve
       ``sinks_held`` flops load the settings gate's output.
     - medium
     - The sink test compares the group number and a lane mask instead of
       subtracting (``lanes_before``); the settings gate keeps its size and
       the new flops are listed as tree sinks.
     - sign-off timing at 1.2 GHz, ``frozen``
   * - R8-4
     - New registers join a chain as a run behind one register of their
       unit and clock, which can hop between leaves (hold on
       ``search_budget[3]/SI`` -8.2 ps before repair) and makes 12 of the 88
       chains 12 flops longer.
     - low
     - The routed ECO pads the hops; the chain table is traced from the
       routed netlist, so the scan shift test follows the new lengths.
       Ordering the runs by leaf is not done.
     - ``make check-scan`` on the patched layouts
   * - R8-5
     - Taking ``min(K, B)`` in place of ``min(K, B, C)`` differs only where
       C < min(K, B), and then B >= C, so every candidate survives: no port
       can show a case where K' is capped by C rather than by B.
     - note
     - Kept; ``test=sinks_limits`` runs the cases with min(K, B) > C and
       min(K, B) > L.
     - ``test=sinks_limits``
   * - R8-6
     - The sink cases ran on RTL only, the bench's own list cannot take them
       (twelve runs at most), and three corners were missing: L = 2048,
       W = 0, B = 2047, K = 2048; K = B - 1; a refused ``COMPACT`` followed
       by ``SET_SINK`` and an accepted one.
     - medium
     - The cases stand beside the bench as extra runs, which the sign-off's
       coverage and mutants include, and ``make check-sink-netlist`` runs
       them on the routed netlists.  The three corners were then added:
       ``sinks_limits`` holds L = 2048, W = 0, B = 2047, K = 2048 and
       K = B - 1, ``sinks_timing`` the refused ``COMPACT`` (``NOT_RELEASED``
       and ``NO_PAGES``), ``SET_SINK`` and an accepted one; each case fails
       on release 1.3's RTL.  The bench and gate-level checks of the
       sign-off still do not run them (listed as open in the README).
     - ``test=sinks_limits``, ``test=sinks_timing``; ``make check-sink-netlist``
   * - R8-7
     - The specification said that sinks survive every compaction whatever
       their score, which is wrong for K > B; "selected candidates" read like
       survivors; reset and ``COMPACT`` did not say what becomes of K.
     - low
     - Interface specification, Compaction: up to K sinks survive, the others
       are the remaining candidates, a compaction leaves K, reset clears it.
     - ``test=sinks_timing`` (reset with K set)

   * - R9-1
     - The spare insertion connected only inputs of type ``SIGNAL``; the kit
       marks ``CLK`` of ``SDFHx1`` and ``ICGx1`` as a clock pin, so the spare
       flip-flops would have had no clock and the spare clock gates a
       floating clock pin.
     - high
     - Clock pins go on the clock net and every other input on the tie; the
       insertion stops the flow unless every spare clock pin is on the clock
       net (FLW-0073).
     - insertion log of the first layouts with spares (FLW-0072 gives the
       clock pins), ``scripts/check_spares.py`` on the routed DEFs
   * - R9-2
     - Each tie cell and the net that it drives had one name, which no
       netlist reader takes, so the netlist checks, equivalence and the
       gate-level runs would stop.
     - high
     - Tie nets are named ``..._tie_net``; the scan trace and the spare check
       read them so.
     - placed netlist's equivalence check and the sign-off's ``equiv`` on the
       first layouts with spares
   * - R9-3
     - The spare clock gate had its clock tied low, so using it would need an
       untimed clock wire, the very thing that the plan rejects for the
       flip-flops.
     - medium
     - The spare clock gates are tree sinks with their enable tied low and
       count in clock power.
     - tree report and sign-off ``clock_power_mw``
   * - R9-4
     - The plan puts five clusters in the top's middle channel, which the
       Channels section keeps for repeaters, hold cells and clock buffers;
       their tracks, leaves and power were not measured.
     - medium
     - The plan states the exception and why (no cluster outside the
       channel reaches its cells within 60 um); the top's global route and
       the clock power at sign-off measure the cost.
     - top's global route congestion report and picture; sign-off clock
       power at 1.2 GHz
   * - R9-5
     - Cover was planned on the cells at global placement only, while the
       port buffers come later and stand at the pins.
     - medium
     - The signal pins join the cells that plan the cover; the check on the
       routed DEF judges every cell that the later stages add.
     - ``scripts/check_spares.py`` on the routed DEFs
   * - R9-6
     - Only the footprint's own header held R43's checksums, so nothing
       committed showed the start to be R43's.
     - medium
     - ``signoff/start/r43.sha256`` holds the checksums of R43's routed DEFs
       (which run R44 reproduced byte for byte), and the footprint script
       refuses any DEF that does not match.
     - ``make check-footprint-bad``
   * - R9-7
     - The plan called ``HB2xp67`` the flow's delay cell (only the top's hold
       repair uses it), and the way a spare flip-flop joins a chain named
       only its scan input.
     - low
     - Wording corrected; joining a chain moves the scan input, the hop's
       next scan input and the scan enable, and changes the chain's length
       and patterns.
     - plan, Spare cells
   * - R10-1
     - An engine that takes responses only after its own command is accepted
       presents ``COMPACT`` while the ``RELEASE``'s ``OK`` waits untaken and a
       move runs.  The move ends, its ``COMPACT_DONE`` cannot be loaded, and
       the ``COMPACT`` waits for it for good, with ``cmd_ready``,
       ``rsp_ready`` and ``wt_ready`` low.  The specification placed no
       duty on the engine to take responses.
     - high
     - Interface specification, Commands: the engine must take responses and
       reports without waiting for ``cmd_ready``, ``wt_ready`` or the
       acceptance of its own command.  Every command already waited so when
       ``rsp_`` was full (R10-2).
     - none, a duty of the engine; ``test=commands`` holds ``rsp_`` across
       the next ``COMPACT`` and sees the reports' counts and order only
   * - R10-2
     - A ``NOP`` whose ``OK`` is left untaken, a second ``NOP``, then
       ``SET_BUDGET``: the third command waits with ``cmd_ready`` low until
       ``rsp_ready`` rises, which the specification did not say, nor how
       many commands are taken while ``rsp_`` is full.
     - medium
     - Interface specification, Commands: a response is loaded only when
       ``rsp_`` is free, the next command is accepted only after that, so at
       most one more command is accepted while ``rsp_`` is full.
     - none; the behaviour is unchanged since release 1.0 and now stated
   * - R10-3
     - The new wait said "loaded on ``rsp_``", a term not seen at the ports,
       named the report of "that compaction" after its move had ended, and
       was stated twice; the revision table stopped at 1.4.
     - low
     - ``COMPACT`` waits until the previous accepted ``COMPACT``'s report is
       valid on ``rsp_`` and is accepted at the earliest in the next cycle;
       stated once, under Compaction; revisions 1.5 and 1.6 added.
     - specification, Compaction and Revisions
