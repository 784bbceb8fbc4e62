Counts of COMPACT_DONE
======================

A ``COMPACT_DONE`` that was still owed when the next ``COMPACT`` was
accepted left with that compaction's survivor counts, or two reports became
one.  The command decoder builds the report from ``survivor_count`` when it
is loaded on ``rsp_``.  ``COMPACT`` waited only for ``move_running`` and
``release_busy``, so with ``rsp_ready`` held low it was accepted once the
earlier move and walk had ended.  Its decode set ``compact_serving``, which
held the earlier report back behind the new ``OK``, and its score passes
overwrote ``survivor_count``.  When the new move also ended before the port
opened, ``moves_done`` set a ``compact_report`` that was still set.

Failing case
------------

The ``commands`` case now ends with a compaction of lengths 700 + 50h and
budgets 100 + 10h (window 20), after which the budgets and windows change
to 50 + 5h and 10.  The engine holds ``rsp_ready`` low from the
``RELEASE``'s ``OK``, waits 9,500 cycles (the move ends at about 40,300 and
the walk at 42,800), sends ``COMPACT`` and keeps the port shut 5,000 cycles
more.  On the RTL before the mend the second ``COMPACT`` was accepted at
once (about cycle 44,120), its move ended at about 48,000 with the port
still shut, and the port gave one merged report with the second counts::

   BENCH FAIL: COMPACT_DONE e00004b04604103c, expected e00009608c082078 (cycle 49125, commands)
   BENCH FAIL: timeout waiting for reports (cycle 449125, commands)

The expected reports are ``e00009608c082078`` (counts 120, 130, 140, 150),
``RELEASE_DONE`` with 195 pages, and ``e00004b04604103c`` (60, 65, 70, 75).
The other eleven runs passed on the old RTL.  The locked testbench needed
no change.

Mend
----

``COMPACT`` also waits, with ``cmd_ready`` low, while ``compact_report`` is
set, so ``compact_serving`` only ever holds back the compaction's own report
and ``survivor_count`` is not overwritten before the report is loaded.  It
is one term in ``port_waits``.  The weight port stays paused while such a
``COMPACT`` waits, and the interface specification states the wait
(Compaction).  On the mended RTL the second ``COMPACT`` is accepted at cycle
49,152, one cycle after the first ``COMPACT_DONE`` leaves, and every bench
run passes.  The ``commands`` case grows from 32,611 to 52,972 cycles
(about 3.5 s).

Layout, runs R47 and R48
------------------------

The mend is laid out as release 1.5's was, by building both levels again
from the RTL (design plan, Release 1.6).  Run R47 (a clean checkout of
015c776) gave SIGNOFF PASS for both partition configurations and
``temuco_kvc``, but the port budget check failed, which
``runs/port-budget-reference.rst`` traces to the check itself and to the
scan inputs' hold cells.  Run R48 is ``make signoff SIGNOFF_ARGS=--record``
on a clean checkout of e2a2687, with the check mended and the closing
session's new last stage, followed by ``make handoff``.

The partition's RTL and flow settings did not change, and its routed DEF,
netlist and timing views came out as R46's.  The top's layout is new:

==================================  ====================  ====================
Figure                              R46                   R48
==================================  ====================  ====================
top, synthesized cells              27,709                27,714
top, tree buffers                   921                   760
top, output hold margin             23.2 ps               18.5 ps
top, setup at 1.15 GHz (slow)       +46.7 ps              +39.3 ps
top, setup at 1.2 GHz (slow)        +28.8 ps              +21.4 ps
top, hold (fast), both grades       +4.0 ps               +4.0 ps
top, clock power, 1.15 / 1.2 GHz    2.96 / 3.09 mW        3.09 / 3.22 mW
top's IR drop at 1.2 GHz, VDD and   1.71%, 1.29%          1.71%, 1.29%
VSS
flat setup, 1.15 / 1.2 GHz (slow)   +39.3 / +21.4 ps      +37.9 / +20.0 ps
flat hold, slow / fast              +20.1 / +6.7 ps       +20.7 / +4.6 ps
flat skew, slow / fast              61.3 / 61.4 ps        64.0 / 50.3 ps
flat insertion, slow / fast         468.5 / 296.2 ps      471.0 / 292.6 ps
partitions' earliest flip-flops     3.1 ps                0.9 ps
hold cells, top / flat              4.5% / 3.6%           3.7% / 3.4%
SLVT, top / flat                    4.7% / 4.6%           5.5% / 4.8%
top's spares, cells / area          1.18% / 1.23%         1.21% / 1.24%
top's worst distance to a cluster   54.3 um               48.7 um
port budgets, closest max side      +14.7 ps (-9.9 ps     +11.2 ps
(slow)                              read as now)          (u_head0/scan_in[4])
port budgets, closest min side      22.1 ps               9.0 ps
(slow)                                                    (u_head1/rq_page[5])
==================================  ====================  ====================

All four configurations gave SIGNOFF PASS (29 checks for the partition, 30
for the top, at each grade), every project check passed, and every bad
case was rejected.

Open
----

The top's clock power at 1.2 GHz rose to 3.22 mW of its 3.3 mW limit with
the new tree, and the flat hold at the fast corner fell to +4.6 ps.  The
testbench does not check the cycle in which the waiting ``COMPACT`` is
accepted, and no weight beats are offered while it waits.
