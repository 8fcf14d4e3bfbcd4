B0c: two trials of the top's B0 ECO (both stopped)
==================================================

Run B0c is the top's B0 repair stage (``make
build/b0/rxe_cluster/5_3_repair.odb``, commit fb3a187, ``TOP_THREADS=4``)
on two earlier final databases of the top, in a scratch build outside the
repository, beside the release run. The B0 lane's views were run B0a's,
the store's were A0 views standing in for B0 ones. Both trials were
stopped by hand; neither reached finishing or sign-off. Timing figures are
estimates (typical-only SRAM model).

On run F6's final database
--------------------------

::

  round 1 FF  hold 0.4 ps at FF: 11 added ... 22 nets routed again (mode touched) in 2073 s, 0 router violations

The transition step then mended 177 nets (155 drivers resized, 22 buffers
inserted) and its global route left 106 of the 345 nets that it was given
without guides::

  eco: attempt 1 (touched): 106 nets without global route guides: _00155_ net20554 net17204 ...

Run F6's database holds guides on only 10 of its 33,993 nets (run M1), so
it is not a fair test of the stage (why the global route left those 106
nets without guides was not traced), and the trial was stopped.
The release run's databases keep every net's guides (checked on run G1's
store route database and run F4's final store and top: every routed net
has guides).

The mend log also shows one driver taken down a size (``BUFx16f ->
BUFx12f``): mend.tcl treats BUFx12f as the strongest buffer and swaps any
other. That is a weakness of the mend, not fixed in this pass; such a net
comes back in the next round with a BUFx12f driver and is then split.

On run F5's final database
--------------------------

Run F5's top was built with the partitions' earlier abstracts, whose
filled layers are not covered (see :doc:`a1_abstract_cover`). The hold
step inserted 24 hold buffers for 21 endpoints; its detailed routing of 47
nets on four threads had reached 60% of its first iteration after 80
minutes (27 violations then) and was stopped. The router passes over every
tile of the die whatever the number of nets it is given, and over the
uncovered abstracts that is slow (run F4: 49 minutes for a first iteration
on twelve threads). This trial says nothing about the release run's top,
whose abstracts are covered (run F6: 95 nets in 26 minutes on eight
threads).

Run X5: on run G3's fourth-pass top
-----------------------------------

Run X5 is the top's B0 ECO (``b0_start.tcl`` and ``repair.sh`` with the
top's B0 rules, commit db2e853, six threads) on run G3's signed-off
fourth-pass top, in a scratch build: the lane's B0 views of run G3 (written
before the fast views' fix, commit d51f123), and the store's A0 views
standing in for its B0 ones. Stopped by hand twice; it reached no
finishing and no sign-off. Figures are the flow's own, and estimates::

  round 1 FF  hold 2.1 ps at FF: 6 added ... 12 nets routed again (mode touched) in 1704 s, 0 router violations
  round 1 SS  170 nets mended; attempt 1 (touched, 338 nets): 3,903, 148, 72, 17, 16, 16, 10 ...
              9, 13, 39, 45, 47, 79, 75, 131, 38 violations (about 90 minutes)
  attempt 2 (in the same session, 18 nets named by the markers taken up): stopped

Its hold step stopped at the 3 ps floor of every level, where the top's A0
repair keeps 7 ps for the views' lumped clock pins; the top's B0 rules now
keep 7 ps as well (commit 2a97056).

The 38 violations of attempt 1 lie in ten spots on M2 and M4, 27 of them
end-of-line keep-outs. The step was then run once more from its input in a
new session (run X5b), with the 1,595 nets on the 771 cells within 3 um of
those markers routed from the start together with the touched nets (1,887
nets in all, ``ECO_EXTRA_NETS``)::

  attempt 1 (touched, 1,887 nets): 7,258, 272, 136, 10, 8, 8, 4, 4, 4, 4, 4, 4, 4, 4, 3, 3, 3, 3, 1, 1, 5, ... 8, 2, 2, 1 ... 1 violation
  eco: attempt 1 (touched): 2 nets without global route guides: hit_data[98] hit_data[99]
  attempt 2 (in the same session, 2 nets named by the marker taken up): stopped

It ended on one M3 short between two nets, a better end than the touched
attempt's 38; the two lane port nets were left without guides by the
incremental global route (not traced). Each detailed routing of the top
took 60 to 90 minutes on six threads, so the top's B0 repair stage will
need most of a session on twelve.

Runs X10 and X18: the top's routing of commit ab30ce6
------------------------------------------------------

Both ran run X5's first transition step again from its input (the hold
step's database, the store's A0 views standing in), six threads.

Run X10 took the step straight to a new global route of every net, made
as the route stage makes its own (``eco/b0/new_route.tcl``: the top's
layer adjustments of 0, its band adjustments, 12 congestion iterations).
Where the route stage's first attempt had no overflow, this one had 515,
every gcell of it inside lanes 2 and 3 below their north edges (222 gcells
of no capacity and 24 of capacity 1 or 4 beside them), so the rule of the
route stage (overflow only in gcells of no capacity) stopped it after five
attempts. The rule of ``new_route.tcl`` now lets overflow stand inside the
partitions' outlines, where the top's only routes reach the partitions'
pins (its check counted 0 outside on that report, and 1 with one gcell
planted outside the outlines, and stops on an entry it cannot read). Run
again, the step got through the global route in one attempt and its first
detailed iteration had 9,355 violations; it was stopped when the store's
runs showed that a new global route of every net moves too many slews.

Run X18 routed the step's touched nets among neighbours that keep their
guides (commit ab30ce6)::

  round 1 SS  287 transition misses (mended 170 nets: 146 drivers resized, 24 buffers inserted, 0 left): 24 added, 146 resized,
              0 moved, 0 clock-tree cells resized or moved; 338 nets routed again (mode touched) in 2,939 s, 0 router violations
              (2,541, 125, 76, 1, 1, 0 violations)

Run X5's touched attempt, the neighbours without guides, had left 38
violations on the same step.

Not checked
-----------

- The top's B0 ECO to its end on a database built by the current flow:
  runs X5 and X18 above ran its first steps only; the release run has not
  reached it (:doc:`g3_release_run`).
- That every untouched net keeps its wires in the top's touched mode; run
  A1c showed it for one step, run F6's repair found 63 untouched nets
  rerouted by the router's later iterations.
