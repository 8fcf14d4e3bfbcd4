Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is setup at SS with ideal clocks and placement parasitics
unless the stage says otherwise. Overflow is the global-route estimate after
placement. The records below the table give the cause and fix of each.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - rxe_lane
     - global placement
     - +143
     - 0
     - not run
     - 0
     - not run
     - 2,585
     - :doc:`p1_first_placement`
   * - P2
     - rxe_context_store
     - global placement
     - +84
     - 0
     - not run
     - 30
     - not run
     - 2,483
     - :doc:`p1_first_placement`
   * - P3
     - rxe_cluster
     - global placement
     - -113
     - not recorded
     - not run
     - 168k
     - not run
     - not recorded
     - :doc:`p3_top_placement`
   * - P4
     - rxe_cluster
     - global placement
     - +42
     - 0
     - not run
     - 22k
     - not run
     - 3,387
     - :doc:`p3_top_placement`
   * - B1
     - rxe_cluster
     - sign-off bench
     -
     -
     -
     -
     -
     -
     - :doc:`b1_bench`
   * - V1
     - every level
     - own checks
     -
     -
     -
     -
     -
     -
     - :doc:`v1_own_checks`
   * - R1
     - rxe_lane
     - GDS
     - +77 (FF +229)
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 3,026
     - :doc:`r1_partition_routing`
   * - R2
     - rxe_context_store
     - GDS
     - +23.5 (FF +296)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 2,883
     - :doc:`r1_partition_routing`
   * - S1
     - rxe_lane
     - whole sign-off, SIGNOFF PASS
     - +74.4
     - 0
     - +0.57
     - 0
     - 0 (stock rules aside)
     - 2,991
     - :doc:`s1_lane_signoff`
