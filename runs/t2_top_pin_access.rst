T2: pin access at the top
=========================

Run T1 stopped in the top's detailed route at pin access (DRT-0073) on five
partition pins. This record gives the cause of each and what changed.

Partitions on the top's tracks
------------------------------

Every routing layer of the kit is right-way-on-grid-only, and the partitions
stood where the floorplan's arithmetic put them: the store 28 nm off the M3
grid and 40 nm off the M5 grid, lanes 0 and 2 on the M3 grid but 24 nm off
the M5 grid, and the mirrored lanes 1 and 3 with their M3 pins 6 and 16 nm
off. Each partition is now moved by less than one track step so that its
clock pin's layer, and every other layer that can follow, stands on the
top's tracks (``place_on_tracks`` in ``flow/levels/rxe_cluster.tcl``). The
floorplan reports each move:

::

  g_lane\[0\].u_lane R0: moved 72 nm onto the vertical tracks (clock layer on grid 1, layers on grid 2 of 2, nearest off-grid pin - nm)
  g_lane\[1\].u_lane MY: moved -30 nm onto the vertical tracks (clock layer on grid 1, layers on grid 1 of 2, nearest off-grid pin 18 nm)
  g_lane\[2\].u_lane MX: moved 72 nm onto the vertical tracks (clock layer on grid 1, layers on grid 2 of 2, nearest off-grid pin - nm)
  g_lane\[3\].u_lane R180: moved 16 nm onto the vertical tracks (clock layer on grid 1, layers on grid 1 of 2, nearest off-grid pin 18 nm)
  u_context_store R0: moved 8 nm onto the vertical tracks (clock layer on grid 1, layers on grid 2 of 2, nearest off-grid pin - nm)

The 72 nm move of lane 2 left a row part of one site beside it, where the
power grid could not join the rails (PDN-0179); row parts narrower than
2 um are no longer made.

With that, the clock pins and the store's reset pin were reached, and four
pins were not:

::

  [ERROR DRT-0073] No access point for g_lane\[2\].u_lane/seg_write_data[30] (rxe_lane).
  [ERROR DRT-0073] No access point for g_lane\[0\].u_lane/seg_write_data[30] (rxe_lane).
  [ERROR DRT-0073] No access point for g_lane\[1\].u_lane/seg_write_data[28] (rxe_lane).
  [ERROR DRT-0073] No access point for g_lane\[3\].u_lane/seg_write_data[28] (rxe_lane).

The lane's pins
---------------

The router's pin access alone (``pin_access`` on the top's clock-tree
database) takes 23 s and gave the same four misses, so the cause was sought
there, in scratch sessions that edited the lane's abstract in memory:

.. list-table::
   :header-rows: 1

   * - change to the lane's abstract or place
     - pins without access
   * - none
     - [30] in lanes 0 and 2, [28] in lanes 1 and 3
   * - every obstruction of the lane removed
     - the same
   * - the neighbouring pins' shapes removed (M3 and M5)
     - the same
   * - all four lanes moved by -144, +144 or +288 nm (on the grid)
     - the same
   * - vias in pins allowed from M2 to M7
     - the same
   * - the two failing pins lengthened to 0.2 um
     - [28] in all four lanes
   * - every vertical pin of both partitions lengthened to 0.3 um
     - [44] of ``tbl_req_wdata`` in lanes 0 and 2, [28] in lanes 1 and 3
   * - every vertical pin lengthened to 0.5 um
     - [28] in lanes 1 and 3 (their M5 pins stand 18 nm off the grid)

The top holds no shape within 1 um of the failing pins. The lane's 450
signal pins stood on its south edge 84 nm long, M3 and M5 interleaved about
0.1 um apart, and every via from either reaches the same two M4 tracks that
cross the pin; which pin the router gives up on moves with the pins'
length, not with what lies around them. A lane mirrored at the top, in
turn, can put M3 (36 nm pitch) or M5 (48 nm) on the top's grid, never both.

The lane's signal pins are therefore on M5 alone, 0.5 um long, four M5
tracks (0.192 um) apart (``flow/levels/rxe_lane.tcl``), and the lane was
built again from its floorplan. With a single pin layer every lane, mirrored
or not, stands with all its pins on the top's grid.

With the lane rebuilt so (commit 3ff0c0f), every partition stands with all
its pins on the top's tracks:

::

  g_lane\[0\].u_lane R0: moved 24 nm onto the vertical tracks (clock layer on grid 1, layers on grid 1 of 1, nearest off-grid pin - nm)
  g_lane\[1\].u_lane MY: moved 0 nm onto the vertical tracks (clock layer on grid 1, layers on grid 1 of 1, nearest off-grid pin - nm)
  g_lane\[2\].u_lane MX: moved 24 nm onto the vertical tracks (clock layer on grid 1, layers on grid 1 of 1, nearest off-grid pin - nm)
  g_lane\[3\].u_lane R180: moved -2 nm onto the vertical tracks (clock layer on grid 1, layers on grid 1 of 1, nearest off-grid pin - nm)
  u_context_store R0: moved 8 nm onto the vertical tracks (clock layer on grid 1, layers on grid 2 of 2, nearest off-grid pin - nm)

and the router's pin access found an access point for every pin:

::

  [INFO DRT-0078]   Complete 4749 pins.

The lane itself passed its whole sign-off with the new pins (run F2).

Detailed routing of the top
---------------------------

The top's global route left no overflow, and its repairs held:

::

  global route, attempt 1      0
  after design repair          0
  after timing repair          0

  hold worst slack (FF)              9.7 ps
  max transition violations (SS)     25
  hold buffers                       3533, 257.6 um2, 6.54% of cell area

Detailed routing then ran far slower than at the partitions. The lane's
first iteration took 2 minutes and left 4,258 violations; the top's took
50 minutes on four threads and left 29,419, and its second iteration still
had 25,939 when 30% done, 15 minutes in:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0      0    394      0    221      0     68      0      9
  EOL                  0   1534      0    432      0    456      0     28      0     14      0
  Metal Spacing       58    826      0   1083      0    691      0     24      0     15      0
  Recheck              5   1556      0    872      0    207      0     48      0     12      0
  Short                0   4884    179    893     21   1468     17     55     11    316      0
  eolKeepOut           0   6261      0   1481      0   2285      0   2909      0     84      0

M2 carries most of the violations. The final picture of run T3 shows the
top's wiring packed into the dispatcher band and the channels between the
partitions, with little over the partitions; where the violations lie was
not mapped in this pass. For this first pass the top routes with
``-droute_end_iter 1`` (the first iteration and one optimization iteration)
and no repair rounds after it, so that it reaches a GDS and a whole sign-off
run however dirty (run T3).
