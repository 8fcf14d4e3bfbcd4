F5: make signoff resumed on run F4's clean clone, the top to GDS and a whole sign-off run
========================================================================================

Run F4 started ``make signoff`` from a fresh clone of commit 65ec74a (empty
``build/``, empty ``HOME``, ``env -i``) and was stopped by the end of its
session in the top's first repair round, after both partitions had passed
sign-off and the top had been routed. Run F5 is that same clone and build,
moved to commit 48b3a98 and started again with ``make signoff RECORD=1``
in the same bare environment (a fresh empty ``HOME``). Nothing in the build
was edited, copied or stamped by hand: every stage was redone or kept by its
content signature.

What the commits between change, and what the signatures did with it:

- 48b3a98 sources the partitions' clock-pin buffers (commit b066189) from the
  top's own post-tree clock script, so the partitions' clock-tree stage reads
  the same files as at 65ec74a. Every partition signature matched, and no
  partition stage ran again; their sign-off runs did (with ``--record``).
- The top's level file changed (partition clock buffers, setup margin 45 ps,
  no repair round after routing), so the top ran again from synthesis.

Times count from the start of this ``make signoff`` (20:17:51 UTC). The
partitions' layouts are those of run F4, which built them from the clean
checkout in 4,385 s.

.. list-table::
   :header-rows: 1

   * - step
     - finished at
     - result
   * - top: synthesis and floorplan
     - before the start
     - exit 0, in a first start of the same command two minutes earlier, stopped by hand to add ``RECORD=1``; the second start found them current
   * - top: power grid, placement (346 s), clock tree (683 s), beside the partitions' sign-off runs
     - 1,100 s
     - exit 0
   * - both partitions' whole sign-off runs (with ``--record``)
     - 1,729 s
     - SIGNOFF PASS, SIGNOFF PASS
   * - top: global route and detailed routing (8,238 s on twelve threads)
     - 9,265 s
     - exit 0, 0 router violations after eight iterations
   * - top: repair stage (no round), finishing (260 s), GDS (47 s)
     - 9,720 s
     - exit 0
   * - top: whole sign-off run in both modes (95 minutes on twelve threads); own checks beside it
     - 15,453 s
     - SIGNOFF FAIL (below); own checks: flat timing fails on hold, the rest pass

::

  SIGNOFF PASS rxe_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS rxe_context_store: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Partitions
----------

Their sign-off runs equal run F4's: lane setup +92.2 ps at SS, hold +6.3 ps
at FF, 20.16 mW; store setup +9.6 ps, hold +5.9 ps, 36.47 mW (power rests on
the typical-only SRAM model and is an estimate). ``--record`` wrote these
figures into ``runs/signoff.csv``, where the lane's row still held run S2's.

Top: the flow's stages
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - transition misses (SS)
     - cells
   * - placement
     - -106.7 ps (as in F4)
     - not timed
     - not counted
     - 23,654 placed, 3,478 um2, 4.2% SLVT, 77.2% over the L
   * - clock tree
     - every endpoint at +45.5 ps or more in the repair's estimate
     - +9.9 ps
     - 5
     - 2,700 hold buffers, 4.89% of 4,025 um2 (F4: 3,460, 6.19%)
   * - global route
     - every endpoint at +45.5 ps or more in the repair's estimate
     - +10.0 ps
     - 5
     - 2,813 hold buffers, 5.02% of 4,086 um2
   * - detailed routing, extracted
     - no violating endpoint (F4: -17.7 ps on 9)
     - +2.5 ps
     - 86 (1 at FF)
     - 34,325 instances

The clock-tree stage put 1 to 3 buffers in front of each partition's clock
pin (``cts_partition_clocks.txt``), with the same figures as the scratch
trial on F4's placement: each pin plus the view's mean internal clock path
within 10.4 ps of the top's own registers at SS (they were 39.8 to 76.4 ps
early).

With setup repaired to 45 ps on the estimates (20 ps in F4), the
dispatcher's ``record_flow`` to ``predecessor_chunk`` path no longer fails
after routing. Detailed routing left 8,981 violations after its first
iteration (F4: 9,222), then 1,502, 974, 117, 17, 16, 16 and none after the
eighth.

No repair round runs after routing at the top in this commit (F4's first
round routed the whole die again for 58 moved cells). The 86 transition
misses at SS and the hold of +2.5 ps at FF are what routing left.

B0 pre-count on the final database: 652 nets between 75 and 100 ps and 47
above 100 ps at SS, 3 hold endpoints within 5 ps; 655 changes against 888
(3% of 29,626 instances), which fits.

The scan chains are 2,257 and 2,258 flops long; chains 8 and 9 end on
``u_reset_sync.divider_hold`` and ``u_reset_sync.ctl_request``, registers that
the synchronizers' outputs feed, not synchronizer stages.

.. image:: img/rxe_cluster_final.png
   :width: 100%

The top's final database drawn by ``flow/scripts/picture.tcl`` (the
``picture-final`` step, run on its own after the GDS) and scaled to 1,000
pixels: the dispatcher band across the middle, wires through the two
channels, the partitions as outlines.

Top: sign-off
-------------

The whole run of ``signoff run signoff/rxe_cluster.toml -j 12 --record``
on the flow's final database, both modes, every corner:

::

  SIGNOFF FAIL rxe_cluster (not signed off): 24 passed; failed: ir, slack, record; open: routing, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

  FAIL  slack        28 of 31 items passed
        hold/func/FF: -0.00215 ns, in_tid[5] to u_dispatcher.beat_flow[5]$_DFF_P_/D; 1 of 8902 endpoints
        hold/shift/FF: -0.003014 ns, the same path
        pending/setup/func/SS: nothing fails under the pending row: remove the row
  FAIL  ir           2 of 3 items passed
        pending/drop/VDD: nothing fails under the pending row: remove the row
  FAIL  record       0 of 1 items passed
        pending/*: nothing fails under the pending row rxe_cluster:record: remove the row
  OPEN  electrical   7 of 13 items passed
        slew/func/SS: 86 pins over; worst wire21102/A 0.1371 ns, place15046/A 0.12 ns (at most 0.1)
        slew/func/TT: 2 pins over; worst wire21102/A 0.129 ns, u_clock_divider.u_gate.u_cell/CLK 0.1016 ns
        slew/func/FF: 1 pins over; worst wire21102/A 0.1256 ns (the shift mode alike)
  OPEN  routing      5 of 6 items passed
        rules: openroad had not finished after 90 minutes (patience = 3)
  PASS  drc          3 of 3 items passed, 4134 s (the deck on 193 of 962 windows, 0 violations)
  PASS  lvs          7 of 7 items passed, 1767 s

Figures from its report: setup +30.7 ps at SS (``in_tid[1]`` to
``u_dispatcher.record_match``), +224.1 ps at TT, +299.2 ps at FF; IR drop
0.99% on VDD and 0.97% on VSS (limit 1.5%; run T4's 2.29%, which the rows of
commit 0d481d4 addressed); 123.4 mW at SS on the workload (an estimate on the
typical-only SRAM model); mutants 96.7% (29 of 30) and 90% (18 of 20);
coverage 99.42% of lines and 98.21% of branches; crossings 3 of 3; cell area
3,948.7 um2; wire length 345,865 um.

Three rows of ``signoff/pending`` that run T4 had needed (setup, the VDD drop
and the missing record row) no longer fail; they are removed in commit
1c802ce, which also rewrites the hold, slew and routing rule rows with this
run's figures and commits the ``runs/signoff.csv`` that ``--record`` wrote.
After the run the clone moved to commit 1c802ce, which changes only those two
files and documents, and ``signoff run signoff/rxe_cluster.toml
--only slack,electrical,record,ir -j 8`` with its own ``--out`` read the same
database against them:

::

  OPEN  electrical   7 of 13 items passed
  OPEN  slack        28 of 30 items passed
  PASS  ir           2 of 2 items passed
  PASS  record       4 of 4 items passed
  SIGNOFF PARTIAL rxe_cluster (not signed off): 2 passed; open: slack, electrical; ...

Every check that failed in the whole run now fails only under a row of
``signoff/pending``, the routing rule item's time-out included; a whole run
has not been repeated to show the verdict SIGNOFF OPEN.

The one hold miss is an input-port path: the port's budget counts from the
tree's arrival at the port registers, and ``u_dispatcher.beat_flow[5]`` is
clocked 54 ps after it (flat timing at FF: 394.6 against 448.6 ps). The flow's
own session read +2.5 ps at FF on the same database.

The transition misses at SS are what detailed routing left: the route stage
repairs on global routes with a 20% margin, and no repair round follows at
the top in this commit.

The routing rule item timed out as in run T4, in its first strip. The
router's own check after detailed routing found 0 violations.

Own checks
----------

``make own-checks`` ran beside the sign-off run:

::

  PASS scan-shift-rxe_lane, targets-rxe_lane, layout-rxe_lane
  PASS scan-shift-rxe_context_store, targets-rxe_context_store, layout-rxe_context_store
  PASS scan-shift-rxe_cluster     10 chains passed, 0 failed, 4580 shift cycles (12 passed, 0 failed)
  PASS targets-rxe_cluster
  PASS layout-rxe_cluster         hold buffers 5.19%, SLVT 5.76%, B0 655 of 888, channels 11.98, 9.98, 9.99 um
  PASS layout-faults
  FAIL flat-timing-rxe_cluster
  PASS flat-timing-faults         spef, latency and load caught
  PASS reset-xsim                 12 passed, 0 failed

Flat timing on 127,746 timed cells with the six SPEF files (``-path`` for
each lane copy):

::

  func_SS   setup SS +9.6 ps; hold FF -2.4 ps; hold SS +11.2 ps
            skew: lanes 27.0, 19.8, 18.5, 23.4 ps, store 16.6 ps, top 24.6 ps (limit 62.5 ps)
  func_FF   setup FF +290.7 ps; hold FF -2.4 ps
            skew: lanes 21.5, 13.8, 13.5, 16.7 ps, store 12.5 ps, top 16.6 ps
  shift_SS  hold FF -1.7 ps; hold SS +9.2 ps
  shift_FF  hold FF -1.7 ps; setup FF +1,119.1 ps

The hold miss at FF is the sign-off's ``in_tid[5]`` path. Skew at the port
registers now passes at every group: the top's own stand 24.6 ps from the
mean at SS, where run F4's route stage read 69.0 ps, with the partitions'
clock pins delayed by the buffers of commit b066189.

Total time
----------

``make signoff`` of run F5 took 15,453 s. With the partitions' layouts
that run F4 built from the clean checkout (4,385 s), a whole run from an
empty build would take about 19,800 s on this machine: more than one working
session, which is why this one ran in two.
