R3, S2 and S3: repair after routing, and the partitions' sign-off
=================================================================

Runs R1 and R2 ended with the lane's hold at +0.6 ps at FF, against the flow's
10 ps repair margin, and with seven transition misses in the store. The
margin was not lost in any one stage: the route stage repairs on global-route
parasitics, and detailed routing moved hold by up to 10 ps and slew by up to
6 ps from those estimates. The flow has gained a stage of its own after
routing (``flow/scripts/repair.tcl``). It reads the extracted parasitics and,
while the layout misses the SDC's slew limit or keeps less than half the hold
margin, repairs slew and hold with the same margins, destroys the wires of
every net on a new, moved or resized instance, and routes them again. It
stops after three rounds.

Both partitions were built again from the floorplan with the flow of commit
f96322e. Routing came out as in R1 and R2, figure for figure, and the repair
stage then ran:

::

  rxe_lane
  before round 1                     0.6 ps, 0 slew misses, repair
  round 1                            472 nets routed again, 0 router violations

  rxe_context_store
  before round 1                     6.5 ps, 7 slew misses, repair
  round 1                            784 nets routed again, 0 router violations
  before round 2                     9.6 ps, 4 slew misses, repair
  round 2                            37 nets routed again, 0 router violations
  before round 3                     10.0 ps, 0 slew misses, no repair needed

In the store's first round a rerouted wire buffer drove 33 um with a detour,
and four pins rose to 117.8 ps, which the second round mended.

.. list-table::
   :header-rows: 1

   * - figure (flow, final stage)
     - rxe_lane R1
     - rxe_lane R3
     - rxe_context_store R2
     - rxe_context_store R3
   * - setup worst slack, SS
     - +77.2 ps
     - +77.9 ps
     - +23.5 ps
     - +9.6 ps
   * - hold worst slack, FF
     - +0.6 ps
     - +9.2 ps
     - +6.5 ps
     - +10.0 ps
   * - transition misses, SS
     - 0
     - 0
     - 7
     - 0
   * - hold buffers, share of cell area
     - 5.87%
     - 6.12%
     - 7.13%
     - 7.21%
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - B0 pre-count (changes of those allowed)
     - 31 of 585
     - 19 of 589
     - 220 of 590
     - 146 of 594

The store's setup slack fell to +9.6 ps, on a path from the crossbar's queue
pointers to an SRAM data pin that the repair lengthened. It passes, and the
B0 ECO must not spend it.

S2 and S3: whole sign-off
-------------------------

``make signoff-rxe_lane RECORD=1`` and ``make signoff-rxe_context_store
RECORD=1`` ran every check on the final databases and GDS of R3, in both
modes (func and shift) and at every corner, with the partitions' own
configurations:

::

  SIGNOFF PASS rxe_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS rxe_context_store: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - rxe_lane (S2)
     - rxe_context_store (S3)
   * - setup slack, worst over modes and corners
     - +75.3 ps
     - +9.6 ps
   * - hold slack, worst over modes and corners
     - +9.2 ps
     - +5.9 ps
   * - power on the workload (estimate)
     - 20.1 mW
     - 36.5 mW
   * - die area
     - 10,604 um2
     - 16,172 um2
   * - cell area
     - 3,000.5 um2
     - 2,817.8 um2
   * - coverage, lines and branches
     - 100%, 99.3%
     - 100%, 95.3%

The store's hold slack at sign-off (+5.9 ps) is below the flow's own figure
(+10.0 ps): sign-off extracts the layout afresh, and its port budgets count
from its own mean clock arrival. Both leave less than the B0 stepping's
10 ps of hold uncertainty, so hold stays in the B0 count.

Timing and power rest on the typical-only SRAM view and are estimates. The
figures in ``runs/signoff.csv`` for both partitions come from these runs.
