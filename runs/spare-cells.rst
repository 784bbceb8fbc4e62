Spare cells of release 1.5
==========================

Release 1.5 rebuilds both levels from release 1.4's RTL on release 1.4's
outlines, pins and floorplans, with a pool of spare cells in each level
(design plan, Release 1.5).  The pool is placed in clusters, each holding
every spare type, so that a later change can be made in metal alone.  The
figures below come from run R45 (``make signoff SIGNOFF_ARGS=--record`` on
a clean checkout) unless a row names another run; ``make check-spares``
measures the pool on each level's routed DEF.

Plan and measurement
--------------------

=====================================  ==============  ==============  ==============  ==============
Figure                                 Partition plan  Partition R45   Top plan        Top R45
=====================================  ==============  ==============  ==============  ==============
cells a cluster                        24              24              24, then 16     16
clusters                               17              19              20              30
spares (and as many ties)              408             456             480             480
spares per standard cell (floor 1%)    1.23%           1.36%           1.17%           1.16%
spares and ties per cell area          1.36%           1.51%           1.24%           1.22%
(ceiling 2%)
worst distance to a cluster centre     under 36 um     29.5 um         under 56 um     49.7 um
(limit 40 um, 60 um)
standard cells with / without pool     n/a             34,544 /        n/a             42,227 /
                                                       33,632                          41,267
standard-cell area with / without      n/a             5,742.4 /       n/a             7,329.1 /
pool, um2                                              5,657.1                         7,240.7
utilization of the die with /          n/a             59.3% / 58.9%   n/a             76.8% / 76.7%
without pool
=====================================  ==============  ==============  ==============  ==============

The plan's column is the trial of the plan on release 1.4's placements,
with the cells alone and a 4 um allowance.  The layouts plan the cover on
the cells, the signal pins and the memories' clock pins with 6 um in hand,
which took two clusters more in the partition.  The top's cover took 30
clusters, so its cluster holds every type once and the three commonest gates
twice (16 cells).  Every cluster of both levels holds all 13 types.  The top's
utilization counts the four partitions and the memories as macros.

Release 1.4 (run R43) had 33,037 standard cells and 5,606.0 um2 in the
partition and 41,149 and 7,218.3 um2 at the top.  Without the pool, release
1.5 has 0.9% more cell area in the partition and 0.3% more at the top; with
it, 2.4% and 1.5% more.  The partition's die was 58.6% used in release 1.4
and is 58.9% used without the pool and 59.3% with it.

Run R46 built the top again with the command decoder's mend
(``report-order.rst``); its pool holds 30 clusters of 16, 480 spares, 1.18%
of the standard cells and 1.23% of their area, with every cell within
54.3 um of a cluster centre (41,709 / 40,749 cells and 7,281.4 / 7,193.0 um2
with and without the pool).  On their nearest leaves 24 of its 60 spare
clock pins would arrive outside the top's flip-flop arrivals at the slow
corner (skew 134.8 ps against 68.5 ps).  The partition came out as in R45.

Clock of the spare flip-flops
-----------------------------

The partition's 38 spare flip-flops and 19 spare clock gates are sinks of the
tree and count in every clock figure.  The top's 30 and 30 have their clock
pins tied.  ``make check-spare-clocks`` moves each tied pin, in a session of
its own, onto its nearest leaf and reads its arrival against the top's own
12,261 flip-flops on the placement's estimate of the wires (R45):

======  =============================  =============================  ==========================
Corner  Top's flip-flops               With the spares on their       Spares outside the
                                       nearest leaves                 flip-flops' range
======  =============================  =============================  ==========================
slow    415.1 to 522.2 ps, skew 107.0  286.9 to 545.9 ps, skew 259.0  19 of 60
fast    237.5 to 299.2 ps, skew 61.7   167.5 to 319.9 ps, skew 152.4  n/a
======  =============================  =============================  ==========================

The nearest leaf is the wrong choice for a third of the spare clock pins:
some lie beside the early leaves of the top's boundary registers (286.9 ps at
``clknet_leaf_11_clk``), and the clusters in the middle channel's east end are
up to 133 um from any leaf.  A later change that clocks a spare register at
the top must pick its leaf by arrival, as the late change of release 1.4
had to, and time it; the insertion with the nearest leaves stays under the
595 ps limit at the slow corner.

Trials
------

=====  =========  ============================================================  ==============================================
Run    Commit     What ran                                                      What it showed
=====  =========  ============================================================  ==============================================
S1     7cc6039    partition, pool of 16 clusters after global placement         stopped at the tree: branches 256.1 ps against
                                                                                the planned 250 ps (3 ps of tolerance)
S2     1721657    partition, cover with 6 um in hand (19 clusters)              stopped at the tree: branches 261.4 ps; with
                                                                                the spares' clock pins left off, 265 to 314 ps
S3     27278b5,   partition, branches kept up to 15 ps over the plan;           routed; setup -10.6 ps at 1.2 GHz on
       430f84e    tree report's power with the spare gates held off             ``rw_valid`` to the rw clock gate; outline
                                                                                171.07 x 106.92 um (not kept)
T1     430f84e    top on S3's partition, spare clock pins on the tree           stopped at the tree: 941 buffers and 3.5 mm more
                                                                                clock wire, 3.67 mW estimated (limit 3.3)
S4     3cbd7b4    partition, input-enabled clock gate clocked 24 ps later       routed, +11.3 ps; 3 cells beyond 40 um
S5     5a19f7c    outline given, pins drawn from the footprint; top's spare     partition 20 clusters, spares pass; pins moved
                  clock pins hung on free-running leaves after the tree         by the pin placer (frozen check: 673 pins);
                                                                                top: 80 pins up to 196 um from a leaf, slew
                                                                                498 ps, 3.41 mW
S6     123d1c9    pins drawn again before global placement                      pins equal the footprint; the staging memory's
                                                                                clock gate 50.8 um from a cluster
S7     c109c07    cover includes the memories' clock pins; top's spare clock    partition: spares pass (29.5 um), setup +22.9 ps
                  pins tied                                                     (flow), frozen and every sign-off check but the
                                                                                record pass at 1.2 GHz; top: the trunk sized
                                                                                against a balance of -inf (tied spare clocks)
S8     f682a51    top, trunk balanced without the tied spares, pool after       tree of 1,213 buffers, 3.75 mW estimated
                  global placement
A, B   f682a51    top without the pool; top with the pins first placed by the   1,025 buffers, 3.24 mW; 995 buffers, 3.33 mW
                  pin placer and drawn again
S9     4b15517    top, pool placed after the tree                               tree as without the pool (3.24 mW); closed on
                                                                                the budget views at -60 ps, flat setup -8.3 ps
                                                                                at 1.2 GHz, flat output hold 0.0 ps
S10    7a0dde2    top's closing session on the partitions' own views, 10 ps     closed at +20.9 ps setup, +3.9 ps hold; flat
                  kept at the outputs                                           +18.4 ps setup at 1.2 GHz, +6.1 ps hold
R45    a1dfb5b    make signoff SIGNOFF_ARGS=--record, clean checkout            both levels built from the RTL
R45    d613c38    the top built again; the partition's two sign-offs and the    partition SIGNOFF PASS at both grades; the
                  project's checks                                              port budget check's minimum side missed on 19
                                                                                partition scan inputs by up to 7.0 ps (fast)
D4     d613c38    R45's partition, a fast budget view whose inputs' hold arcs   stopped after the tree: 1,240 buffers, 3.63 mW
       and a      carry each input's minimum, in the whole top flow             estimated
       trial
D5     776106d    the same view in the top's closing session alone              tree as R45's (3.24 mW); 224 cells added or
                                                                                resized; every partition pin within both
                                                                                budgets, closest 0.8 ps and 16.5 ps (fast)
R45    776106d    the top built again; its two sign-offs and the project's      the release run (README)
                  checks
=====  =========  ============================================================  ==============================================

Runs S1 to S10 ran in the working tree; S10's top was also built a second
time in another folder from the same inputs, with the same result.  The tree
builder's result moves with small changes of the placement at both levels:
the partition's branches came out between 231 and 261 ps over five
placements, and the top's tree between 995 and 1,213 buffers over four.

Pictures
--------

``kvc_head-spares.png`` and ``temuco_kvc-spares.png`` show each routed level
of R45 with its spares highlighted (``make spare-pictures``).
