T4: the top routed clean
========================

Run T3 reached a GDS with 16,188 router violations after two detailed-routing
iterations. This record maps where they were, gives what changed, and
follows the top of commit 707eda1 (the flow of every stage; commit 2fc22b4
changed only the sign-off configuration's patience) to GDS and sign-off.

The build ran in a clone whose partitions were those of run T3's clone
(commit 4b167ea, signed off there with the figures of run F2); only their
views were written again, since the abstract changed (below). The top was
built from synthesis to GDS at 707eda1, on eight threads.

Where run T3's violations were
------------------------------

The router stores its markers in the routed database. Of the 16,188 left
after T3's second iteration, 12,845 lay in the dispatcher band and 2,780 on
the lanes' pin edges; 450 elsewhere and 113 on the store's edge:

::

  2784  band  end-of-line keep-out  M2
  2771  lane pin edges, 0.48 um inside the edge, end-of-line keep-out  M5
  1906  band  short  M2
  1831  band  end-of-line keep-out  M4
  1041  band  short  M4
   782  band  end-of-line keep-out  M3
   763  band  end-of-line spacing  M2

In the band they were densest from x = 100 to 170 um, where the store's and
lane 1's pins face each other across it next to the west channel's mouth,
and at x = 230 to 250 um, above the east channel, where the control
registers stand. The band's cells (hold buffers included) covered 55 to 86%
of the rows west of x = 260 um and none east of it: the placer had packed
them at its target density of 0.55 towards the partitions' pins, and repair
filled the rest.

Every M5 marker on a lane edge stood at a pin's inner end, in pairs 24 nm
apart at the pin's width, one pair for each pin that the top routed. The
abstract wrote each pin's stub (0 to 0.5 um) as the pin and the lane's own
wire that goes on from it (from 0.464 um) as an obstruction, which the top's
router takes for two nets, so the stub's end broke the end-of-line keep-out
against it and no iteration could mend it.

What changed
------------

- The abstract joins each obstruction shape that touches a pin's shape on
  its layer, directly or through other such shapes, to that pin
  (``merge_pin_obstructions`` in ``flow/scripts/views.tcl``): 481 shapes in
  the lane's LEF, 806 in the store's. In a partition's clean layout, shapes
  that touch on one layer belong to one net.
- The band is sized for 65% of its tracks rather than 80%: 27 um instead of
  22, and a die of 364.9 um by 259.5 um (was 254.6 um).
- Placement density 0.40 instead of 0.55, so that the band's cells spread
  over its whole length, the strip under the notch included.
- Inside the band, 2 um clear of the partitions' pin edges, global routing
  keeps back 50% of M2 and 30% of M3 and M4 (``level_before_route``). Over
  the die, with no tracks kept back, T3's global route had used M2 12.3%,
  M4 11.3%, M6 6.6% and M7 0.1%.
- Every port gets a buffer of its own (``buffer_ports`` before global
  placement): 172 inputs and 101 outputs. Run T3 left 13 AXI4-Lite address
  inputs meeting logic directly.
- Detailed routing runs up to 64 iterations, and two repair rounds follow.

Runs on the way
---------------

Each was judged by the first detailed-routing iteration, against run T3's
29,419 violations.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first iteration
     - end
   * - T4a
     - joined pins, density 0.40 (band 22 um, no tracks kept back)
     - 18,751
     - stopped in its second iteration (15,145 at 30%), as T4 went faster
   * - T4b
     - as T4a, and M2 0.30 and M3 0.15 kept back over the whole die, on four threads
     - not reached
     - stopped at the start of detailed routing to give its cores to T4
   * - T4
     - joined pins, density 0.40, band 27 um, M2 to M4 kept back inside the band
     - 9,485
     - 0 after the fifth iteration

Run T4's first iteration was also run alone in a scratch session from the
same clock-tree database and scripts (same counts at every tenth), so that
its markers could be read: the 9,485 were spread evenly along the band (10
to 90 in each 10 by 2 um bin), with one spot of about 430 at x = 240 to
250 um by the store's north-east corner, and only 69 end-of-line markers on
M5; 2,778 were M2 end-of-line keep-outs at the band's cells.

Detailed routing
----------------

Global routing left no overflow; inside the band M2 carried 123,887 of
demand where run T3's had 154,964, and M6 134,846 where T3's had 86,008.
Timing at global route, after its repairs: setup met at SS, hold +10.1 ps at
FF, 10 transition misses at SS. Detailed routing (eight threads, sharing the
machine with the runs above for its first two iterations):

::

  iteration   violations   elapsed
  0           9,485        46 min
  1           1,597        51 min
  2           1,041         4 min
  3              88         2 min
  4               0         8 min

The route stage took 7,168 s. Wire by layer: M2 67,139 um, M3 84,278,
M4 86,412, M5 25,996, M6 74,577, M7 2,770 (341,174 um in all). The stage's
report, SS and FF in one session with extracted parasitics:

::

  setup worst slack (SS)             -0.5 ps, 1 endpoint
  hold worst slack (FF)              -1.7 ps, TNS -3.4 ps, 4 endpoints
  max transition violations (SS)     71
  max transition violations (FF)     6
  hold buffers                       3689, 269.1 um2, 6.55% of cell area
  B0 changes needed                  655 of 903 (3% of 30118 instances), fits

Repair rounds: stopped
----------------------

The first repair round found hold at -1.7 ps and 77 transition misses, and
inserted 416 buffers on 385 nets and 232 hold buffers, and resized 66
cells. Legalizing them moved their neighbours in the band, and every net of
a moved cell is routed again: the round's first detailed-routing iteration
left 8,443 violations, and its second stood at 6,516 after 40% when the
round was stopped, 65 minutes in, so that the top could be signed
off within this pass. The route stage's database is kept.

Two scratch sessions ran the first repair round again on the route stage's
database, with the flow's repair script changed in a scratch copy only:

- Unchanged cells locked while the new ones are legalized (29,824 held):
  the same 648 buffers, and 2,346 violations at 30% of the round's first
  detailed-routing iteration, against 2,782 without locking. Moving
  neighbours is not the cause.
- Locked as above, and the round repairing only what misses the limits (no
  slew, capacitance or hold margin): 42 buffers on 48 nets and 4 hold
  buffers, 3 cells resized; 349 violations at 30% of the first iteration
  and 923 at its end (8,443 with the flow's margins), though that iteration
  still took about 45 minutes over the whole die. The session ended before
  the round did. The margins of the global-route repair and of B0 stay; after
  routing, the rounds' margins cost 600 buffers in the routed band.

Neither change is in the flow yet.

Sign-off of the route stage's database
--------------------------------------

So that this pass ends with a sign-off of a clean route, the route stage's
database was finished outside the flow in a scratch build as if the level had no
repair rounds: ``5_2_route.odb`` and its SPEF were copied to the repair
stage's names, and the flow's finishing and GDS stages ran on them (fill,
names, extraction, GDS; commit 2fc22b4's scripts). This is not what the
flow at 707eda1 builds, which repairs first; the figures below are this
database's. ``make signoff-rxe_cluster`` then ran the whole sign-off on six
threads, with the partitions' own runs of run T3's clone:

::

  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    7 of 7 items passed, 41 s
  PASS  design       14 of 14 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 63 s
  PASS  placement    4 of 4 items passed, 121 s
  PASS  crossings    3 of 3 items passed, 135 s
  PASS  grid         7 of 7 items passed, 144 s
  FAIL  electrical   7 of 14 items passed, 236 s
          fail pending/port_buffers: nothing fails under the pending row rxe_cluster:electrical:port_buffers: remove the row
          fail slew/func/SS: 71 pins over; worst scan_out[9] 0.4623 ns (at most 0.1), scan_out[8] 0.4363 ns (at most 0.1)
          fail slew/func/TT: 6 pins over; worst scan_out[9] 0.4539 ns (at most 0.1), scan_out[8] 0.4286 ns (at most 0.1)
          fail slew/func/FF: 6 pins over; worst scan_out[9] 0.4492 ns (at most 0.1), scan_out[8] 0.4242 ns (at most 0.1)
          (the same three in the shift mode)
  PASS  parasitics   3 of 3 items passed, 267 s
  OPEN  slack        27 of 30 items passed, 308 s
          fail setup/func/SS: -0.005434 ns (at least 0), in_tid[5] to u_dispatcher.entry_match[11]$_DFF_P_/D; 1 of 8904 endpoints miss
          fail hold/func/FF: -0.001717 ns (at least 0), g_lane[3].u_lane/seg_release_chunk[0] to u_dispatcher.release_chunk[9]$_DFF_P_/D; 4 of 8902 endpoints miss, by 0.003353 ns in all
          fail hold/shift/FF: the same
  PASS  corners      11 of 11 items passed, 314 s
  PASS  exceptions   3 of 3 items passed, 458 s
  PASS  clocks       13 of 13 items passed, 462 s
  PASS  constrained  19 of 19 items passed, 462 s
  PASS  sdc          22 of 22 items passed, 467 s
  PASS  bench        14 of 14 items passed, 605 s
  FAIL  lvs          7 of 8 items passed, 911 s
          fail pending/shorts: nothing fails under the pending row rxe_cluster:lvs:shorts: remove the row
  PASS  power        3 of 3 items passed, 1062 s
  PASS  macros       11 of 11 items passed, 1065 s
  FAIL  ir           1 of 2 items passed, 1480 s
          fail drop/VDD: 2.2857 % (at most 1.5), 14.4 mV at u_scheduler.seg_stage_flow[19]$_DFFE_PP_ (172.017, 154.17)
  PASS  coverage     3 of 3 items passed, 1868 s
  PASS  rtl          6 of 6 items passed, 1927 s
  PASS  gatesim      22 of 22 items passed, 2161 s
  OPEN  routing      5 of 6 items passed, 5555 s
          error rules: openroad had not finished after 90 minutes (patience = 3 triples every time-out)

The routing check found no open and no short; its rule item had not
finished the first of its strips after 90 minutes, and now stands in
``signoff/pending``. The rest of the run, which ended at 6,372 s:

::

  PASS  mutants      2 of 2 items passed, 6211 s   (29 of 30 caught, 96.7%; control 18 of 20, 90%)
  PASS  drc          3 of 3 items passed, 6372 s
          note: the deck ran on 193 of the die's 962 windows; --seed draws others
          note: 82035 markers lie in 20 rules that stock blocks break too, and are not judged
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for rxe_cluster: run once with --record, and commit it
  SIGNOFF FAIL rxe_cluster (not signed off): 23 passed; failed: ir, lvs, electrical, record;
          open: routing, slack; not applicable: lock, frozen, antenna, rebuilt, faults

Coverage on the top's bench: lines 99.42% (1,200 of 1,207), branches
98.21% (439 of 447). Power on the workload at SS: 123.4 mW, an estimate
resting on the typical-only SRAM model, with each partition counted at its
own run's figure. The DRC judged 193 of the die's 962 windows, which the
check draws itself, and found no violation of a judged rule; the deck's
GDS item found every wire, via and pin of the database in the GDS.

LVS and electrical failed only on their stale pending rows (and on the slew
pins), which are now removed; the record row stands in ``signoff/pending``
until the top's figures come from the flow's own final database.

.. image:: img/rxe_cluster_final.png
   :width: 100%

Own checks on the same database
-------------------------------

::

  PASS layout-rxe_cluster      hold buffers 6.78%, SLVT 5.06%, B0 pre-count 659 of 903, channels 12.0, 10.0, 10.0 um
  PASS scan-shift-rxe_cluster  all ten chains of the final netlist shift (2,257 long, 4,580 cycles)
  FAIL flat-timing-rxe_cluster setup +4.1 ps at SS; hold -18.6 ps at FF (func), -12.0 ps (shift);
                               skew of the top's own port registers 78.5 ps from the mean (limit 62.5 ps)
  PASS flat-timing-faults      spef, latency and load faults each caught, latency and load on lane 3's
                               skew item, which passes without them

The floorplan and scan target check on run T4's placement: utilization
77.2% over the L (cells 3,452 um2, partitions 58,590 um2, core 80,358 um2),
PASS.
