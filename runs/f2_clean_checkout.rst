F2: make signoff from a clean checkout
======================================

``make signoff`` ran from a fresh clone of commit 3ff0c0f (the lane's pins
on M5 alone, run T2), with an empty ``build/`` and an empty ``HOME``, at four
threads a stage. Times count from the start of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - step
     - finished at
     - result
   * - lane from RTL to GDS and routed views
     - 888 s
     - exit 0
   * - store from RTL to GDS and routed views
     - 2,402 s
     - exit 0
   * - both whole sign-off runs
     - 3,237 s
     - SIGNOFF PASS, SIGNOFF PASS
   * - top: synthesis, floorplan, power grid, placement, clock tree
     - 3,646 s
     - exit 0
   * - top: global route and its repairs, then detailed routing
     - stopped at 7,195 s
     - first iteration: 29,419 violations in 51 min 54 s

::

  SIGNOFF PASS rxe_context_store: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rxe_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Sign-off figures of the partitions (report.json of each run):

.. list-table::
   :header-rows: 1

   * - figure
     - rxe_lane
     - rxe_context_store
   * - setup slack, worst corner and mode
     - +92.2 ps (SS)
     - +9.6 ps (SS)
   * - hold slack, worst corner and mode
     - +6.3 ps (FF)
     - +5.9 ps (FF)
   * - static IR drop
     - 0.34%
     - 0.33%
   * - power (typical-only SRAM model, an estimate)
     - 20.16 mW
     - 36.47 mW
   * - DRC violations
     - 0
     - 0
   * - placed cells
     - 19,570
     - 19,816
   * - mutants caught, all and control
     - 96.7%, 90%
     - 93.3%, 75%

The store was built from the same flow as in run F1 and equalled its
figures (setup +9.6 ps, hold +5.9 ps, 36.47 mW), which shows again that the
flow repeats at four threads. The lane differs from run S2 by its pins
(run T2): setup +92.2 ps against +75.3 ps, hold +6.3 ps against +9.2 ps.

The top's detailed routing, with up to 64 iterations allowed by that
commit, is what limited this run. Its first iteration left the same 29,419
violations as the working build's (run T2), and the run was stopped by hand
in the second iteration, at 7,195 s, to free the cores for the top's first
pass to GDS (run T3). So ``make signoff`` has still not run end to end from
a clean checkout: not reached were the top's GDS, its sign-off run and the
own checks.
