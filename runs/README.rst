Runs
====

Each row is one run of the flow.  Slacks are at the slow corner for setup and
the fast corner for hold, in ps, and come from the sign-off run where there
is one.  ``signoff.csv`` holds the figures recorded by the last whole
sign-off of each level, and the ``*.txt`` files hold excerpts of the clock-tree, route and
sign-off reports.  A record follows for each run that decided
something.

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
     - Cells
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
     - 32,445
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
     - 27,631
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
     - 28,295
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
     - 34,672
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
     - 51,659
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
     - 48,944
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
     - 48,944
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
     - 48,649
     - `top-clock-trunk.rst`_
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
