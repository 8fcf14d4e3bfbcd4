E1: the repair stage after routing on run F5's routed top
=========================================================

The repair stage after routing (``flow/scripts/repair.sh``, commit 5bf1e9f,
with ``repair.tcl`` and ``eco.tcl``) runs rounds of a hold step at FF and a
transition and setup step at SS, each in a session of its own corner (see
:doc:`j1_judging`). A step that finds a miss repairs it, holds every cell
that it did not add or resize in place (``LOCKED``) while the new ones are
legalized, destroys the wires of every net whose pins changed or moved,
routes those nets globally (``global_route -start_incremental`` /
``-end_incremental``) and in detail, extracts and writes its own database
and SPEF. A net that stops the detailed router on pin access (DRT-1231) has
its wires destroyed too and the route runs again. The stage ends with the
result judged at SS and FF in both modes.

Run E1 is that stage on run F5's route-stage database of the top, outside
the repository's build, with the partitions' abstracts read from run F5's
views with M1 covered (run A1c: the layout's own routes cross the partitions
on M2 to M4, so the cover of M1 to M4 that the flow now writes does not fit
this older layout). Six threads, on a machine that also ran run F6, CI and
a sign-off check (a load of about 25 on 15 cores).

Does the router keep the wires it is not given?
-----------------------------------------------

Yes, on this OpenROAD. Run A1c made a 49-cell repair on the same database
(95 nets), routed them with the incremental global route and
``detailed_route`` to four iterations, and compared the DEF written before
the repair with the one written after: every one of the other 30,492 nets
has the same ``ROUTED`` statement, character for character. The router
still works through every tile of the die in its first iteration and runs
its pin access for every pin; that is the fixed cost of a step (below).

Steps
-----

Run E1 is the first start, run E1b the stage started again on the first
step's database and SPEF, run E1c the stage started again on run E1b's
first step after the fix of commit 679710e (below). Each start judges its
input afresh, so its first step may find nothing to do.

.. list-table::
   :header-rows: 1

   * - start, step
     - judged
     - change
     - nets routed again
     - routing (pin access and detailed routing)
     - router violations
   * - E1, round 1 FF (hold repaired to 1 ps)
     - hold -2.1 ps at FF (1 endpoint)
     - 1 hold buffer
     - 2
     - 5 min 10 s and 21 min 19 s (one iteration)
     - 0
   * - E1b, round 1 FF (hold to 3 ps)
     - hold +1.8 ps at FF
     - 1 hold buffer
     - 2
     - 2,447 s in all, two iterations
     - 0
   * - E1b, round 1 SS
     - 47 nets over the transition limit (``repair_design``)
     - 46 buffers, 3 resized
     - stopped: 3 nets without wires after routing
     - 24 iterations, 0 violations, 33 min 47 s
     - 0
   * - E1c, round 1 FF
     - hold +3.5 ps at FF
     - none needed
     - 0
     -
     -
   * - E1c, round 1 SS
     - 47 nets over the transition limit
     - 46 buffers, 3 resized
     - stopped in the second routing iteration, to free the cores for run F6's sign-off run
     - first iteration 25 min 05 s (four threads), 1,026 violations
     - not reached

Run E1b's transition step stopped on its own check: after routing, three
nets of the change (``net15048``, ``net18185``, ``net19959``) had neither
guides nor wires. The incremental global route reroutes only the nets that
it saw change, and nets whose pins moved with a resized cell are not among
them. Commit 679710e takes one pin of every touched net off and puts it
back before the incremental route, which marks the net; run E1c is the
same step with that fix, stopped before its routing ended, so the fix is
not shown on a run yet (run F6's repair stage ran without it and routed
every net that it touched).

The first start had stopped after its first step had written its database
and SPEF: the step's closing summary line failed on ``repair.tcl`` being
edited while the session ran it (the hold floor of commit 26bdac3), since
OpenROAD reads its script as it goes. Runs E1b and E1c therefore read a
frozen copy of the flow's scripts.

What a step costs
-----------------

The router's first iteration passes over every tile of the die whatever it
routes: on this layout (M1 covered, six threads, a loaded machine) about 20
minutes for two nets. With the abstracts that the flow now writes (M1 to
M4 covered) and twelve threads, the steps of run F6's repair stage routed
in 497 to 978 s each (see :doc:`f6_top_covered_abstracts`).

Clock tree and other cells
--------------------------

Every cell that a step did not add or resize is ``LOCKED`` while the
new cells are legalized; the clock tree's cells are among them.
