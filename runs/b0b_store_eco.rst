B0b: the B0 ECO on the store's signed-off A0 database
======================================================

Run B0b is the B0 stage (``make b0-finish-rxe_context_store``) on run F4's
final store, the signed-off A0 database, in a scratch build outside the
repository whose ``rxe_context_store`` folder is run F4's (make told to
take ``6_final.odb`` as built), four threads. Its first pass used commit
fb3a187 (B0's ECO routing in the mode ``touched``: only the touched nets
lose their wires; three rounds); its second, commit a1a8c4f (the load
split and up to five rounds). All timing figures rest on the SRAM's
typical-only model and are estimates.

First pass (commit fb3a187)
---------------------------

::

  round 1 FF  hold 0.9 ps at FF: 21 added ... 42 nets routed again (mode touched) in 890 s, 0 router violations
  round 1 SS  setup 9.6 ps, 499 transition misses (mended 146 nets: 113 drivers resized, 33 buffers inserted):
              33 added, 113 resized ... 290 nets routed again (mode touched) in 1064 s, 0 router violations
  round 2 FF  hold 3.0 ps at FF: 1 added ... 2 nets in 669 s, 0 router violations
  round 2 SS  71 transition misses (mended 12 nets: 10 resized, 2 buffers inserted, 2 left): 24 nets in 671 s, 0 router violations
  round 3 FF  hold 3.3 ps at FF: no repair needed
  round 3 SS  38 transition misses (mended 8 nets: 1 resized, 7 buffers inserted, 2 left): 16 nets in 716 s, 0 router violations

The stage took 4,537 s for the repair and about 80 minutes in all. Every
step's detailed routing ended clean without taking up any neighbour net
(in round 2 SS the router stood at 172 violations after its first
iteration and at 0 at its end). Unlike run G1's A0 repair in the same
channels, B0's hold buffers were few (22) and its transition work mostly
resized drivers in place.

The project's B0 check, ``make b0-check-rxe_context_store``: FAIL.

::

  changes: 188 added plus resized, 0.95% of 19816 A0 cells (limit 3.0%)
  legalization: 0 existing cells moved, 0.00% of 19816 A0 cells (limit 2.0%)
  hold buffers: 2882, 210.1 um2, 7.37% of 2851.2 um2 standard-cell area (limit 10.0%)
  SLVT cells: 1002 of 19880, 5.04% (limit 25.0%)
  transition (SS func): 17 data pins over 75 ps; 0 clock-network pins over it, left to sign-off at 100 ps
    _16976_/C2  81.0 ps ...

with 13 data pins over 75 ps at TT and 10 at FF, in both modes. They sit on
two nets whose drivers were already BUFx12f (``net7720``, 30 loads;
``net7492``, 8 loads), which the mend left (``mend: left: net7492 (driver
place7492 is BUFx12f_ASAP7_75t_L already)``), and the three rounds ran
out while the count still fell (499, 71, 38, 17). Commit 3c6b865 splits
such a net (the farther half of its loads onto a new BUFx12f at their
centre; in a scratch session on this repair database both nets were split
and legalized within 1.0 um) and allows five rounds.

Sign-off of the first pass
--------------------------

The whole sign-off run of ``signoff/rxe_context_store_b0.toml`` (scratch
output, four threads): SIGNOFF FAIL, 29 passed, failed only ``record``
(``runs/signoff.csv has no row for rxe_context_store_b0``; the release run
writes it). Among the passes: ``frozen`` (6 of 6: ports, logic, clock
tree, pins, pin order, outline against run F4's A0 database), ``equiv``
and ``rtl``, ``goals`` (``b0_changed_pct`` 0.946, ``b0_moved_pct``
0.362), ``lvs``, ``electrical`` (at the design's 100 ps), ``slack`` (36 of
36: setup +8.6 ps at SS, hold +3.3 ps at FF with the 10 ps uncertainty),
``ir``, ``routing``, ``bench``, ``coverage`` and ``mutants``. The
sign-off figure for cells moved (0.36%) counts more than the project's
check (0, which counts only cells whose place changed against A0 and were
neither added nor resized); both are under the 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (run F4)
     - B0b, first pass
     - B0b, second pass
   * - setup, SS (sign-off)
     - +9.6 ps
     - +8.6 ps
     - +8.5 ps (flow's judging, not sign-off)
   * - hold, FF (sign-off)
     - +5.9 ps at 5 ps uncertainty
     - +3.3 ps at 10 ps uncertainty
     - +3.2 ps at 10 ps uncertainty (flow's judging)
   * - data pins over 75 ps at SS, TT, FF (project's check)
     - 498 at SS (run F4's database as B0); TT and FF not judged
     - 17, 13, 10: miss
     - 0, 0, 0
   * - cells added or resized
     -
     - 188 (0.95%)
     - 189 (0.95%)
   * - existing cells moved
     -
     - 0 (project's check), 0.36% (sign-off)
     - 0 (project's check)
   * - hold buffers, share of standard-cell area
     - 7.40%
     - 7.37%
     - 7.37%

Second pass (commit a1a8c4f)
----------------------------

The same start, with the load split and up to five rounds::

  round 1 FF  hold 0.9 ps at FF: 21 added ... 42 nets routed again (mode touched) in 1062 s, 0 router violations
  round 1 SS  499 transition misses (mended 146 nets: 113 drivers resized, 33 buffers inserted, 0 left): 290 nets in 1206 s, 0 router violations
  round 2 FF  hold 3.0 ps at FF: 1 added ... 2 nets in 747 s, 0 router violations
  round 2 SS  71 transition misses (mended 14 nets: 10 drivers resized, 4 buffers inserted, 0 left): 28 nets in 721 s, 0 router violations
  round 3 FF  hold 3.2 ps at FF: no repair needed
  round 3 SS  20 transition misses (mended 7 nets: 1 drivers resized, 6 buffers inserted, 0 left): 14 nets in 770 s, 0 router violations
  round 4 FF  hold 3.2 ps at FF: no repair needed
  round 4 SS  setup 8.5 ps at SS, 0 transition misses: no repair needed

Round 2 split the two nets (``mend: mend_split_net7720 on net7720 for 15
of its 30 loads``; ``mend_split_net7492 on net7492 for 4 of its 8
loads``). The repair took 5,161 s on a machine that also ran the release
run's top and two sign-off runs. Judged after it, one corner a session:
setup +8.5 ps at SS, hold +3.2 ps at FF (func; +5.1 ps in shift), no
transition miss under the repair constraints.

``make b0-check-rxe_context_store``: PASS::

  changes: 189 added plus resized, 0.95% of 19816 A0 cells (limit 3.0%)
  legalization: 0 existing cells moved, 0.00% of 19816 A0 cells (limit 2.0%)
  hold buffers: 2882, 210.1 um2, 7.37% of 2851.5 um2 standard-cell area (limit 10.0%)
  SLVT cells: 1002 of 19881, 5.04% (limit 25.0%)

and 0 data pins over 75 ps at SS, TT and FF in both modes. The second
pass's own sign-off run was not made (the machine was full with the
release run); the release run signs off its own B0 store.

Wires of untouched nets
-----------------------

The second pass's start (``build/b0/rxe_context_store/5_2_route.odb``, the
A0 database without fill) and its repair result were written as DEF and
compared net by net in a scratch script (not part of the repository): 65
cells added, 124 resized, 0 moved or removed; 359 nets touched by the
change (new nets, nets whose pins changed, nets on an added or resized
cell); of the other 20,211 nets, 19,925 keep their wires exactly and 286
were routed again in part (1,916 of their 4,348 wire and via segments
differ), three of them clock leaf nets (``clknet_4_4__leaf_core_clk_regs``,
``clknet_4_5__leaf_core_clk_regs``, ``clknet_leaf_24_core_clk_regs``).
The detailed router, given only the touched nets, still rips up and
reroutes neighbours in its later iterations to clear its violations (run
F6's repair at the top: 63 nets). Sign-off's ``frozen`` item on the clock
tree (cells, places, sinks) passed in the first pass; it does not judge
wires.

Not checked
-----------

- This run starts from run F4's store, not from the release run's; the
  release run builds its own B0 store.
- Sign-off's ``record`` needs a row that only ``--record`` writes.
