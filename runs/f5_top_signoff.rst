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
   * - top: whole sign-off run in both modes; own checks beside it
     - FILL
     - FILL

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

FILL

Own checks
----------

FILL
