Runs
====

One row for each run of the flow that decided something, failed ones included. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty unless the record says otherwise. A
record of the cause and the fix stands beside the table for each run that changed the design or the flow.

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
