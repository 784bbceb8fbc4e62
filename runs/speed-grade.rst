Speed grade of 1.2 GHz (release 1.3)
====================================

Release 1.2 (run R36) met every target at 1.15 GHz.  Release 1.3 closes the
same design at 1.2 GHz (833.3 ps), on one layout of each level that is signed
off at both grades.  The plan is in the design plan, section Speed grade; its
review before the first layout is design review R7.

Misses of release 1.2 at 1.2 GHz
--------------------------------

The routed layouts of run R36, timed at 833.3 ps with the grade's port
delays, slow corner, mode ``func``.  The classes come from
``scripts/grade_paths.tcl`` and ``scripts/grade_classes.py`` on the project's
own extraction; the sign-off's own timing of the same layouts (``signoff run
signoff/NAME_1g2.toml --only timing``) is given beside them.

===========================================  =========  ==========  ==========
Class                                        Level      Worst (ps)  Endpoints
===========================================  =========  ==========  ==========
scan inputs to ``SI`` in ``func``            partition  -25.2       14
SRAM read, score bank to compactor           partition  -18.3       7
scan outputs in ``func``                     partition  -17.4       10
registers, score unit                        partition  -4.5        1
clock-gate enable ``rw_valid``               partition  -1.6        1
same-row accumulate loop                     partition  over +30    0
``ww_`` outputs                              partition  +8.3        0
registers, page-write merger                 top        -10.8       10
registers, command decoder                   top        -10.3       12
registers, read arbiter                      top        -7.6        14
input ``wr_ready`` to the merger's credits   top        -2.6        1
input ``rd_rsp_valid``                       top        -1.1        1
registers, page allocator                    top        -0.9        1
``wr_ready`` to the beat gate's enable       top        +7.1        0
flat, SRAM read as in the partition          flat       -18.3       28
flat, top registers and inputs               flat       -10.8       43
===========================================  =========  ==========  ==========

With the grade's scan budgets of the first plan (631.7 ps in, 671.7 ps out)
the scan classes stood at -6.9 ps (8 endpoints) and +0.9 ps.  The sign-off
read the partition at -16.1 ps (16 endpoints, all SRAM reads and scan inputs)
and the top at -8.8 ps (8 endpoints, the merger and the command decoder), and
the top's clock check at the partition's ``clk`` pin at -18.3 ps, since the
partition's timing view carries its internal period.  Hold, the fast corner
and the shift mode pass at 1.2 GHz as at 1.15 GHz.

Trials
------

Runs C1 to C7 are full layouts of both levels or of one (h: partition, t: top),
judged by the tree report, the flow's own timing and the own checks.  The
tree trials rebuild the tree alone on a run's placement (CTS only) or place
and build it (P, T, D); power is the tree report's estimate at typical with
the workload's clock gate activity at 833.3 ps.

=====  ==================================================  ==========================================
Run    Change                                              Result
=====  ==================================================  ==========================================
C1     SLVT free in every stage, layout at 1.2 GHz         Stopped by a fault of the build: the stock
                                                           flow ran its route and fill stages side by
                                                           side under a parallel make, and the fill
                                                           read release 1.2's routed database.  The
                                                           flow's make now runs with one job.
C1     the same, run again                                 partition: 1,550 SLVT cells (5.1%) at
                                                           placement, tree 483 buffers (331 in
                                                           R36); top: tree 1,410 buffers, 3.80 mW,
                                                           over the 3.3 mW limit; stopped by the
                                                           tree report
C2     SLVT kept out of the floorplan and placement        partition -1.3 ps at the scan inputs,
                                                           tree 486 buffers, 1.83 mW; top tree
                                                           1,612 buffers, 4.33 mW; stopped
C3     the same, SLVT filter corrected                     no SLVT cell anywhere: later stages read
                                                           no new LEF, so the database lacked them
C4h    setup repair keeps 10 ps in hand                    partition -0.9 ps (scan outputs), +2.6
                                                           ps in the flow's terms: scan paths bound
C5h    scan budgets 145 and 245 ps over the port delay     partition -0.4 ps (``rw_valid``), no
                                                           SLVT yet
C6h    SLVT views in the database, barred from the         partition +7.7 ps, SLVT 7.4%, tree 610
       floorplan's and placement's repairs                 buffers, 1.83 mW
C6t    top tree from five buffer sizes                     tree 1,005 buffers, 3.39 mW; stopped
C7t    top input registers clocked with the others         tree 877 buffers, 3.12 mW; routed; sign-off
                                                           at 1.2 GHz (timing, power): partition
                                                           +11.5 / +9.5 ps, top +22.3 / +5.6 ps,
                                                           clock power 1.77 and 3.06 mW; flat +8.3
                                                           ps.  But 8,087 partition flops and 11,876
                                                           top flops were RVT, and 82 and 16 clock
                                                           gates SLVT: the flow's override of the
                                                           list of barred cells had taken the
                                                           Makefile's list off the stock flow's
                                                           command line (from C6 on)
R37    release run of C6h and C7t, stopped                 ``kvc_head`` SIGNOFF PASS at 1.15 GHz;
                                                           stopped in ``temuco_kvc`` once the flops'
                                                           Vt was found
C8     the bar of SLVT set by the Makefile for the         every flop and clock gate LVT; the
       floorplan's and placement's stages alone            partition's branches reached the flops
                                                           at 257.7 ps (696 buffers), over the
                                                           planned 250 ps, and the root delay
                                                           stopped the flow
C9     partition leaves of up to 40 flops within 60 um     partition 461 buffers, 241.9 ps, 1.77 mW,
                                                           flow +11.5 ps, hold cells 2.8%; top 948
                                                           buffers, 3.21 mW, hold cells 6,139, 6.9%
                                                           of its cell area (5% target); flat +3.0
                                                           ps at 1.2 GHz
R38    release run of C9, stopped                          stopped in ``kvc_head``'s sign-off once
                                                           the top's hold cells were found
C10t   the top's flops may be RVT                          12,013 of 12,261 top flops RVT; tree 948
                                                           buffers, 3.14 mW; hold cells 3,647,
                                                           4.3%; routed: the release candidate
C11t   the routed ECO keeps 12 ps of hold at the outputs   layout unchanged: a minimum output delay
                                                           of +12 ps asks for 12 ps less hold, not
                                                           more; reverted
R39    release run of C10                                  SIGNOFF PASS for all four configurations;
                                                           own checks pass but flat hold at the fast
                                                           corner, -6.0 ps at the top's
                                                           ``scan_out[78]``
R40    the routed ECO asks the top's outputs for 50 ps     top hold cells 4,191 (544 more than R39),
       more hold (minimum output delay -50 ps): the flat   4.7% of its cell area (4.3%); top setup
       design's mean clock arrival follows the top's by    +14.1 ps at 1.2 GHz (+16.6); flat hold
       about 45 ps at the fast corner; release run         +5.3 ps; SIGNOFF PASS for all four;
                                                           every own check passes
=====  ==================================================  ==========================================

Tree trials (the top unless named; buffers, and power where measured):

=====================  ===================================================  =================
Trial                  Change                                               Buffers, power
=====================  ===================================================  =================
N2                     release 1.2's partition placement, this flow         331 (partition)
P0, P1, P2             partition placed at 1.15 GHz, at 1.2 GHz, at 1.15    331, 486, 566
                       GHz with SLVT
TB, TC                 top placed at 1.2 GHz and at 1.15 GHz, no SLVT       974, 1,466
X0                     C2's top placement                                   1,612
X1, X2                 leaf span 100 um; slew aim scaled by 1.25            1,630; 1,408
X3, X4                 leaf driver BUFx8; BUFx12                            1,374; 927, 3.57 mW
D45 to D60             placement density 0.45, 0.48, 0.50, 0.52, 0.55,      1,629, 821, 933,
                       0.60                                                 939, 1,590, 1,612
K60, M1, M3, M4        skew limit 60 ps; sink slew limit 80 ps; leaf span   1,214; 1,275;
                       40 um; 30 flops a leaf                               1,369; 1,282
G1, G2, G3             no input offset; no boundary offsets; inputs at      1,002; 992; 1,609
                       -20 ps
B1, B2, B3             three, five and seven buffer sizes                   1,524; 703, 3.14 mW;
                                                                            902
TB2, D45b              five sizes on TB's and D45's placements              992, 3.40 mW;
                                                                            972, 3.31 mW
F1, F2                 partition on C8's placement: five buffer sizes;      600, 2.30 mW;
                       leaves of 40 within 60 um                            461, 1.77 mW
R1, R2, R3, R6         on C6's placement: slew aim 75 ps; leaves of 64      1,061, 3.50 mW;
                       within 80 um; no input offset; both of the last      982, 3.26 mW;
                       two                                                  877, 3.12 mW;
                                                                            1,351, 3.58 mW
=====================  ===================================================  =================

Release 1.3
-----------

The same classes on the layouts of run R39 (the layouts of run C10), 1.2 GHz,
slow corner, ``func``, by the project's own extraction (the sign-off's own
figures are in the README and the excerpts ``*_1g2-signoff.txt``):

================================================  =========  =================  =================
Class                                             Level      Release 1.2 (R36)  Release 1.3 (R39)
================================================  =========  =================  =================
scan inputs to ``SI`` in ``func``                 partition  -25.2 ps, 14 ends  over +30 ps
SRAM read, score bank to compactor                partition  -18.3 ps, 7 ends   +22.8 ps
scan outputs in ``func``                          partition  -17.4 ps, 10 ends  +2.1 ps
registers, score unit                             partition  -4.5 ps, 1 end     over +30 ps
clock-gate enable ``rw_valid``                    partition  -1.6 ps, 1 end     +18.3 ps
``ww_`` outputs                                   partition  +8.3 ps            +3.5 ps
registers, page-write merger                      top        -10.8 ps, 10 ends  +6.6 ps
registers, command decoder                        top        -10.3 ps, 12 ends  over +30 ps
registers, read arbiter                           top        -7.6 ps, 14 ends   over +30 ps
input ``wr_ready``                                top        -2.6 ps, 1 end     +12.5 ps
input ``rd_rsp_valid`` / ``rd_req_ready``         top        -1.1 ps, 1 end     +12.1 ps
``wr_ready`` / ``rd_req_ready`` to a gate enable  top        +7.1 ps            +22.3 ps
flat, worst of all                                flat       -18.3 ps, 71 ends  +6.6 ps
================================================  =========  =================  =================

The release run R40 differs from R39 only in the top's routed ECO (below);
the partition's layout is the same.  The sign-off's worst paths at 1.2 GHz
are the partition's ``rw_valid`` clock gate enable (+20.4 ps) and, at the
top, ``rd_req_ready`` to the read arbiter's queue fill (+14.1 ps; +16.6 ps in
R39); at 1.15 GHz the partition's worst setup is +53.0 ps and the top's
+32.0 ps (the same path).  The SLVT cells stand at 5.0% of the partition's
cells, 7.0% of the top's and 5.4% flat (run R40).

Flat hold at the fast corner missed by 6.0 ps in R39 at the top's output
``scan_out[78]``, launched by one of the merger's capturing registers, which
the plan clocks 20 ps early.  The top's own sign-off read the same output at
+38.6 ps: the flat check counts an output's minimum delay from the mean clock
arrival over every flop of both levels, and at the fast corner that mean
falls about 45 ps after the top's own, since the partitions' 33,612 flops
sit deeper in the tree than the top's 12,261.  Run C11 gave the routed ECO a
minimum output delay of +12 ps, which asks for less hold, not more, and
changed nothing.  In R40 the ECO reads every output with a minimum delay of
-50 ps from the top's mean (the 45 ps and 5 ps in hand): it found -33.0 ps
before and +1.0 ps after, with 567 cells added or resized and 1,092 nets
routed again.  Flat hold is then +5.3 ps at the fast corner in both modes
(+24.0 ps at the slow corner, unchanged).  The cost: 544 more hold cells at
the top (4.7% of its cell area against the 5.0% limit), 2.5 ps of the top's
setup at 1.2 GHz, and on the partition's side the delay cells on the scan
outputs' way to the top's ports take more of their budget: the closest pin
of the maximum side is now ``u_head0/scan_out[9]`` with 25.2 ps within (38.3
ps in R39).

The sign-off's leakage is 1.34 mW in the
partition (1.32 mW in release 1.2) and 0.433 mW at the top (0.433 mW); the
clock power at 1.2 GHz is 1.72 mW in the partition and 3.07 mW at the top.

Causes found
------------

- The tree builder realizes the registers' latency offsets (the boundary
  registers' 20 ps each way, the input registers' 10 ps and the SRAM clock
  pins' 40 ps lead) from the sizes and loads of its cells.  With BUFx8 and
  BUFx4 alone it split its leaves instead where registers of different
  offsets stand together, to about ten flops a leaf (1,123 leaves against
  687), and said so (CTS-0941).  Whether it did depended on small changes of
  the placement: the same flow gave 821 or 1,629 buffers at densities 0.48 and
  0.45.  With five sizes the split did not recur (703 to 1,005 buffers on four
  placements), but the power still moved by 8% between placements.
- The input registers' offset made one more group of leaves; without it the
  tree on the same placement took 877 buffers and 3.12 mW against 1,005 and
  3.39 mW.  It also took 10 ps of setup from the top's input paths that miss at
  1.2 GHz.
- The floorplan's and placement's repairs, given SLVT, swapped 1,550 cells in
  the partition on rough wire prices, and the changed placement gave a larger
  tree.  From the tree on, the repair swapped 2,409 partition cells to SLVT.
- The partition's scan paths could not be repaired below about -1 ps: their
  first and last flops stand up to 70 um from the pins, behind the hold
  buffers of the 0 ps minimum.  Their budgets held about 120 ps (in) and 27 ps
  (out) more of the top's side than it takes.
- The partition's tree, with the flops LVT and placed at 1.2 GHz, took 696
  buffers from the builder's own clusters and reached the flops 7.7 ps after
  the planned latency, which the root delay cannot take back; leaves bounded
  to 40 flops within 60 um took 461 buffers and 241.9 ps.
- An override in the flow's settings, meant to add SLVT to the list of barred
  cells for two stages, took the whole list off the stock flow's command line
  from C6 on, so its stages ran with the platform's list: flops and clock
  gates came out RVT and SLVT.  The bar is now set by the Makefile for those
  stages alone.
- With every top flop LVT and SLVT cells on the top's setup paths, the top's
  hold cells rose to 6.9% of its cell area (1,241 in release 1.2 and 2,285 in
  C9 outside the input ports, scan hops and boundary).  The top's flops had
  come out RVT in C7 by the lost bar, with 4.0%; made RVT on purpose in C10,
  4.3%.
- The top's outputs meet hold against the top's own mean clock arrival, but
  the flat design counts them from the mean over both levels' flops, about
  45 ps later at the fast corner; an output within 45 ps of its minimum at
  the top misses flat.  The routed ECO now asks the outputs for 50 ps more
  (run R40).  A margin given as a positive minimum output delay relaxes hold
  instead (run C11).
- No class needed a change of the RTL or of the floorplan.
