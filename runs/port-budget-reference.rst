Reference register of the port budget check
============================================

Run R47 (``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 015c776, the top with the ``COMPACT`` wait) gave SIGNOFF PASS for
both partition configurations and for ``temuco_kvc``, but ``make
check-port-budgets`` failed at the slow corner in both modes and at both
grades::

   FAIL the top's share is over the partition's budget on 51 pins, worst u_head3/scan_in[14] by 35.8 ps over 580 ps
   FAIL the top's side breaks the partition's minimum delay on 6 pins, worst u_head0/scan_out[3] output by 9.8 ps against 0 ps

The run was stopped during the sign-off of ``temuco_kvc_1g2``.

Diagnosis
---------

The partition's layout was R46's to the byte, and the scan paths at the
top had the same cells in the same places (``scan_in[62]``, ``HB1xp67``,
repeater, ``u_head3/scan_in[14]``).  Yet every scan pin had moved by
40 to 60 ps against R46, inputs later and outputs earlier.  The top's port
delays count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks when the constraints are read.
``scripts/port_budgets.tcl`` read them before the SPEF, so it picked by
unextracted times:

======  ==============================================  ===================
Run     register picked before the SPEF                 its late arrival,
                                                        slow corner
======  ==============================================  ===================
R46     ``u_page_write_merger...data[103]``             412.8 ps
R47     ``u_weight_fanout.g_slice[0].data[100]``        468.4 ps
======  ==============================================  ===================

Read after the SPEF, as the sign-off reads it, the pick on R47's top is a
register at 434.0 ps, near the mean.  The check now reads the constraints
after the parasitics.  Read so, both tops fall short on the partitions'
scan inputs at the slow corner, by little:

====================================  ======================  ======================
Slow corner, func, 1.15 GHz           R46 (release 1.5)       R47
====================================  ======================  ======================
closest max, before the fix           +14.7 ps                -35.8 ps (51 pins)
closest max, after the fix            -9.9 ps (19 pins)       -1.5 ps (1 pin)
scan inputs within 10 ps              42                      21
their minimum at the fast corner      38.1 to 54.6 ps         45.8 to 58.5 ps
====================================  ======================  ======================

Release 1.5's port budget figures (R46) therefore rested on a pick that
happened to favour the scan inputs.  Its sign-off verdicts do not depend
on the check.

Fix
---

Each scan input reaches its partition through the top's port, a hold cell
(``HB1xp67``, about 56 ps at the slow corner) and a repeater, and has
38 ps or more above its minimum at the fast corner.  A last stage of the
top's closing session (``flow/eco_budgets.tcl``) measures every partition
input as the check does, and on the path of each input within 10 ps of its
budget swaps the hold cell for a ``BUFx2`` of the same threshold voltage
where the input keeps 10 ps above its minimum at the fast corner.  The
swapped cells are legalized with every other cell locked and their nets
are routed again.

On R47's routed top, the closing session run again alone::

   [INFO FLW-0101] port budgets, extracted, before: 1748 inputs, 1 outside, closest max -1.7 ps at u_head3/scan_in[14], closest min 33.9 ps at u_head1/wt_valid
   [INFO FLW-0102] port budgets: 21 delay cells swapped for buffers, 0 kept for the minimum, 42 nets to route again
   [INFO FLW-0101] port budgets, extracted, after: 1748 inputs, 0 outside, closest max 11.0 ps at u_head0/scan_in[4], closest min 27.5 ps at u_head0/scan_in[10]

After the rest of the flow, the check passed at both corners and grades
(closest max 11.2 ps at ``u_head0/scan_in[4]``, closest min 9.0 ps at the
output ``u_head1/rq_page[5]`` at slow and 20.0 ps at fast), and the
sign-off's timing at 1.2 GHz was unchanged (setup +21.4 ps, hold +4.0 ps).
Run R48 builds both levels with the stage from a clean checkout.

Open
----

The flow's own stages (the tree's hold repair and the closing session's
hold ECO) still read the constraints before the parasitics, so their port
delays count from another register than the sign-off's.  The hold margin of
12 ps on the inputs covers that gap on this layout; it was not measured
register by register.  The bad-input cases of the check did not change, and
none of them gives a pick before and after the parasitics.
