F6: the top with covered abstracts, the trunk fix, the 35% transition margin and repair after routing
======================================================================================================

Run F6 builds the top with this pass's flow changes on the partitions'
layouts of run F4 (the layouts that runs F4 and F5 signed off), in a fresh
clone of commit f20894e outside the working tree (``env -i``, an empty
``HOME``), with ``make rxe_cluster-finish``.

How the partitions were kept
----------------------------

The clone's ``build/rxe_lane`` and ``build/rxe_context_store`` are copies of
run F4's (``cp -a``). This pass's commits change scripts that the
partitions' clock tree, route, repair and finishing stages read
(``corners.tcl``, the repair stage), so their content signatures no longer
matched. They were written again outside the stages (``make build/LEVEL/sig/STAGE.sig``
for ``cts``, ``route``, ``repair`` and ``finish``) and the stages' outputs
touched in order, so that make kept the layouts; the synthesis, floorplan,
power grid, placement and GDS signatures matched unchanged. The views stage
ran again (its scripts changed): the timing views came out byte for byte
as before and were kept, the abstracts were written with M1 to M4 covered.
A partition built by this commit from scratch may differ from run F4's: its
repair stage would be the new one (run F4's repair rounds of the store are
kept here). The release run rebuilds everything.

The clone moved from f20894e to 26bdac3, 279a373 and 72fcc2c while the top's
synthesis to route stages ran (each pulled before the repair stage began);
those commits change only the repair stage's scripts, which this run first
read at its repair stage.

Stages of the top
-----------------

Twelve threads, beside run E1b (six threads) and, until 04:26, a CI dry run.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds (run F5)
     - result
   * - synthesis, floorplan, power grid
     - 113 (115)
     - as in run F5
   * - placement
     - 412 (346)
     - setup -106.7 ps at SS on the placement estimate, as in run F5
   * - clock tree
     - 862 (683)
     - the trunk was buffered again three times (3, 2 and 1 long wires left by the pass before, ``clock trunk, pass N`` in the log); 2,792 hold buffers (F5: 2,700); setup +12.5 ps at SS and hold +9.8 ps at FF in the stage's two-corner session
   * - route: global route, its repairs, extraction and reports
     - 2,153 (779)
     - total overflow 774 in the layer table, all of the congestion report's 10 entries in gcells of no capacity at partition pins (run F5: 0); 0 after each incremental route. Design repair with the 35% margin inserted 1,230 buffers in 683 nets (run F5 with 20%: 470 in 273) and resized 133; hold repair 625 buffers. At global route: setup +38.6 ps at SS, 9 transition misses at SS on the estimate
   * - route: detailed routing
     - 1,833 (7,459)
     - 9,991, 1,793, 1,440, 83, 43, 14, 5, 5 and 0 violations over nine iterations; the first two iterations 9 min 37 s and 9 min 53 s (run F5: 48 min 59 s and 55 min 15 s)
   * - route stage in all
     - 3,986 (8,238)
     - extracted: setup +12.5 ps at SS, hold +6.8 ps at FF (two-corner session), 5 transition misses at SS and 4 at FF; hold buffers 3,417 (5.70% of cell area); cell area 4,367 um2 (run F5: 4,086); B0 pre-count 179 changes of a budget of 991 (run F5: 655 of 888)
   * - repair after routing (two rounds)
     - 2,840 (77, no round)
     - see below
   * - finishing, GDS
     - 253, 44 (260, 47)
     - exit 0

Repair after routing
--------------------

From ``reports/repair_summary.txt``; each step judged in a session of its
own corner, the layout's parasitics read before the SDC.

.. code-block:: text

   round 1 FF  hold -5.0 ps at FF (4 endpoints below 0): 5 added, 0 resized, 0 moved by
               legalization, 0 removed, 0 clock-tree cells resized or moved; 10 nets routed
               again (0 for DRT-1231) in 978 s, 0 router violations
   round 1 SS  setup 14.5 ps at SS (0 endpoints below 0), 5 transition misses: 5 added, 0 resized,
               0 moved by legalization, 0 removed, 0 clock-tree cells resized or moved; 8 nets
               routed again (0 for DRT-1231) in 827 s, 0 router violations
   round 2 FF  hold 5.4 ps at FF (0 endpoints below 0): no repair needed
   round 2 SS  setup 14.5 ps at SS (0 endpoints below 0), 6 transition misses: 6 added, 2 resized,
               0 moved by legalization, 0 removed, 0 clock-tree cells resized or moved; 10 nets
               routed again (0 for DRT-1231) in 497 s, 0 router violations

The stage's two-corner session had read hold +6.8 ps at FF on the same
route-stage database where the one-corner session read -5.0 ps on four
endpoints (run J1 gives the cause). Judged at the end, one corner a
session: setup +14.5 ps at SS and +296.7 ps at FF, hold +15.6 ps at SS and
+5.4 ps at FF in the func mode (+22.5 and +7.6 ps in the shift mode); 6
transition misses at SS and 4 at FF remain, since the rounds ended with the
second (below).

Which wires the repair moved
----------------------------

The DEF of the route stage's database and that of the repair stage's,
compared net by net (``ROUTED`` statements): of the route stage's nets, 71
have other routes after the repair; 24 nets have a pin on one of the 16
added cells or changed their pins, so 63 of the 71 were nets that the
repair did not touch, four of them clock nets
(``clknet_5_0_0_core_clk_regs``, ``clknet_leaf_68``, ``_77`` and ``_78``).
The router's later iterations rip up the neighbours of the violations that
the new routes make and route them again. In run A1c, whose iterations left
fewer violations, every other net kept its wires. The clock tree's cells
kept their places and masters (0 clock-tree cells resized or moved in each
step), but four of its wires were routed again; holding other nets' wires
in the router (``signoff help closing``: special nets in a scratch session
from the DEF, and the changed nets' wiring spliced back) is not written yet.

Sign-off
--------

``make signoff-rxe_cluster`` (the whole run, both modes, twelve threads)
on the clone's build, with the pending list of commit 1e1c24a (the run F5
rows), from 06:06 UTC: SIGNOFF FAIL, 24 checks passed, failed routing,
slack, levels and record, electrical open. Lines from
``build/signoff-rxe_cluster.log``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - every setup and hold item passes at SS, TT and FF in both modes; the check fails only on its pending row for hold, under which nothing fails any more (30 of 31 items)
   * - electrical
     - OPEN: transition 6 pins over at SS, 4 at TT, 4 at FF in both modes (worst ``wire27901/A`` 0.207 ns at SS); capacitance and port buffers pass
   * - routing
     - the rule item passes, in 2,614 s for the group at ``patience = 3`` (runs T4 and F5: time-out after 90 minutes); the group fails only on its pending row, under which nothing fails any more (see :doc:`r9_routing_rules`)
   * - ir, power
     - pass (power and IR drop are estimates: the partitions' power is what their Liberty states)
   * - lvs
     - pass, 2,169 s
   * - mutants, coverage, bench, gatesim, rtl, equiv, structure, crossings, grid, placement, macros, clocks, exceptions, constrained, sdc, corners, parasitics, size, design
     - pass
   * - drc
     - pass, 4,487 s: 0 violations on the 193 of the die's 962 windows that the deck drew
   * - levels
     - FAIL: "rxe_lane: no run of its own has judged this GDS", and the same for the store: the clone holds the partitions' builds of run F4 but not their sign-off runs (runs F4 and F5 judged those GDS files in run F4's clone)
   * - record
     - FAIL against ``runs/signoff.csv`` (run F5's figures): cell area 4,231.6 against 3,948.7 um2, wire length 354,070 against 345,860 um, power 6.53 against 123.44 mW. Without the partitions' own sign-off runs the top's power counts its own cells only: 6.53 mW plus the partitions' figures of run F2 (four lanes at 20.16 mW, the store at 36.47 mW) is 123.7 mW
   * - lock, antenna, frozen, rebuilt
     - N/A (the clone has no lock to compare; the kit has no antenna rules; nothing is frozen or rebuilt)

With the pending list of commit 5618893 (the hold and routing
rows removed, the transition row rewritten with this run's figures),
``--only slack,electrical`` on the same database (its own ``--out``) gives slack PASS, 30 of 30 items, worst setup +14.5 ps and worst hold +4.6 ps over every corner and mode, and electrical OPEN: every transition miss stands under the pending row (SIGNOFF PARTIAL, as an ``--only`` run is).

The project's own checks
------------------------

``make own-checks`` on the clone's build, beside the sign-off run. A first
start ran at the same time as ``make picture-final-rxe_cluster``: both
found the partitions' repair signatures changed by the commits pulled
during the run, and both started the lane's repair stage, which the two
then clobbered (the lane's ``5_3_repair.odb`` was deleted and its finishing
stage failed). Both were stopped; the lane's repair database was copied
back from run F4's build, the partitions' repair and finishing signatures
were written again as above, and the checks were run again with nothing
else building. The partitions' final databases, GDS and views were not
touched by the failed start (their dates and the sign-off run's inputs are
those of 03:39).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, floorplan and scan targets, layout targets (every level), layout faults
     - PASS; the top's hold buffers 5.90% of cell area, SLVT 7.81% of cells, channels 11.98, 9.98 and 9.99 um, B0 pre-count 176 changes of 992
   * - flat timing, func mode
     - PASS: setup +9.6 ps at SS, hold +2.3 ps at FF; port-register skew 40.8 ps at SS and 33.0 ps at FF at the top's own registers, 14.3 to 28.1 ps at the lanes and 16.0 ps at the store (limit 62.5 ps)
   * - flat timing, shift mode
     - PASS: hold +2.3 ps at FF, +23.0 ps at SS
   * - flat-timing faults, reset four-state simulation
     - PASS
