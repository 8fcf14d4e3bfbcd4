G4: release run on the core-reset fix
=====================================

Run G4 is ``make signoff RECORD=1`` in a fresh clone with an empty build, an
empty ``HOME`` and the lock beside it, in a bare environment (``env -i`` with
``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``LANG``). It started at 09:32 UTC
on 2026-12-25 on a new machine (15 cores, 48 GiB), on which run G3's clone
and build no longer existed. The clone began at commit 8d7acb3, which runs the
store's stages on eight threads (``STORE_THREADS``, after run X1). Two later
commits were pulled into it while it ran, each before the make that reads
them started:

- 2f3a104, the core-reset fix (run B2), at 09:50 UTC. The partitions' RTL is
  unchanged, and their synthesis had finished. The top's synthesis, which had
  run beside the partitions on the old RTL, ran again on the fix when the
  top's own make started.
- 826174e, the B0 start on the B0 partitions' masters (run X20), at 11:20 UTC.
  The partitions' B0 starts had already run at 11:18 UTC (the times of their
  signatures and of the store's ``5_2_route.odb``), on ``b0_start.tcl`` as
  it stood before that commit (the store's start signature in this run's
  build holds the hash of that file at commit 7016c3b); the record first
  said that no B0 stage had started. So the partitions' B0 layouts that this run signed off were
  started by the earlier script, and the lane's B0 start signature that the
  top's B0 make found changed at 12:55 UTC (below) had changed with that
  pull. Run G5 builds both partitions' B0 again on the current script.

Partitions
----------

Stage times, from the stage logs (``== STAGE done in``)::

  stage            rxe_lane   rxe_context_store
  threads                 4           8
  synthesis            25 s        28 s
  floorplan            15 s        13 s
  power grid           29 s        36 s
  placement           118 s       137 s
  clock tree          110 s       137 s
  route stage       1,203 s     1,837 s
  repair stage        211 s     1,957 s
  finishing, GDS      111 s       167 s
  views (3 corners)   100 s       130 s
  to views          1,922 s     4,442 s

Both repair stages printed run G3's lines (the lane: no repair needed at
hold +6.3 ps and setup +92.2 ps; the store: 79 hold buffers, then 79 added
and 12 resized for seven transition misses, each step routing every net
again with 0 router violations, then nothing to repair at hold +9.1 ps and
setup +22.1 ps). The store on eight threads took 4,442 s to its views,
against 6,800 s on four in run G3.

Both sign-off runs (``make signoff-LEVEL RECORD=1``, four threads each, beside
the top's build) ran on the fix, with the bench's twelve runs:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold
     - mutants (all, control)
     - coverage (lines, branches)
     - time
   * - ``rxe_lane``
     - SIGNOFF PASS, 28 passed
     - +92.2 ps, +6.3 ps
     - 96.7%, 90%
     - 100%, 99.33%
     - 1,909 s
   * - ``rxe_context_store``
     - SIGNOFF PASS, 28 passed
     - +22.1 ps, +9.1 ps
     - 93.3%, 75%
     - 100%, 95.35%
     - 1,755 s

``runs/signoff.csv`` took the new bench figures (run B2 explains them) and
the store's power, 36.4726 mW against 36.4723 mW (an estimate, on the
typical-only SRAM model). The project's own checks of the partitions, each run
alone in the clone beside the top's build, pass: the four-state reset
simulation (12 passed), scan shift through every chain of both partitions,
floorplan and scan targets, and the layout targets (lane: hold buffers 5.90%,
SLVT 3.77%, 19,570 cells, B0 pre-count 24 of 587, as in run G3; store:
hold buffers 7.49%, SLVT 5.06%, 19,847 cells, B0 pre-count 149 of 595).

B0 of the partitions
--------------------

Both partitions' B0 ECOs started at 11:33 UTC, after their sign-off runs, and
printed run G3's lines again: the lane 6 hold buffers, then 77, 22 and 4 data
pins over 75 ps at SS (the last 4 left, as in run G3), repair 2,789 s on four
threads; the store 514, 24, 10, then 0 pins over 75 ps at SS in four rounds
(43 + 3 + 2 buffers, 106 + 5 + 1 resized, every step 0 router violations),
repair 2,257 s on eight threads against 3,791 s on four in run G3. Their
sign-off runs gave the same figures as run G3's:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (10 ps hold uncertainty)
     - instances changed, moved
   * - ``rxe_lane_b0``
     - SIGNOFF PASS, 29 passed
     - +89.4 ps, +3.3 ps
     - 0.18%, 0.07%
   * - ``rxe_context_store_b0``
     - SIGNOFF PASS, 29 passed
     - +22.7 ps, +4.2 ps
     - 0.80%, 0.32%

Top
---

The top's stages ran on twelve threads, beside the partitions' sign-off runs
and B0 ECOs (the machine carried 20 to 24 threads on 15 cores)::

  synthesis (again, on the fix)     44 s
  floorplan, power grid         45, 127 s
  placement                        523 s
  clock tree                       619 s
  route stage                    2,883 s  (0 router violations)
  repair stage                   3,329 s
  finishing, GDS               181, 26 s

The repair stage::

  round 1 FF  hold 3.0 ps at FF: 26 added; 52 nets routed again (mode touched) in 928 s, 0 router violations
  round 1 SS  setup -11.6 ps at SS (1 endpoint), 11 transition misses (mended 8 nets: 8 drivers resized):
              10 resized; 19 nets routed again in 1,103 s, 0 router violations
  round 2 FF  hold 7.0 ps at FF: no repair needed
  round 2 SS  setup 6.0 ps at SS, 1 transition miss (mended 1 net: 1 buffer inserted):
              1 added; 2 nets routed again in 859 s, 0 router violations

Judged one corner a session after it: setup +6.2 ps at SS, hold +7.0 ps at FF
(func and shift), and two output ports over 100 ps at every corner:

::

  cfg_bvalid                               135.8 ps (limit 100.0)
  cfg_rdata[4]                             113.5 ps (limit 100.0)

``cfg_bvalid`` leaves the register block's NOR gate at y = 145 um through a
BUFx12f and the mend's repeater (``mend_repeat_cfg_bvalid27111``, at
244.1, 72.1 um) to its pin on the bottom edge at x = 242.1 um: two segments
of about 72 um, and the second still gives 132.5 ps at the pin with 24.4 fF
on the repeater. The mend puts one repeater on a long single-load net in a
round, and the top has two rounds, so the net kept a 72 um segment.
``cfg_rdata[4]`` (98.6 ps in run G3's third pass) also runs from the register
block to the bottom edge; its path was not traced further. Not fixed in this
run.

**Run X21** (scratch, six threads on the loaded machine): a third SS step of
the repair, run on this top's repair database as ``repair.tcl`` runs a round,
repeated both nets again::

  mend: mend_repeat_cfg_bvalid27112 on cfg_bvalid at 244.1 36.0 (75 um from driver to load, at most 38 um a segment)
  mend: mend_repeat_cfg_rdata_4_27113 on cfg_rdata[4] at 243.1 36.0 (72 um from driver to load, at most 36 um a segment)
  round 3 SS  setup 6.2 ps at SS, 2 transition misses (mended 2 nets: 2 buffers inserted): 2 added;
              4 nets routed again (mode touched) in 2,032 s, 0 router violations
  round 4 SS  setup 6.2 ps at SS, 0 transition misses: no repair needed

So the top now repairs in up to three rounds (commit 08e96df). Only SS was
judged after the step; this top's sign-off run was already under way on the
two-round layout and is not affected.

The top's own checks, each run in the clone once its GDS was written, pass:
scan shift through every chain, floorplan and scan targets, the layout
targets (hold buffers 5.83%, SLVT 6.66%, 32,429 cells placed at the top and
130,556 in the cluster, B0 pre-count 218 of 972, channels 11.98, 9.98 and
9.99 um), the layout check's planted faults, and flat timing of the whole
cluster on the partitions' netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - port-register skew (FF)
   * - func
     - +9.8 ps
     - +5.0 ps
     - at most 22.7 ps (limit 62.5)
   * - shift
     - +1,188.3 ps
     - +5.4 ps
     -

Run G3's third pass had missed hold there by 6.5 ps on lane 3's outputs,
and its fourth pass, with the fast views that carry the earliest
clock-to-output (hold_view.tcl), met it by 4.4 ps; this top meets it by
5.0 ps.

The top's sign-off run
----------------------

``make signoff-rxe_cluster RECORD=1`` (twelve threads, started at 12:56 UTC,
4,529 s to its last item, drc) judged the two-round top::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 2 pins over; worst cfg_bvalid 0.1358 ns (at most 0.1), cfg_rdata[4] 0.1135 ns (at most 0.1)
        fail slew/func/FF: 2 pins over; worst cfg_bvalid 0.1277 ns (at most 0.1), cfg_rdata[4] 0.1055 ns (at most 0.1)
  PASS  drc          3 of 3 items passed, 4529 s   (193 of the die's 962 windows)
  SIGNOFF FAIL rxe_cluster (not signed off): 28 passed; failed: electrical

Every other item passes in both modes at SS, TT and FF: setup +6.2 ps, hold
+7.0 ps, LVS, IR, the routing rules, equivalence, crossings, bench,
coverage, gatesim, mutants, power 123.58 mW (an estimate, on the
typical-only SRAM model). The two pins stand in ``signoff/pending`` with
their figures; run X21 shows the third round that clears them.

How the run ended
-----------------

At 12:56 UTC, when the top's GDS was written, ``make signoff``'s own shell was
stopped by hand so that the top's sign-off could start at once, since the
driver would have waited for the partitions' B0 sign-off runs first. Those
had already ended, and the driver had started the top's sign-off run (the
one above, with ``--record``) and the top's B0 before it was stopped. A
second top sign-off started by hand was refused by the command (another run
held its folder), as it should. The top's B0 make found the lane's B0 start
signature changed (by the pull of 826174e, see above) and began the lane's
B0 again; with a B0 start of
the top started by hand, two repair sessions ran in the lane's B0 folder for
about two minutes. Both makes were stopped. The lane's B0 final database,
views and GDS, which its sign-off run had judged, were not written again
(their times stand at 12:05 UTC); its ``5_2_route.odb`` was. The top's B0,
its sign-off run, the project's B0 checks of the top, ``make handoff`` and
the release were not reached. The partitions' B0 checks pass (lane and store:
0 data pins over 75 ps at SS, TT and FF).

CI dry run on commit 63b0d20 (clean clone, empty ``HOME``, at low priority
beside the top's sign-off run): passed in 1,514 s.
