Runs
====

Each row is one run of the flow. Slacks are at the slow corner for setup and
the fast corner for hold, in ps, and come from the sign-off run where there is
one, and otherwise from the flow's final report. Area is the level's
standard-cell area in the flow's final report; it was not kept for the early
runs, which give their cell count instead, and n/r marks a figure that was not
recorded. ``signoff.csv`` holds the figures recorded by the last whole
sign-off of each level, and the ``*.txt`` files hold excerpts of the
clock-tree, route and sign-off reports. A record follows for each run that
decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - 21fa39e
     - kvc_head (width 16)
     - detailed placement, ideal clock
     - +9.1
     - 0
     - -3.9
     - not run
     - not run
     - not kept (32,445 cells)
     - `first-synthesis.rst`_, `partition-placement.rst`_
   * - R2
     - 21fa39e
     - temuco_kvc
     - detailed placement, ideal clock
     - -37.6
     - -1,076
     - -6.6
     - not run
     - not run
     - not kept (27,631 cells)
     - `top-placement.rst`_
   * - R3
     - 6375ea2
     - kvc_head (width 8)
     - detailed placement, ideal clock
     - -20.8
     - -20.8
     - -10.0
     - not run
     - not run
     - not kept (28,295 cells)
     - `partition-placement.rst`_
   * - R4
     - d320a7b
     - kvc_head (width 8)
     - routed, GDS, whole sign-off: PASS
     - +55.1
     - 0
     - +7.5
     - none
     - 0
     - 5,794.5 um2
     - `partition-route.rst`_
   * - R5
     - d320a7b
     - temuco_kvc
     - routed, GDS, sign-off stopped before a verdict
     - +3.7
     - 0
     - -3.1
     - none
     - 0
     - not kept (51,659 cells)
     - `top-route.rst`_
   * - R6
     - 9af052b
     - temuco_kvc
     - routed, GDS, whole sign-off
     - +12.9
     - 0
     - +1.9
     - none
     - 0
     - not kept (48,944 cells)
     - `top-hold.rst`_
   * - R7
     - d26abcc
     - temuco_kvc, R6's layout
     - whole sign-off: PASS, recorded
     - +12.9
     - 0
     - +1.9
     - none
     - 0
     - not kept (48,944 cells)
     - `temuco_kvc-signoff.txt`_ (R7 part)
   * - R8
     - afb1cb2
     - temuco_kvc, clock trunk
     - routed, GDS, hold ECO, whole sign-off from a clean checkout
     - +10.9
     - 0
     - +2.0
     - none
     - 0
     - 7,869.2 um2
     - `top-clock-trunk.rst`_
   * - R9
     - before fb505e8
     - temuco_kvc, 8 um channels
     - routed, GDS
     - -41.8
     - -197.0
     - +2.9 (flow)
     - 18,487 tracks
     - 0
     - 8,743.2 um2
     - `top-channels.rst`_
   * - R10
     - before fb505e8
     - temuco_kvc, slice regions
     - global route failed
     - n/r
     - n/r
     - n/r
     - failed, 1,573%
     - not run
     - not kept
     - `top-channels.rst`_
   * - R11
     - before fb505e8
     - temuco_kvc, partition repeaters
     - global route failed
     - n/r
     - n/r
     - n/r
     - failed, 444%
     - not run
     - not kept
     - `top-channels.rst`_
   * - R12
     - before fb505e8
     - temuco_kvc, free lists moved
     - routed, GDS, hold ECO
     - -15.8
     - -282.9
     - +3.1 (flow)
     - 2,267 tracks
     - 0
     - 8,434.1 um2
     - `top-channels.rst`_
   * - R13
     - before fb505e8
     - temuco_kvc, density 0.45
     - routed, dropped
     - -94.6 (global route)
     - n/r
     - n/r
     - 2,854 tracks
     - 0
     - not kept
     - `top-channels.rst`_
   * - R14
     - before fb505e8
     - temuco_kvc, slice registers fixed
     - routed, GDS, hold ECO, own checks
     - 0.0
     - 0
     - +2.2 (flow)
     - 233 tracks
     - 0
     - 7,817.1 um2
     - `top-channels.rst`_
   * - R15
     - before fb505e8
     - temuco_kvc, slice rows spread
     - routed, GDS, hold ECO
     - -0.3
     - -0.3
     - +1.0 (flow)
     - 66 tracks
     - 0
     - 7,870.2 um2
     - `top-channels.rst`_
   * - R16
     - fb505e8
     - temuco_kvc, scan chains by clock net
     - routed, GDS, hold ECO, own checks, hand-off
     - 0.0
     - 0
     - +4.5 (flow)
     - 56 tracks, none short
     - 0
     - 7,440.1 um2
     - `top-channels.rst`_
   * - R17
     - bc72438
     - both levels, release 1.0
     - whole sign-off of both levels from a clean checkout: PASS, recorded; hand-off
     - +13.8
     - 0
     - +5.3
     - 56 tracks, none short
     - 0
     - 7,440.1 um2 (top), 5,794.5 um2 (partition)
     - `top-channels.rst`_, `temuco_kvc-signoff.txt`_
   * - R18
     - working tree, not committed as such
     - both levels, budgets by interface, scan repeaters
     - routed, GDS, own checks
     - -13.7 (flow)
     - -30.4
     - +1.1 (flat)
     - not judged
     - n/r
     - n/r
     - `port-budgets.rst`_
   * - R19
     - working tree, not committed as such
     - both levels, registers at 250 ps before the tree
     - routed, GDS, own checks
     - +13.4 (flow)
     - 0
     - +6.3 (flat)
     - not judged
     - n/r
     - n/r
     - `port-budgets.rst`_
   * - R20
     - working tree, not committed as such
     - both levels, ``scan_out`` 690 ps, second repeater
     - routed, GDS, own checks
     - -2.6 (flow)
     - n/r
     - +5.1 (flat)
     - not judged
     - n/r
     - n/r
     - `port-budgets.rst`_
   * - R21
     - working tree, later f764828 and fe3dd34
     - top, BUFx12f scan repeaters
     - routed, GDS, own checks
     - +16.6 (flow)
     - 0
     - +7.3 (flat)
     - not judged
     - n/r
     - n/r
     - `port-budgets.rst`_
   * - R22
     - working tree, later e5b015f
     - top on the partition's budget view
     - routed, GDS, own checks
     - -9.4 (flow)
     - n/r
     - +6.0 (flat)
     - not judged
     - n/r
     - n/r
     - `port-budgets.rst`_
   * - R23
     - working tree, later 7fb592d
     - top, setup in the routed ECO
     - routed, GDS, own checks
     - +3.5 (flow)
     - 0
     - +8.4 (flat)
     - not judged
     - n/r
     - 7,399.2 um2 (top)
     - `port-budgets.rst`_
   * - R24
     - working tree, later 2d0d2f1 and c85e04b
     - both levels, review fixes
     - routed, GDS, own checks
     - +13.7 (flow)
     - 0
     - +6.0 (flat)
     - not judged
     - n/r
     - 7,394.2 um2 (top), 5,934.6 um2 (partition)
     - `port-budgets.rst`_
   * - R25
     - c85e04b
     - both levels
     - whole sign-off of both levels from a clean checkout: PASS, recorded; own checks
     - +19.6
     - 0
     - +8.7
     - not judged
     - 0
     - 7,394.2 um2 (top), 5,934.6 um2 (partition)
     - `port-budgets.rst`_
   * - R26
     - 9daa982
     - both levels, release 1.1
     - whole sign-off of both levels from a clean checkout: PASS, recorded; own checks; hand-off
     - +19.6
     - 0
     - +8.7
     - not judged
     - 0
     - 7,394.2 um2 (top), 5,934.6 um2 (partition)
     - `port-budgets.rst`_, `temuco_kvc-signoff.txt`_
   * - R27
     - working tree after 7f06297
     - both levels
     - GDS; trees of BUFx8 and BUFx4, partition chains by leaf, top budget views at the outputs' minimum
     - +16.96 (flow)
     - n/r
     - n/r
     - not judged
     - 0
     - n/r
     - `clock-power.rst`_
   * - R28
     - working tree after eb3f469
     - both levels
     - GDS; early clock-to-output tables flat at the minimum
     - +4.51 (flow)
     - n/r
     - n/r
     - not judged
     - 0
     - n/r
     - `clock-power.rst`_
   * - R29
     - working tree after 111dfa0
     - top
     - GDS; input hold margin 8 ps
     - +5.10 (flow)
     - n/r
     - n/r
     - not judged
     - 0
     - n/r
     - `clock-power.rst`_
   * - R30
     - 20b674b
     - top
     - GDS; input registers 10 ps early
     - +4.86 (flow)
     - n/r
     - n/r
     - not judged
     - 0
     - n/r
     - `clock-power.rst`_
   * - R31
     - 574cca9
     - top
     - GDS; hold repair on the global routes to 4 ps; flat setup -6.1 ps, hold -4.5 ps
     - +10.74 (flow)
     - n/r
     - n/r
     - not judged
     - 0
     - n/r
     - `clock-power.rst`_
   * - R32
     - working tree after 574cca9
     - top
     - GDS; top's normal flops brought level with the partitions'; flat setup -6.1 ps, hold -2.1 ps
     - +3.59 (flow)
     - n/r
     - n/r
     - not judged
     - 0
     - n/r
     - `clock-power.rst`_
   * - R33
     - 97d68fc
     - top
     - GDS; mean of every top flop brought level; flat setup -2.7 ps
     - +3.44 (flow)
     - n/r
     - +0.1 (flat)
     - not judged
     - 0
     - n/r
     - `clock-power.rst`_
   * - R34
     - working tree after 97d68fc
     - top
     - GDS; BUFx4 before the beat gate's clock pin; flat met, top hold cells 5.8%
     - n/r
     - n/r
     - +2.7 (flat)
     - not judged
     - 0
     - n/r
     - `clock-power.rst`_
   * - R35
     - fb99618
     - top
     - GDS; beat gate 24 ps later by a BUFx6f; flat met, top hold cells 5.0%
     - +15.52 (flow)
     - 0
     - +2.5 (flat)
     - not judged
     - 0
     - n/r
     - `clock-power.rst`_
   * - R36
     - 795c1e2
     - both levels, release 1.2
     - whole sign-off of both levels from a clean checkout: PASS, recorded; own checks; hand-off
     - +22.2
     - 0
     - +4.5
     - not judged
     - 0
     - 7,303.1 um2 (top), 5,519.1 um2 (partition)
     - `clock-power.rst`_, `temuco_kvc-signoff.txt`_
   * - C1
     - d4b1742
     - both levels, 1.2 GHz
     - first layout at 1.2 GHz with SLVT free; stopped by the top's tree report (3.80 mW)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `speed-grade.rst`_
   * - C2
     - d4b1742 + tree
     - both levels
     - SLVT out of the floorplan and placement; stopped by the top's tree report (4.33 mW)
     - +1.4 (partition, flow)
     - 0
     - n/r
     - n/r
     - n/r
     - n/r
     - `speed-grade.rst`_
   * - C3 to C5
     - 4022429 (tree)
     - kvc_head
     - SLVT from the tree on (none reached the database), 10 ps setup margin, scan budgets moved
     - +2.4 (flow)
     - 0
     - n/r
     - 0
     - 0
     - n/r
     - `speed-grade.rst`_
   * - C6, C7
     - 4022429, 35474f8
     - both levels
     - SLVT views in the database; top: five buffer sizes, input registers with the others; routed; sign-off timing and power at 1.2 GHz passed, but flops RVT by a lost bar
     - +11.5 / +22.3
     - 0
     - +9.5 / +5.6
     - 0
     - 0
     - 5,435.0 um2 (partition), 7,179.6 um2 (top)
     - `speed-grade.rst`_
   * - R37, R38
     - c298c50, 07f954f
     - both levels
     - release runs of C7 and C9, stopped once a flaw was found
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `speed-grade.rst`_
   * - C8 to C10
     - 42beab5 to 866c634
     - both levels
     - flops LVT again; partition leaves bounded; top flops RVT for hold; routed
     - +11.5 (partition, flow)
     - 0
     - n/r
     - 0
     - 0
     - 5,576.4 um2 (partition), 7,183.8 um2 (top)
     - `speed-grade.rst`_
   * - C11
     - 93aa5e0
     - temuco_kvc
     - routed ECO with a 12 ps output hold margin: layout unchanged, reverted (the margin had the wrong sign and asked for less hold)
     - n/r
     - 0
     - n/r
     - 0
     - 0
     - 7,183.8 um2
     - `speed-grade.rst`_
   * - R39
     - 866c634
     - both levels, release 1.3
     - whole sign-off of four configurations from a clean checkout, recorded; own checks; hand-off
     - +20.4 partition, +16.6 top (1.2 GHz); +53.0, +34.5 (1.15 GHz)
     - 0
     - +9.1 partition, +4.2 top; flat -6.0 (one scan output)
     - not judged
     - 0
     - 5,576.4 um2 (partition), 7,183.8 um2 (top)
     - `speed-grade.rst`_, `temuco_kvc-signoff.txt`_
   * - R40
     - e84fe28
     - both levels, release 1.3
     - whole sign-off of four configurations from a clean checkout, recorded; own checks; hand-off; the routed ECO asks the top's outputs for 50 ps more hold
     - +20.4 partition, +14.1 top (1.2 GHz); +53.0, +32.0 (1.15 GHz)
     - 0
     - +9.1 partition, +4.3 top; flat +5.3
     - not judged
     - 0
     - 5,576.4 um2 (partition), 7,218.2 um2 (top)
     - `speed-grade.rst`_, `temuco_kvc-signoff.txt`_
   * - R41
     - 795c1e2
     - both levels, release 1.2 rebuilt
     - make signoff on a clean checkout of the release 1.2 commit; own checks passed; sign-off failed lock (the 1.2 GHz limit files added since), levels and record (draft figures in that commit's record)
     - +12.3 partition, +22.2 top
     - 0
     - +8.3 partition, +4.5 top; flat +2.5
     - not judged
     - 0
     - 5,519.1 um2 (partition), 7,303.1 um2 (top)
     - this table
   * - E1
     - uncommitted, 5c2abf6
     - kvc_head, ECO trial
     - patch on R40's layout: K' taken whole at the compaction's start
     - -454.5 (ECO session)
     - n/r
     - +4.7
     - 0
     - 0
     - not kept
     - `late-change.rst`_
   * - E2
     - uncommitted, 5c2abf6
     - kvc_head, ECO trial
     - min(K, B) held; sink test by subtraction
     - -95.0 (ECO session)
     - n/r
     - +0.5
     - 0
     - 0
     - not kept
     - `late-change.rst`_
   * - E3
     - uncommitted, 5c2abf6
     - kvc_head, ECO trial
     - sink test by group and lane mask
     - -88.0 (ECO session)
     - n/r
     - +1.6
     - 0
     - 0
     - not kept
     - `late-change.rst`_
   * - E4
     - uncommitted, 5c2abf6
     - kvc_head, ECO trial
     - budget after the sinks registered
     - -137.5 (ECO session)
     - n/r
     - -62.0
     - 0
     - 0
     - not kept
     - `late-change.rst`_
   * - E5
     - uncommitted, 5c2abf6
     - kvc_head, ECO trial
     - new free-running registers on the nearest leaf; routed ECO
     - +14.5 (ECO session)
     - n/r
     - +4.4
     - 0
     - 0
     - not kept
     - `late-change.rst`_
   * - E6
     - 5c2abf6
     - both levels, ECO
     - make eco: leaves traced to the clock port; top's output margin
     - +14.9 partition, -30.2 top (ECO session)
     - n/r
     - +5.0, -51.9
     - 0
     - 0
     - not kept
     - `late-change.rst`_
   * - E7
     - 5c2abf6 + closing changes
     - both levels, ECO
     - flow's cell list, top on sign-off views, design repair
     - +2.0 partition, +11.2 top (ECO session)
     - n/r
     - +4.4, +2.5
     - 0
     - 0
     - not kept
     - `late-change.rst`_
   * - E8
     - 30ba80c
     - both levels, ECO
     - no design repair; sign-off at 1.2 GHz of frozen, slack and electrical
     - +20.9 partition (sign-off, 1.2 GHz); +15.0 top (ECO session)
     - 0
     - +6.9, +3.1
     - 0
     - 0
     - not kept
     - `late-change.rst`_
   * - R42
     - 0635b95
     - both levels, release 1.4 candidate
     - make signoff from a clean checkout: the ECO from its start, R40's start databases; ``kvc_head`` at 1.15 GHz failed coverage and mutants (the sink cases' extra runs lacked the top's RTL around the partition, fixed in f8ea69a); ``temuco_kvc`` passed all but levels; stopped
     - +52.1 partition, +34.4 top (1.15 GHz)
     - 0
     - +6.9 partition, +4.3 top
     - not judged
     - 0
     - not kept
     - `late-change.rst`_
   * - R43
     - a18d733, 7349afa
     - both levels, release 1.4
     - make signoff SIGNOFF_ARGS=--record from a clean checkout of a18d733: R40's start databases (checksums equal), the ECO from its start, whole sign-off of four configurations: PASS, ``frozen`` among the passed checks, recorded; own checks at both grades; make handoff stopped on the sign-off's extraction, then completed with the checkout moved to 7349afa
     - +20.9 partition, +16.5 top (1.2 GHz); +52.1, +34.4 (1.15 GHz); flat +9.8, +27.7
     - 0
     - +6.9 partition, +4.3 top; flat +5.3
     - not judged
     - 0
     - 5,606.0 um2 (partition), 7,218.3 um2 (top)
     - `late-change.rst`_, `temuco_kvc-signoff.txt`_
   * - R44
     - 7349afa
     - both levels, release 1.4 repeated
     - make signoff SIGNOFF_ARGS=--record from a clean checkout of the release commit: the ECO'd DEF files of both levels equal R43's byte for byte, and ``kvc_head`` at 1.15 GHz gave SIGNOFF PASS with every figure of R43 but the simulation time; stopped during the top's DRC to free the cores for R43's hand-off, so the other three sign-offs, the checks and the hand-off did not run
     - +52.1 partition (1.15 GHz)
     - 0
     - +6.9 partition
     - not judged
     - 0
     - 5,606.0 um2 (partition)
     - this table
   * - T1
     - 2f4cb56
     - both levels, new tests
     - sign-off bench, coverage, mutants and gate-level simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants.rst`_
   * - F1
     - 87b0cc5, b9778c3
     - interlock proof
     - failed, then passed after the fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `interlock-proof.rst`_
   * - F2
     - cd4570d
     - interlock proof, release 1.4
     - make eco-formal: the proof (prove, bmc, cover) passed on the patched RTL in 60 s, and its bad case was rejected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `interlock-proof.rst`_

   * - S1
     - 7cc6039
     - kvc_head, release 1.5
     - stopped after the tree: branches 256.1 ps against the planned 250 ps (16 spare clusters)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `spare-cells.rst`_
   * - S2
     - 1721657
     - kvc_head
     - stopped after the tree: branches 261.4 ps (19 spare clusters, 6 um in hand)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `spare-cells.rst`_
   * - S3
     - 27278b5, 430f84e
     - kvc_head
     - routed; outline 171.07 x 106.92 um (not release 1.4's)
     - -10.6 (flow, 1.2 GHz)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `spare-cells.rst`_
   * - T1
     - 430f84e
     - temuco_kvc on S3
     - stopped after the tree: 3.67 mW estimated, spare clock pins on the tree
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `spare-cells.rst`_
   * - S4
     - 3cbd7b4
     - kvc_head
     - routed; rw clock gate clocked 24 ps later; 3 cells beyond 40 um of a spare cluster
     - +11.3 (flow)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `spare-cells.rst`_
   * - S5
     - 5a19f7c
     - both levels
     - partition routed (spares pass); pins moved by the pin placer; top stopped after the tree (spare clock pins on leaves up to 196 um away, 3.41 mW)
     - +10.8 (flow, partition)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `spare-cells.rst`_
   * - S6
     - 123d1c9
     - kvc_head
     - routed, pins as the footprint; one cell 50.8 um from a spare cluster
     - +18.7 (flow)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `spare-cells.rst`_
   * - S7
     - c109c07
     - kvc_head
     - routed; spares pass; sign-off at 1.2 GHz: all checks but the record passed
     - +27.8 (sign-off, 1.2 GHz)
     - 0
     - +9.5
     - n/r
     - 0
     - 5,742.4 um2
     - `spare-cells.rst`_
   * - S8
     - f682a51
     - temuco_kvc
     - stopped after the tree: 1,213 buffers, 3.75 mW estimated (pool after global placement)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `spare-cells.rst`_
   * - S9
     - 4b15517
     - temuco_kvc
     - routed, pool after the tree (3.24 mW); closing on the budget views; flat setup -8.3 ps at 1.2 GHz
     - -60.0 (closing session, budget views)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `spare-cells.rst`_
   * - S10
     - 7a0dde2
     - temuco_kvc
     - routed; closing on the partitions' own views: flat +18.4 ps setup at 1.2 GHz, +6.1 ps hold
     - +20.9 (closing session)
     - n/r
     - +3.9
     - n/r
     - n/r
     - 7,328.2 um2
     - `spare-cells.rst`_
   * - D4
     - d613c38 and a trial
     - temuco_kvc on R45's partition
     - a fast budget view that carries the inputs' minimums in the whole top flow: stopped after the tree, 1,240 buffers, 3.63 mW estimated
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `spare-cells.rst`_
   * - D5
     - 776106d
     - temuco_kvc on R45's partition
     - that view in the closing session alone: tree as R45's (3.24 mW); every partition pin within both budgets
     - +21.1 (closing session)
     - n/r
     - +2.2 (closing session)
     - n/r
     - n/r
     - 7,332.8 um2
     - `spare-cells.rst`_
   * - R45
     - a1dfb5b, 899aee8, d613c38, 776106d, f3a59a6
     - both levels, release 1.5
     - make signoff SIGNOFF_ARGS=--record from a clean checkout of a1dfb5b (both levels from the RTL); the checkout moved forward; partition sign-offs at d613c38, SIGNOFF PASS at both grades; the top built again at 776106d, its sign-offs, the checks (all passed) and make handoff
     - +27.8 partition, top pending (1.2 GHz); +62.2, +40.8 top (1.15 GHz, first top run); flat +18.2, +36.1
     - 0
     - +9.5 partition, +5.5 top; flat +6.1
     - not judged
     - 0
     - 5,742.4 um2 (partition), 7,332.8 um2 (top), pool included
     - `spare-cells.rst`_
   * - R46
     - 58477ce
     - both levels, release 1.5 with the command decoder's mend
     - make signoff SIGNOFF_ARGS=--record from a clean checkout: both levels from the RTL to GDS, SIGNOFF PASS for all four configurations, every project check passed; make handoff
     - +27.8 partition, +28.8 top (1.2 GHz); +62.2, +46.7 (1.15 GHz); flat +21.4, +39.3
     - 0
     - +9.5 partition, +4.0 top; flat +6.7
     - not judged
     - 0
     - 5,742.4 um2 (partition), 7,281.4 um2 (top), pool included
     - `report-order.rst`_
   * - R47
     - 015c776
     - both levels, release 1.6 with the ``COMPACT`` wait
     - make signoff SIGNOFF_ARGS=--record from a clean checkout: SIGNOFF PASS for kvc_head, kvc_head_1g2 and temuco_kvc; the port budget check failed (51 scan inputs up to 35.8 ps over, 6 scan outputs 9.8 ps, read from a reference register picked before the parasitics); stopped in temuco_kvc_1g2's sign-off
     - +27.8 partition, +21.4 top (1.2 GHz); +62.2, +39.3 (1.15 GHz)
     - 0
     - +9.5 partition, +4.0 top
     - not judged
     - 0
     - 5,742.4 um2 (partition), 7,189.5 um2 (top), pool included
     - `port-budget-reference.rst`_, `compact-report.rst`_
   * - R48
     - e2a2687
     - both levels, release 1.6
     - make signoff SIGNOFF_ARGS=--record from a clean checkout: both levels from the RTL to GDS with the closing session's port budget stage (21 hold cells swapped), SIGNOFF PASS for all four configurations, every project check passed; make handoff
     - +27.8 partition, +21.4 top (1.2 GHz); +62.2, +39.3 (1.15 GHz); flat +20.0, +37.9
     - 0
     - +9.5 partition, +4.0 top; flat +4.6
     - not judged
     - 0
     - 5,742.4 um2 (partition), 7,189.7 um2 (top), pool included
     - `compact-report.rst`_, `port-budget-reference.rst`_

.. _first-synthesis.rst: first-synthesis.rst
.. _partition-placement.rst: partition-placement.rst
.. _top-placement.rst: top-placement.rst
.. _partition-route.rst: partition-route.rst
.. _top-route.rst: top-route.rst
.. _interlock-proof.rst: interlock-proof.rst
.. _top-hold.rst: top-hold.rst
.. _top-clock-trunk.rst: top-clock-trunk.rst
.. _mutants.rst: mutants.rst
.. _temuco_kvc-signoff.txt: temuco_kvc-signoff.txt
.. _top-channels.rst: top-channels.rst
.. _port-budgets.rst: port-budgets.rst
.. _clock-power.rst: clock-power.rst
.. _speed-grade.rst: speed-grade.rst
.. _late-change.rst: late-change.rst
.. _spare-cells.rst: spare-cells.rst
.. _report-order.rst: report-order.rst
.. _compact-report.rst: compact-report.rst
.. _port-budget-reference.rst: port-budget-reference.rst
