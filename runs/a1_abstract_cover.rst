A1: where the top's detailed routing spends its time, and the covered abstracts
===============================================================================

Run F5's route stage took 8,238 s on twelve threads, 104 minutes of it in
the detailed router's first two iterations (49 and 55 minutes), and run F4's
one repair round took 49 minutes for its first iteration for 58 moved
cells. These scratch runs, on copies of run F5's databases outside the
repository's build, find where that time goes. None of them is a flow run;
the flow change they led to is commit ed9c1ee.

The router's own lines
----------------------

The router's region query, loaded before its first iteration, holds every
shape that its workers check against. In run F4's repair round on run F5's
layout (the same counts as the route stage):

.. code-block:: text

   [INFO DRT-0033] M1 shape region query size = 3583663.
   [INFO DRT-0033] V1 shape region query size = 1616323.
   [INFO DRT-0033] M2 shape region query size = 518797.
   [INFO DRT-0033] M3 shape region query size = 351688.
   [INFO DRT-0033] M4 shape region query size = 135200.

Of these, the partitions' abstracts bring most: each lane's abstract holds
481,874 M1, 94,976 M2, 61,496 M3 and 21,593 M4 obstruction shapes, the
store's 444,358, 97,981, 73,140 and 27,591 (``build/*/views/*.lef`` of run
F4). The top routes on M2 to M7, and the partitions fill M1 to M4 with their
own routing, yet every shape is checked by every worker over them, about 62%
of the die. The V1 shapes are the top's own power grid.

Runs
----

All on eight threads, with the same 49-cell repair (``repair_design`` at the
SDC's limits and ``repair_timing -hold``; 95 nets) where an ECO is timed.

.. list-table::
   :header-rows: 1

   * - run
     - database and abstracts
     - what was timed
     - result
   * - A1a
     - run F5's routed top, abstracts as built (six threads)
     - ECO routing, first iteration
     - 10% of the first iteration after 3 min 54 s, about the CPU time of run F5's full route (1 min 45 s on twelve threads); stopped
   * - A1b
     - the same layout read from its DEF with M1 to M4 covered but a 2 um strip along the pins
     - ECO routing, first iteration
     - 6 min 31 s, but 1,906 violations, mostly M2 and M4 shorts: run F5's top had routed 1,189 wire segments of 339 nets over the partitions on M2 to M4, on free tracks, which the cover now blocks (stopped)
   * - A1c
     - the same with M1 alone covered
     - ECO routing to four iterations
     - pin access 3 min 53 s; iterations 10 min 19 s (1,021 violations), then 24, 7 and 2 violations; 1,544 s in all; the 30,492 nets that the repair did not touch have the same routes in the DEF before and after, character for character
   * - A1d
     - run F5's clock-tree database read from its DEF with M1 to M4 covered
     - the whole route stage (``route.tcl``)
     - global route 0 overflow (6,422,582 of capacity against 8,520,298, wire length 408,318 against 401,457 um); first iteration at 70% after 8 min 08 s (run F5 on twelve threads: 30 min 36 s) with 6,161 violations (run F5: 5,917); stopped there to free the cores for run F6

Cause and fix
-------------

The partitions' obstruction shapes on the layers that they fill cost the
detailed router most of its time, both in the route stage and in any ECO
after it, since the router works through every tile of the die whatever it
routes. The abstract now covers M1 to M4 of each partition with one
rectangle but a 2 um strip along its pin edge, where the shapes that reach
into the strip stay (``flow/scripts/coarsen.tcl``, called by
``views.tcl``): of a lane's 660k shapes on those layers 27k stay. The cover
is stricter than the shapes: the top may not cross a partition on M1 to M4,
which run A1b shows run F5 did on free tracks, and global route with the
cover still had no overflow (run A1d). Pin access is unchanged: the pins
lie on M5 (the store's also on M3) and the strip keeps the shapes around
them.

The routing rule check of sign-off reads the same abstracts; its time on a
layout with the covered abstracts is in :doc:`r9_routing_rules`.

In the flow
-----------

Run F6 built the top from synthesis with the covered abstracts: its route
stage took 3,986 s on twelve threads (run F5: 8,238 s), of which detailed
routing 1,833 s to 0 violations in nine iterations (run F5: 7,459 s in
eight), and each step of its repair after routing routed in about 16
minutes (see :doc:`f6_top_covered_abstracts`).

What was not run
----------------

- Run A1d was stopped in its first iteration; the route stage with the
  covered abstracts ran whole in run F6.
- Run A1b and A1c are on run F5's layout, whose routes predate the cover;
  an ECO on a layout routed with the cover is in run F6's repair stage.
