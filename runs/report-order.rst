Report order of RELEASE_DONE
============================

A ``RELEASE_DONE`` report could leave on ``rsp_`` ahead of the ``OK``
response of its own ``RELEASE``.  The command decoder's response port held
every response back while ``release_report`` was set, and ``walk_done`` set
it whether or not the ``RELEASE``'s response had been loaded.  With
``rsp_ready`` held low across the walk, the report therefore took the port
first once it freed.  ``COMPACT_DONE`` already waited behind
``compact_serving``; nothing held ``RELEASE_DONE`` in the same way.

Failing case
------------

After a compaction whose move has ended, the engine holds ``rsp_ready`` low,
sends ``STATUS`` and then ``RELEASE``, and opens the port 3,500 cycles
later.  The walk of 512 entries runs from cycle 29,086 to 31,220.  On the
RTL before the mend the port then gave ``STATUS`` (cycle 32,580),
``RELEASE_DONE`` (32,581) and the ``RELEASE``'s ``OK`` (32,582), and the
bench stopped with::

   BENCH FAIL: RELEASE_DONE f00000000000002a before the OK response of its RELEASE (cycle 32581, commands)

The locked testbench now fails any run in which a report arrives before its
own command's ``OK``.  Its twelve runs passed on the old RTL with the old
``commands`` case, so the case's new scenario is what shows the fault.

Mend
----

``release_serving`` is set when a ``RELEASE`` with work is decoded and
cleared when its response is loaded.  The release report is held behind it
in ``response_load``, ``rsp_valid``, ``rsp_data`` and the report's own
clear, as ``COMPACT_DONE`` is behind ``compact_serving``.  That adds one
flip-flop and a few gates to the top.  Every bench run passes on the mended
RTL at both grades, and the ``commands`` case grows from 31,216 to 32,582
cycles.  The sign-off's mutants check passed on it (a clean checkout of
58477ce, ``make bench``).

Layout, run R46
---------------

The mend is laid out by building both levels again from the RTL, not by an
ECO with the top's spares (design plan, Release 1.5).  Run R46 is ``make
signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 58477ce,
with the partitions' sign-offs and the project's checks side by side and
then the two top sign-offs one after the other.

The partition's RTL did not change, and its layout came out as in R45: both
of its sign-off excerpts and its spare picture are equal to R45's.  The
top's layout is new.

==================================  ====================  ====================
Figure                              R45                   R46
==================================  ====================  ====================
top, synthesized cells              27,714                27,709
top, tree buffers                   n/r                   921
top, output hold margin             20.2 ps               23.2 ps
top, setup at 1.15 GHz (slow)       +40.8 ps              +46.7 ps
top, hold (fast), both grades       +5.5 ps (1.15 GHz)    +4.0 ps
top, clock power at 1.15 GHz        3.05 mW               2.96 mW
top, setup at 1.2 GHz (slow)        not signed off        +28.8 ps
top, clock power at 1.2 GHz         not signed off        3.09 mW
top's IR drop, VDD and VSS          1.64%, 1.24%          1.64%, 1.24%
(1.15 GHz)
top's IR drop at 1.2 GHz            not signed off        1.71%, 1.29%
flat setup, 1.15 / 1.2 GHz (slow)   +36.1 / +18.2 ps      +39.3 / +21.4 ps
flat hold, slow / fast              +7.8 / +6.1 ps        +20.1 / +6.7 ps
flat skew, slow / fast              78.2 / 64.0 ps        61.3 / 61.4 ps
flat insertion, slow / fast         486.6 / 295.5 ps      468.5 / 296.2 ps
partitions' earliest flip-flops     2.5 ps                3.1 ps
hold cells, top / flat              4.8% / 3.7%           4.5% / 3.6%
SLVT, top / flat                    4.8% / 4.6%           4.7% / 4.6%
top's spares, cells / area          1.16% / 1.22%         1.18% / 1.23%
top's worst distance to a cluster   49.7 um               54.3 um
port budgets, closest max side      5.4 ps                14.7 ps
(slow)                              (u_head2/scan_out     (u_head3/scan_in
                                    [10])                 [14])
port budgets, closest min side      0.8 ps                22.1 ps
(slow)                              (u_head1/rq_page[1])  (u_head1/ww_data[21])
==================================  ====================  ====================

All four configurations gave SIGNOFF PASS (29 checks for the partition, 30
for the top, at each grade), every project check passed, and every bad
case was rejected.  R45's top sign-offs had not ended (the timing audit ran
past its time limit beside the other runs); in R46 each top sign-off took
about 22 minutes alone, the audit 21 of them.

Open
----

The top's hold slack at the fast corner fell from +5.5 to +4.0 ps, the
least of any level, on a scan input (``u_page_write_merger.wr_data[87]`` to
the scan input of ``g_head[1].u_gather.credit_count[3]``).  The
top's spare cells lie up to 54.3 um from a cluster centre (49.7 um in R45,
limit 60 um), since the spares follow the new placement.
