F1: the partitions from a clean checkout
========================================

``make signoff`` builds every level to GDS, runs the whole sign-off on the
partitions and then on the top, and ends with the project's own checks. Its
first two steps ran from a fresh clone of commit d4d5ddf, with an empty
``build/`` and no ``HOME``, as the commands that ``make signoff`` issues for
them:

::

  make -j 2 THREADS=4 rxe_lane-finish rxe_context_store-finish
  make -j 2 THREADS=4 RECORD=1 signoff-rxe_lane signoff-rxe_context_store

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - both partitions from RTL to GDS and routed views
     - 3,141 s
     - exit 0
   * - both whole sign-off runs
     - 1,074 s
     - SIGNOFF PASS, SIGNOFF PASS
   * - in all
     - 4,215 s
     -

::

  SIGNOFF PASS rxe_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS rxe_context_store: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The check ``lock`` had nothing to compare against in the clone's folder, and
so was not applicable. Each partition's final timing report and each of the
98 sign-off figures equalled those of the working build (runs R3, S2 and S3),
the RTL simulation time aside, so the flow repeats exactly at four threads.
The two GDS files differ only in the date in their header.

Not run from the clean checkout: the top to GDS, its sign-off and the own
checks. Those need the top's layout, which was still being closed in this
session (run T1), and about two more hours.
