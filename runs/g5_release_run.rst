G5: release run with the output buffers beside their pins
=========================================================

Run G5 is the steps of ``make signoff RECORD=1`` in a fresh clone, in a bare
environment (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE``,
``LANG`` and an empty ``HOME``), with the lock beside it. It started at
15:58 UTC on 2026-12-25 on the machine of run G4 (15 cores, 48 GiB), whose
build was still there.

How it was run
--------------

- The clone began at commit ceb18ff. Its ``build/`` was a copy of run G4's
  build (``cp -a``), without run X21's scratch folder. Every stage decides
  by the content of its inputs, so the partitions' A0 stages, whose inputs
  had not changed since run G4, were not run again, and the partitions' A0
  layouts, views and GDS are run G4's (the first make printed no stage of
  theirs).
- In the first ``make signoff`` the top's placement failed (RSZ-3006: the
  placement's repair_design may not buffer a net into a dont_touch buffer);
  the driver was then stopped by hand, with the partitions' sign-off runs
  and B0 stages that it had started beside it. Commit 36c4b59 keeps the port net dont_touch instead of
  the buffer and leaves the scan outputs to the scan stitch (a dont_touch
  port net stops the stitch with ODB-0375); a scratch placement of the top
  on that commit (run X22) placed 93 buffers at most 3.95 um from their pins, and
  every output port's driver stood within 4.0 um of its pin after
  placement (run G4: 28 of 103 over 20 um). Commit 9f499c2 removed the
  pending rows of the top's transitions and of the B0 top's ``macros`` and
  ``lvs``.
- The clone was brought to 9f499c2 at 16:30 UTC, while the partitions'
  sign-off runs started at ceb18ff ran (the two commits differ only in the
  top's level file and the top's rows of ``signoff/pending``). The driver's
  steps were run in
  its order by two scripts outside the repository, since the partitions' part
  could start before the top's fix was written: the partitions' part (their
  sign-off runs, their B0 ECOs, their B0 sign-off runs) from 16:10 UTC, and
  the top's part (the top to GDS; after the partitions' part, the top's
  sign-off run beside the top's B0; the B0 sign-off run of the top beside
  the own checks and ``make handoff``) from 16:31 UTC. Each make and
  ``signoff run`` is the one that the driver runs, with ``RECORD=1``.
- The top's B0 start failed at its last check (below). Commit 03be0c1 adds
  passes that route such markers' nets again; it was pulled into the clone at
  19:20 UTC, the top's part was stopped (the top's sign-off run went on),
  and the top's B0 make and the own checks that do not read the B0 top were
  started again by hand.

Partitions
----------

The partitions' A0 stages were up to date. Their sign-off runs (four threads
each, 16:10 to 16:38 UTC) gave run G4's figures, and ``runs/signoff.csv``
did not change:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold
     - mutants (all, control)
     - other
   * - ``rxe_lane``
     - SIGNOFF PASS, 28 passed
     - +92.2 ps, +6.3 ps
     - 96.7%, 90%
     - IR 0.34%, power 20.16 mW (an estimate)
   * - ``rxe_context_store``
     - SIGNOFF PASS, 28 passed
     - +22.1 ps, +9.1 ps
     - 93.3%, 75%
     - IR 0.33%, power 36.47 mW (an estimate)

Their B0 ECOs ran again, since the partitions' B0 of run G4 had started on
``b0_start.tcl`` as it stood before commit 826174e (see run G4's record): the
store's B0 start signature differed from run G4's only in that file's hash.
The lane's start had already run again in run G4 at 12:56 UTC, so only its
repair and what follows ran. Both printed run G4's lines: the lane 6 hold
buffers, then 77, 22 and 4 data pins over 75 ps at SS (2,529 s on four
threads); the store 514, 24, 10 and 0 pins over 75 ps at SS in four rounds
(1,862 s on eight threads), every step 0 router violations. Their sign-off
runs:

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

The partitions' own checks (scan shift, floorplan and scan targets, layout
targets) pass, with run G4's layout figures (lane: hold buffers 5.90%, SLVT
3.77%, 19,570 cells; store: 7.49%, 5.06%, 19,847 cells).

Top A0
------

Twelve threads, beside the partitions' runs and a CI dry run::

  synthesis, floorplan, power grid   34, 27, 69 s
  placement                          290 s
  clock tree                         627 s
  route stage                      3,940 s  (0 router violations)
  repair stage                     1,366 s
  finishing, GDS                   204, 28 s

The placement printed ``output buffers: 93 placed beside their pins, at most
3.95 um from the pin; 10 scan outputs left to the scan stitch``. In the final
database every output port's driver stands at most 4.0 um from its pin (run
G4: 28 of 103 over 20 um, ``cfg_bvalid`` 149 um). The route stage's
estimate read setup -0.4 ps at SS and no transition miss. The repair::

  round 1 FF  hold 1.4 ps at FF: 19 added; 38 nets routed again (mode touched) in 982 s, 0 router violations
  round 1 SS  setup 2.9 ps at SS, 0 transition misses: no repair needed
  round 2 FF  hold 7.0 ps at FF: no repair needed
  round 2 SS  setup 2.9 ps at SS, 0 transition misses: no repair needed

Judged one corner a session after it: setup +2.9 ps at SS, hold +7.0 ps at
FF (func), +7.2 ps (shift), 0 transition misses at SS and FF in both modes.
The mend's new segments were not needed in this run. The layout check:
hold buffers 5.45% of cell area, SLVT 6.75%, 32,143 cells placed at the top
and 130,270 in the cluster, B0 pre-count 210 of 964, channels 11.98, 9.98
and 9.99 um, PASS.

The top's sign-off run (``make signoff-rxe_cluster RECORD=1``, twelve
threads, 18:20 to 20:00 UTC, beside the top's B0 start and the own checks)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  lvs          7 of 7 items passed, 2456 s
  PASS  routing      6 of 6 items passed, 2965 s
  PASS  drc          3 of 3 items passed, 5495 s   (193 of the die's 962 windows)
  SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +2.9 ps at SS, hold +7.0 ps at FF (func and shift), TT +209.6 and
+10.2 ps; IR 0.99%; power 123.50 mW (an estimate, on the typical-only SRAM
model); mutants 96.7% and 90%; coverage 99.42% of lines and 98.21% of
branches. ``runs/signoff.csv`` took the top's new figures (cell area
4,134.33 um2, wire 350,198 um, setup 0.002949 ns, hold 0.007039 ns, power
123.505 mW). The B0 top's sign-off run, started by the driver's step after
the B0 start had failed, failed for want of a database but wrote the
bench's figures under ``rxe_cluster_b0`` before it stopped; those rows are
the RTL bench's and stand as the command wrote them.

Top B0
------

The B0 start (twelve threads) swapped the partitions to their B0 masters::

  b0 start: 4 instances of rxe_lane take the B0 view, 52 of their pins changed; library rxe_lane removed
  b0 start: 1 instances of rxe_context_store take the B0 view, 29 of their pins changed; library rxe_context_store removed

The router's checker found 113 markers on A0's layout (495 s) and 175 on the
swapped one (392 s); 62 markers that A0 had not and the 80 nets on changed
pins gave 111 nets to route again, which the detailed router took to 0
violations (419, then 1, then 0). The check after it, in a session of its
own (381 s), found 6 markers that A0 had not, all on M3: four
Lef58EolKeepOut and one metal spacing at 185.54, 128.35 um on
``tbl_ctx_rsp_rdata[49]``, one of the nets on changed pins, just outside the
store's north edge (128.25 um), and one Lef58SpacingEndOfLine at 89.75,
148.02 um on ``net19072`` in the band. The router's own last pass had not reported them. The start failed
there, so the B0 top's repair, sign-off run, B0 check and flat timing were
not reached.

Commit 03be0c1 routes the nets of such markers again from the rerouted
database and checks again, up to three checks (``b0_settle.sh``). With it,
the start ran again from 19:20 UTC and repeated every figure above (the
reroute again 419, 1, 0 violations; the check 6 new markers, 303 s). The
first settle pass routed those 2 nets again with 0 router violations in
824 s, and the second check found the same 6 markers at the same places
(119 markers against A0's 113). So a new route of the two nets alone does
not clear them. The B0 store's pin of that net, on M5,
reaches deeper into the store than A0's (its inner rectangle runs from y
126.949 um to 126.613 um in the store's frame, 71.52 to 71.544 um in x),
and the markers lie on M3 just outside the store's north edge at 128.25 um,
under the pin's drop from M5. Not traced further in this run; the second
settle pass (2 nets, 0 router violations, 757 s) and the third check
(313 s) gave the same report word for word, and the start failed at 20:48
UTC after three checks. The run ended there; the B0 top's repair and
everything after it were not reached.

Own checks
----------

Run in the clone, each in its own make, beside the runs above. The
driver's ``make own-checks`` had passed scan shift, floorplan and scan
targets and the layout targets of all three levels when it was stopped at
19:20 UTC with the driver's shell; the checks that do not read the B0 top
were then run again by hand in its order:

- ``scan-shift``, ``targets`` and ``layout`` of all three levels: PASS (in
  the driver's ``make own-checks``, before it was stopped);
- ``layout-faults``: PASS (each planted fault caught);
- ``flat-timing-rxe_cluster``: PASS, 4 passed: func setup +2.9 ps at SS,
  hold +4.7 ps at FF; shift setup +1,185.4 ps, hold +5.4 ps; port-register
  skew at most 29.6 ps (lanes), 12.1 ps (store), 39.3 ps (top's own) at SS
  and 29.0, 7.6 and 26.0 ps at FF, against 62.5 ps;
- ``flat-timing-faults``: PASS (the latency and load faults caught by the
  skew items at 93.2 and 239.3 ps);
- ``reset-xsim``: 12 passed, 0 failed;
- ``b0-check-rxe_lane``: PASS (0 data pins over 75 ps at SS, TT and FF in
  both modes, 0 cells moved by legalization, hold buffers 5.90%, SLVT
  3.76%);
- ``b0-check-rxe_context_store``: PASS (0 data pins over 75 ps, hold
  buffers 7.41%);
- ``b0-faults``: PASS (move, hold and transition faults caught).

Not run: ``b0-check-rxe_cluster`` and ``flat-timing-b0`` (no B0 top), and
``make handoff``.

CI dry runs
-----------

- Commit 84251e6 (clean clone, empty ``HOME``, at ``nice 10`` beside the
  release run): ``ci: all checks passed`` in 2,365 s.
- Commit 03be0c1 (clean clone, empty ``HOME``, at ``nice 5`` beside the
  top's B0 start and sign-off run): ``ci: all checks passed`` in 2,844 s.

Scratch checks
--------------

- The mend's segments (commit ceb18ff), in a session on run G4's routed top
  (``5_2_route.odb`` at SS, no routing): ``mend_repeat_left`` on
  ``cfg_bvalid`` (149 um from its BUFx6f to the pin) put three BUFx12f at
  244.1, 112.0; 244.1, 74.7 and 244.1, 37.4 um, and on ``cfg_rdata[4]``
  (72 um) one at 243.1, 36.0 um, each chain reading driver, repeaters, port
  in order. No repair round of run G5 called on it.
- Run X22: the top's placement on commit 36c4b59 from this run's floorplan,
  in a scratch folder on eight threads: 93 output buffers placed at most
  3.95 um from their pins; after global placement, the scan stitch and
  repair every output port's driver stood within 4.0 um of its pin; setup
  -30.2 ps at SS at placement (run G4: -30.6 ps). A placement on ceb18ff
  had stopped with RSZ-3006 (the dont_touch buffer) and one with the port
  net dont_touch and the scan outputs not left out with ODB-0375 in the
  scan stitch.
