Partition port budgets (runs R18 to R24)
========================================

Run R17 (release 1.0) met flat timing but not the partition's port budgets:
``make check-port-budgets`` found the top's side over the single 300 ps budget
on 779 of 2,696 placed partition pins, worst ``u_head2/ww_valid`` at 604.7 ps
and ``u_head3/scan_out[8]`` at 707.1 ps (``port-budgets.txt`` then).  The
partition, on the other hand, needed only 140 to 250 ps at most pins.

Cause
-----

The 300 ps came from an estimate of one wire and a buffer.  The paths of R17
show what the top's side really carries, counted from the partition's
reference flop: the top register's clock-to-output, the 5% derate on about
400 ps of clock at each end, the 26 ps setup uncertainty on outputs, hold
delay on short paths (ten BUFx8 on ``u_head3/rq_beat[3]``), the earlier clock
of the merger's clock gates that ``ww_valid`` enables, and weak buffers on
long wires wherever slack was positive (a BUFx2 driving 24 fF over the lower
partition on ``scan_in[53]``).  The scan ports also carry the top's own 435 ps
port delay.  Nothing in the top's flow saw the budgets, so its share moved
with every layout.

Fixes and trials
----------------

Each trial rebuilt both levels to GDS and ran the port budget, flat timing and
clock checks (slow corner setup, fast corner hold, ps).

======  ==============================================  ============  =========  ========  =========  ================
Run     Change                                          Partition     Top final  Flat      Flat hold  Pins over budget
                                                        tree (ps)     report     setup
======  ==============================================  ============  =========  ========  =========  ================
R17     release 1.0, 300 ps budgets                     192 to 244    +8.4       +8.4      +5.9       779
R18     budgets by interface, scan repeaters            242 to 288    -13.7      -14.3     +1.1       32 (scan_out)
R19     registers at 250 ps before the tree             196 to 244    +13.4      +12.8     +6.3       29 (scan_out)
R20     ``scan_out`` 690 ps, second repeater            228 to 273    -2.6       +0.4      +5.1       0
R21     BUFx12f scan repeaters                          228 to 273    +16.6      +17.0     +7.3       5
R22     top flow on the partition's budget view         228 to 273    -9.4       -0.7      +6.0       0
R23     setup in the routed ECO under 25 ps             228 to 273    +3.5       +13.5     +8.4       0
R24     review fixes (budget view, shift budgets)       228 to 273    +13.7      +19.5     +6.0       0 (both modes)
======  ==============================================  ============  =========  ========  =========  ================

R18 set the budgets from the R17 shares of the farthest placement plus at
least 35 ps and fixed repeaters on the upper partitions' scan nets.  The
partition's tree came out 50 ps longer (10 levels, 534 buffers, against 5
and 248), all the top's clocks moved with it, and the top's input paths
missed.  Synthesis had missed ``ww_word`` by 66 ps: its estimate set a tree
of 171 ps against the outputs' budgets, which count from the registers, and
built another netlist.  Trials on copies showed the cause: the R17 netlist
with the new constraints gave a tree of 206 to 247 ps, the new netlist with
the old constraints 219 to 265 ps, and the tree builder without timing on the
new pair 233 to 280 ps.  R19 gave the registers the planned 250 ps of latency
before the tree is built; synthesis then met its estimate and the tree was
196 to 244 ps.

The upper partitions' ``scan_out`` stayed over 650 ps.  Their floor is the
top's 435 ps, the uncertainty and derates (about 500 ps) plus the wire over
the lower partition, so R20 raised that budget to 690 ps, which the
partition meets with 12 ps to spare, and R21 made the port nets' repeaters
BUFx12f: 656 to 659 ps.  In R21 three other groups went over their budgets
(``sts_score_data`` 594 ps, ``rq_`` outputs 632 ps, ``ww_word`` 644 ps)
although none had changed, which showed that no budget holds while the top's
flow cannot see it.

R22 gives the top's flow a budget view of the partition (its slow timing view
with each setup and clock-to-output arc raised to what the budget leaves the
partition), and every share fell well inside its budget (below).  The top's
closest path is then ``rd_req_ready`` to the read queue's fill counters, a
435 ps input with a hold delay cell as its input buffer, which the routed
extraction and a different reference register took to -9.4 ps.  R23 lets the
routed ECO stage repair setup below 25 ps before its hold repair: 344 cells
added or resized, 718 nets routed again.

A review of the new budgets and the view (design review R5-1 to R5-7) found
the shift budgets of the scan ports missed on every pin, since the top's own
scan ports take 4 ns of the shift cycle and the check ran in function mode
only, and a budget view up to 4.5 ps more lenient than the check on outputs,
whose early arcs it also raised.  R24 gives those ports 5 ns in shift, checks
both modes and raises each table of the view by one offset, leaving the early
arcs alone.

R24, largest top share by interface over the four placements (make
check-port-budgets, func):

==========  =========  =========  ======
Interface   Direction  Share      Budget
==========  =========  =========  ======
``wt_``     input      232.5      380
``cfg_``    input      325.2      480
``rst_n``   input      203.5      380
``rq_``     input      233.7      430
``ww_``     input      279.7      430
``rw_``     input      460.0      580
``sts_``    output     420.5      510
``rq_``     output     510.3      590
``ww_``     output     556.9      640
``scan_``   input      547.1      650
``scan_``   output     640.3      690
==========  =========  =========  ======

In shift the scan ports and ``scan_en`` take at most 4,419.2 ps of their
5 ns.

Cost, R17 to R24: hold cells rose from 4.8% to 6.8% of the partition's cell
area (scan hops under its new tree) and from 5.2% to 5.4% at the top, and
flat insertion from 454.8 to 476.2 ps.  Flat skew fell from 74.5 to 63.7 ps.
R18 to R24 ran on the working tree that commits f764828 to c85e04b then
recorded; R25, the release run of c85e04b, follows in ``README.rst``.
