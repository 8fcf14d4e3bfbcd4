G6: the top's B0 ECO on the core-reset fix
==========================================

Run G6 builds the top's B0 ECO on run G5's signed-off A0 top and the B0
partitions of run G5, then runs the top's B0 sign-off, the project's B0
check of the top, flat timing of the B0 top and ``make handoff``. It ran in
run G5's clone and build (15 cores, 48 GiB), in the same bare environment
(``env -i`` with ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE``, ``LANG`` and an
empty ``HOME``), with the lock beside it. Every make and ``signoff run`` is
the one that ``make signoff`` runs for these steps, with ``RECORD=1``, in
its order, from scripts outside the repository.

How it was run
--------------

- The clone was brought from commit 03be0c1 to 5767d32 at 21:25 UTC on
  2026-12-25. Every A0 stage and both partitions' B0 stages were up to
  date by their signatures, and only the top's B0 stages ran.
- After the top's B0 check failed (below), commit a5e4cf1 added the
  data-pin step. The repair rounds' recipe at the top now writes
  ``5_3_rounds.odb``; their signature did not change, so the rounds'
  database of this run was renamed to that name by hand (``mv``, with its
  SPEF) instead of being built again. The step then ran at commit 9d0d7a7,
  and again from the rounds' database at commit 03636bd, which repeats its
  steps until one finds nothing.
- The sign-off runs of the two B0 tops before 03636bd were stopped by hand
  (below); only the last one counts.

Start on the B0 partitions' masters
-----------------------------------

Twelve threads, commit 5767d32, 21:25 to 22:08 UTC::

  b0 start: 4 instances of rxe_lane take the B0 view, 52 of their pins changed; library rxe_lane removed
  b0 start: 1 instances of rxe_context_store take the B0 view, 29 of their pins changed; library rxe_context_store removed
  checker on A0's layout           113 markers                      316 s
  checker on the swapped layout    175 markers                      297 s
  reroute                          111 nets (80 on changed pins), 0 router violations   1,122 s
  checker after the reroute        119 markers; 6 that A0 did not have, each on one net alone   292 s

The 6 new markers are run G5's, at the same places: five on
``tbl_ctx_rsp_rdata[49]`` at 185.54, 128.35 um and one end-of-line spacing
on ``net19072`` at 89.75, 148.02 um, each naming one net and nothing else.
Commit 5767d32 judges such markers as A0's own: A0's layout carries 89
markers that name one net alone (70 on M3) and 24 that name two, and its GDS
passed the sign-off DRC. A check of the router's checker in four boxes
around A0's markers (run X23) read the same markers again, so they do not
come from the checker's tiles. A new marker between two nets, or between a
net and a block, still stops the start: on run G5's reports the judgement
passes the check after the reroute and fails the swapped layout before it
(61 such markers), and the flow's selftest plants both kinds. The 6
markers are left to the sign-off DRC of the B0 top's GDS (below).

Repair rounds
-------------

Twelve threads, 22:08 to 23:30 UTC (5,415 s)::

  round 1 FF  hold 2.0 ps at FF: 214 added; 425 nets routed again in 999 s, 0 router violations
  round 1 SS  setup 2.9 ps, 346 transition misses (mended 210 nets: 165 drivers resized, 45 buffers inserted, 0 left); 408 nets in 1,186 s, 0 violations
  round 2 FF  hold 4.1 ps: 14 added; 28 nets in 906 s, 0 violations
  round 2 SS  setup 2.1 ps, 38 transition misses (mended 22 nets: 19 resized, 3 inserted); 44 nets in 1,044 s, 0 violations
  round 3 FF  hold 4.2 ps: 1 added; 2 nets in 609 s, 0 violations
  round 3 SS  setup 1.9 ps, 0 transition misses: no repair needed
  round 4 FF  hold 7.0 ps: no repair needed
  round 4 SS  setup 1.9 ps, 0 transition misses: no repair needed

The transition misses are those of the B0 repair constraints (75 ps on
data paths). The top's mend cut long single-load wires into segments
(commit ceb18ff) for the first time in a real round: 15 repeaters on 8
nets of 67 to 103 um, 29 to 34 um a segment.

The B0 check after the rounds
-----------------------------

Finishing and GDS ended at 23:33 UTC. ``make b0-check-rxe_cluster``:

- counts PASS: 461 instances added or resized, 1.43% of A0's 32,143; 0
  moved; hold buffers 5.76% of cell area; SLVT 6.69%.
- transition FAIL: 10 data pins over 75 ps at SS (both modes), 4 at TT, 1
  at FF. Nine are clock gates' test enables in the dispatcher
  (``u_dispatcher.g_lane[2].g_entry[1,2,5]`` at 91.3 to 91.5 ps, lane 0's
  six entries at 76.7 to 78.2 ps), on the scan_en tree, which both modes
  hold constant; one is the store's ``ctx_req_data[167]`` pin (90.7 ps at
  SS, 90.9 at TT, 91.3 at FF), on a 55 um net from lane 2's
  ``ctx_req_data[53]`` output with no cell between, which no view times.

The cause: the repair constraints set ``set_max_transition 75 -data_path
[all_clocks]``, which OpenSTA applies only to pins with a clocked arrival,
while the check judges every pin outside the clock network at 75 ps. The
partitions' B0 checks pass at every corner, so the gap shows at the top
only. Commit a5e4cf1 adds a step after the rounds that takes its misses as
the check does (``eco/b0/rxe_cluster_data_rules.tcl``,
``flow/scripts/b0_data_mend.sh``).

The sign-off run of this database (started 23:33 UTC) was stopped at
23:47 UTC in its routing check: its first 23 checks had ended, and each
failure among them was a ``signoff/pending`` row with nothing failing
under it (18 rows), the rest of their items passing (equivalence, timing
at every corner, electrical, frozen, gate-level simulation and others).
Commit 9d0d7a7 removed the B0 top's rows.

Data-pin step
-------------

First build (commit 9d0d7a7, 23:49 to 00:10 UTC, 1,259 s)::

  b0 data rules: 10 transition misses, 10 of them outside the repair constraints' clocked data paths
  data SS  setup 1.9 ps, 10 transition misses (mended 3 nets: 2 drivers resized, 1 buffers inserted, 0 left); 6 nets routed again in 995 s, 0 router violations
  data FF  hold 7.0 ps at FF: no repair needed

It resized the two scan_en branch drivers (``wire21590`` BUFx4f and
``load_slew21587`` BUFx3 to BUFx12f) and put a BUFx12f beside lane 2's
output on ``ctx_req_data[167]``. The B0 check then passed at TT and FF and
failed at SS on one pin, the test enable of
``u_dispatcher.g_lane[2].g_entry[0]`` at 75.5 ps, a sibling on the resized
branch; counts 464 changed (1.44%). Its sign-off run was stopped after
ten minutes. Commit 03636bd repeats the step's SS and FF steps until one
finds nothing (up to three rounds).

Second build (commit 03636bd, from the rounds' database, 00:23 to
01:07 UTC, 2,648 s)::

  data 1 SS  setup 1.9 ps, 10 transition misses (mended 3 nets: 2 drivers resized, 1 buffers inserted); 6 nets routed again in 1,017 s, 0 router violations
  data 1 FF  hold 7.0 ps at FF: no repair needed
  data 2 SS  setup 2.4 ps, 1 transition miss (mended 1 net: 1 driver resized); 0 router violations
  data 2 FF  hold 7.0 ps at FF: no repair needed
  data 3 SS  setup 2.4 ps, 0 transition misses: no repair needed
  data 3 FF  hold 7.0 ps at FF: no repair needed

Judged one corner a session after it: setup +2.4 ps at SS, hold +7.0 ps
at FF (func and shift), 0 misses under the repair constraints. Finishing
and GDS ended at 01:10 UTC.

The B0 check of the top
-----------------------

``make b0-check-rxe_cluster`` (01:10 to 01:15 UTC): PASS.

- 465 instances added or resized (278 added, 187 resized), 1.45% of A0's
  32,143 standard cells (limit 3%); 0 existing cells moved by legalization
  (limit 2%).
- hold buffers 5.76% of standard-cell area (limit 10%); SLVT 6.69% of cells
  (limit 25%).
- 0 data pins over 75 ps at SS, TT and FF in both modes, and 0 clock-network
  pins over 75 ps.

The B0 top's sign-off run
-------------------------

``make signoff-rxe_cluster_b0 RECORD=1``, twelve threads, 01:10 to
02:23 UTC, beside the B0 check, flat timing and the hand-off::

  PASS  equiv        6 of 6 items passed, 98 s
  PASS  electrical   13 of 13 items passed, 132 s
  PASS  slack        30 of 30 items passed, 135 s
  PASS  frozen       6 of 6 items passed, 227 s
  PASS  gatesim      24 of 24 items passed, 803 s
  PASS  ir           2 of 2 items passed, 1688 s
  PASS  lvs          7 of 7 items passed, 2277 s
  PASS  routing      6 of 6 items passed, 2596 s
  PASS  drc          3 of 3 items passed, 4369 s   (193 of the die's 962 windows)
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS rxe_cluster_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +2.4 ps at SS and hold +7.0 ps at FF (worst over SS, TT and FF in
both modes, with 10 ps of hold uncertainty); IR 0.99%; power 123.55 mW (an
estimate, on the typical-only SRAM model). The equivalence proof compared
the B0 netlist with the RTL and with A0's synthesized netlist (with
``scan_en`` at 0; the scan outputs are not compared). The DRC read the B0
top's GDS, in which the start's 6 same-net checker markers lie, on the
193 windows drawn. The goals read 1.43% of instances added or resized and 0.42% moved
(sign-off's own count; the project's B0 check counts 0 existing cells
moved by legalization). ``runs/signoff.csv`` took the B0 top's figures
(cell area 4,196.84 um2, wire 350,752 um, setup 0.002385 ns, hold
0.007016 ns, power 123.545 mW).

Flat timing, hand-off
---------------------

- ``flat-timing-b0`` (01:15 to 01:34 UTC): PASS, 4 passed: func setup
  +2.4 ps at SS, hold +1.3 ps at FF; shift setup +1,185.4 ps, hold +1.3 ps
  at FF; port-register skew at SS at most 31.3 ps (lanes), 12.9 ps (store),
  40.1 ps (top's own), at FF 25.1, 8.2 and 26.4 ps, against 62.5 ps. The
  sign-off run, which times the partitions through their views, read hold
  +7.0 ps.
- ``make handoff`` (01:34 to 01:44 UTC): PASS; GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF and SDC for A0 and B0 of every level, each with its
  manifest.

CI dry run
----------

Commit 03636bd in a clean clone with an empty ``HOME``, at ``nice 19``
beside the data-pin step and the finishing: ``ci: all checks passed`` in
1,394 s.

Scratch check
-------------

- Run X23, on run G5's A0 top (``6_final.odb``, fill removed), two threads
  each: the router's checker in boxes of 4 x 4 um around A0's markers on
  ``net13729`` (185.54, 134.63 um) and ``net14276`` (113.69, 167.03 um) and
  of 20 x 20 and 30 x 30 um around them read the same markers with the same
  boxes (the 30 x 30 um box also those of three more nets on the
  x = 113.69 um column), each naming one net alone. The marker of
  ``net13729`` (y 134.627 to 134.635 um) lies on its own M3 wire between a
  VIA23 at y 134.613 um and a VIA34 at 134.652 um.


