Top hold closure
================

Run R5 left the top with 13,535 hold buffers, 13.2% of its cell area against
a limit of 10%, and sign-off measured -3.1 ps of hold on seven weight inputs
(``wt_data[390]`` to ``u_weight_fanout.input_data[390]``).

Cause
-----

About 1,500 input ports have a minimum input delay of 0.  Each missed hold by
40 to 55 ps at the fast corner before repair, and the repair padded them with
plain BUFx2 to BUFx4 cells, each worth only a few picoseconds.  The kit's
dedicated delay cells (HB1xp67 to HB4xp67) give several times the delay for
their area, but the platform's list of cells not to use bars them (``*xp*``).
Sign-off also read the inputs' hold about 7 ps worse than the flow, because it
takes its reference register's arrival a little earlier.

Fix
---

The top's hold repair, after the tree and on the global routes, frees the HB
delay cells and bars them again afterwards, so that synthesis and setup repair
never use them.  The inputs' minimum delay is lowered by 12 ps for the hold
repair alone, and the constraints are read again after it.  The layout tool's
guard band against coupling, which padded ends that already met the margin,
is turned off.  The partition keeps its plain-buffer repair (4.8%).

==========================  ================  =================
Figure                      R5                R6
==========================  ================  =================
hold cells                  13,535            10,825
of which HB delay cells     0                 10,527
hold-cell area              1,078.2 um2       735.8 um2
share of cell area          13.2%             9.5%
top cells                   51,659            48,944
setup WNS, slow, sign-off   +3.7 ps (flow)    +12.9 ps
hold WNS, fast, sign-off    -3.1 ps           +1.9 ps
router violations           0                 0
==========================  ================  =================

Flat timing across both levels (``flat-checks.txt``) gives setup +8.1 ps and
hold +2.6 ps, insertion 422.5 ps and skew 72.4 ps at the slow corner.
