R9: the routing rule item of the top's sign-off
===============================================

Sign-off's ``routing`` group checks the top's routes against the router's
own rules, a strip of the die at a time. In runs T4 and F5 its ``rules``
item had not finished its first strip after 90 minutes (``patience = 3``)
and failed on the time-out.

Run R9a: run F5's layout on its own, with more patience
-------------------------------------------------------

``signoff run signoff/rxe_cluster.toml --only routing -j 8 --out <own
folder>`` on run F5's clone and build (commit 1c802ce), with ``patience``
raised to 8 in that scratch clone's configuration only (every time-out
eight times the base: 240 minutes for a strip). Started at 02:11 UTC.

From its own log and scripts: the check reads the final database, replaces
every net's wires by the routes of its DEF and runs
``drt::check_drc -box`` over one strip at a time, the first from the die's
left edge to x = 109.4 um (of 364.9), on four threads. The log ends where
the router has built its region query and grid:

.. code-block:: text

   [INFO DRT-0033] M1 shape region query size = 3583663.
   [INFO DRT-0033] V1 shape region query size = 1616323.
   [INFO DRT-0033] M2 shape region query size = 518797.
   ...
   [INFO DRT-0176] GCELLGRID X 0 DO 150 STEP 2428 ;
   [INFO DRT-0177] GCELLGRID Y 0 DO 106 STEP 2428 ;

After 116 minutes the first strip had not ended, and the run was stopped
to free its cores for run F6: the strip reached only 109.4 um of the die's
364.9, so more strips were to come, and at that pace the check would not
have ended inside a session.

Where the time goes
-------------------

The check's region query holds the same shapes as the top's detailed
router (run A1): 3.58 million M1 shapes, most of them the partitions'
abstracts, over which every check window of the first strip (two lanes) is
run. The covered abstracts of commit ed9c1ee take 632k of a lane's 660k
shapes on M1 to M4 out of the top's database, and with them out of this
check.

Run R9b: the covered abstracts
------------------------------

Run F6's whole sign-off run (:doc:`f6_top_covered_abstracts`), at
``patience = 3``. The check's region query now holds 1.48 million M1
shapes (run F5's layout: 3.58 million), and it split the die into two
halves (x below and above 182.2 um) for each of its window sizes. With the
first window size the left half took 7 min 35 s and the right half 6 min
06 s, where run R9a's first strip (109.4 um of the die) had not ended in
116 minutes.

The group took 2,614 s in all (two window sizes, each over both halves,
on four threads), and its rule item **passed**. The windows' own reports
list markers at both window sizes (5 and 2 in the two halves at the first,
6 and 1 at the second), none of them at the same place at both sizes; for
example, at the first size:

.. code-block:: text

   violation type: Min Width        net:net13977           (109.8360, 116.9690) on M3
   violation type: Min Width        net:net19613           (142.4640, 150.9470) on M5
   violation type: Lef58EolKeepOut  net:net19293 net:net19613  (142.4880, 150.9650) on M5

How the check weighs the two sizes was not read; the item's verdict is the
one that counts. Every net named there has the same routes after the
repair stage as after the route stage.

Result
------

The rule item ends in about 44 minutes at ``patience = 3`` once the
partitions' abstracts are covered, so ``make signoff`` keeps
``patience = 3``, and no 'tool:' row is needed. The pending row for the
item is removed (commit 5618893).
