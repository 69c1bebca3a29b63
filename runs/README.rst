Runs
====

One row for each run of the flow that decided something, failed ones included. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, with ideal clocks before the clock
tree. Overflow is the global route's, in tracks. A record of the cause and the fix stands beside the table
for each run that changed the design or the flow.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - lane, 55.6 x 104 um
     - 4a30b13
     - placement
     - +12.2
     - 0
     - not repaired
     - trial: 3.2% of the die above capacity
     - not run
     - 2,070
     - `partition outline <partition-outline.rst>`_
   * - P1t
     - lane, 40.7 um wide (52% by area)
     - 4a30b13, trial settings
     - global route
     - not judged
     - not judged
     - not judged
     - 35% of the die above capacity, 361% at the banks
     - not run
     - 2,070
     - `partition outline <partition-outline.rst>`_
   * - G1
     - gearbox, 72.2 x 104 um
     - 4a30b13
     - placement
     - +67.8
     - 0
     - not repaired
     - trial: 0.7% of the die above capacity
     - not run
     - 3,690
     - `partition outline <partition-outline.rst>`_
   * - P2
     - lane, 55.6 x 76.15 um
     - 473222c
     - placement
     - +20.3
     - 0
     - not repaired
     - not run
     - not run
     - 2,076
     - `partition outline <partition-outline.rst>`_, `placement gate <placement-gate.rst>`_
   * - P3
     - lane
     - 39c1892
     - placement and gate
     - +32.2
     - 0
     - -5.9
     - not run
     - not run
     - 2,075
     -
   * - G3
     - gearbox, 98.9 x 76.15 um
     - 39c1892
     - placement and gate
     - +66.1
     - 0
     - -7.9
     - not run
     - not run
     - 3,678
     -
   * - T1
     - top, partitions 104 um tall
     - 3511afe
     - placement
     - -190
     - not recorded
     - not repaired
     - 1,665
     - not run
     - not recorded
     - `top placement and congestion <top-congestion.rst>`_
   * - T2
     - top, partitions 104 um tall
     - aecbeba
     - global route
     - +134
     - 0
     - not repaired
     - 22
     - not run
     - not recorded
     - `top placement and congestion <top-congestion.rst>`_
   * - T3
     - top, partitions 76.15 um tall
     - 39c1892
     - placement, repair, global route
     - +128.3
     - 0
     - -6.9
     - 530
     - not run
     - 27,234 with the partitions
     - `top placement and congestion <top-congestion.rst>`_

Hold is reported before the clock tree and is not repaired at placement. DRC is run after detailed
routing, which no run has reached yet.
