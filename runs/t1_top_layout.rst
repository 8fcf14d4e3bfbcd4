T1: the top's first layout pass
===============================

The top was built from the partitions' routed views of run R3, with the
abstracts of run P5 and the clock-tree handling of run C1.

Floorplan and placement
-----------------------

The south band is gone, so the die is 364.93 um by 254.61 um with a notch of
145.96 um by 89.10 um (L: 79,910 um2). The rows under lanes 2 and 3 are cut,
the south edge's ports stand at the feet of the two channels, and the 228
control registers (and the divider) are placed before the rest in a block
above the east channel, next to their AXI4-Lite pins and the clock pin.

A repair buffer on a wire across the store stood 64 um from the nearest row,
beyond the legalizer's default window, and stopped the first placement:

::

  [INFO DPL-0035]  wire16900
  [ERROR DPL-0036] Detailed placement failed.

The top legalizes with a window of its own (``level_max_displacement``).
Placement then gave -5.8 ps of setup at SS with ideal clocks, 78.6%
utilization over the L, and a route estimate of 4,652.

Clock tree
----------

After the tree and the gate balancing of run C1, the top's own free-running
registers arrive between 583 and 625 ps at SS in nine cases out of ten, and
each gated branch's mean lies within 12 ps of theirs. Hold repair needed
4,719 buffers (8.63% of cell area) to leave +9.6 ps at FF, above the
specification's 8%:

::

  setup worst slack (SS)             1232.7 ps
  hold worst slack (FF)              9.6 ps
  max transition violations (SS)     96
  hold buffers                       4719, 344.0 um2, 8.63% of cell area

The setup line is the flow's first path group (the reset bound), since no
path violated; see the note in the README. The 96 transition misses are on
the AXI4-Lite read data and match outputs, on wires down the channels and
over the lanes, and are left to the repair on global routes.

Global route
------------

With the partitions' share of tracks kept back (gain 2), then half and a
quarter of it, the first attempts overflowed by 2,535, 917 and 213 outside
the partition pins, all over the store's north edge. With no tracks kept
back:

::

  global route, attempt 1      157
    of it                      52 in the congestion report, all in gcells of no capacity at partition pins

Those gcells hold a partition pin inside the partition's own shapes, and
their overflow does not fall with any adjustment. The route stage now judges
the congestion report (``flow/scripts/route.tcl``) and goes on when only such
gcells overflow.

With five congestion iterations (the pin overflow never falls, and twenty
took twenty minutes on one thread), the first attempt left 291 and the second
367, all of it in pin gcells by the congestion report (187). The incremental
routes after repair first stopped on GRT-0232 and now allow congestion at the
top, judged by the same report.

Repair on global routes
-----------------------

::

  after design repair          0
  after timing repair          0

  setup worst slack (SS)             1232.9 ps   (first path group, no path violates)
  hold worst slack (SS)              11.7 ps
  hold worst slack (FF)              8.6 ps
  max transition violations (SS)     51
  hold buffers                       4867, 354.9 um2, 8.76% of cell area

Detailed route
--------------

Detailed routing stopped in its pin access, on five partition pins:

::

  [ERROR DRT-0073] No access point for g_lane\[1\].u_lane/core_clk (rxe_lane).
  [ERROR DRT-0073] No access point for g_lane\[3\].u_lane/core_clk (rxe_lane).
  [ERROR DRT-0073] No access point for u_context_store/core_clk (rxe_context_store).
  [ERROR DRT-0073] No access point for g_lane\[2\].u_lane/seg_write_data[28] (rxe_lane).
  [ERROR DRT-0073] No access point for g_lane\[0\].u_lane/seg_write_data[28] (rxe_lane).

The two mirrored lanes fail at the clock pin and the two others at one data
pin. No top power shape lies within 0.3 um of the failing clock pins. The
lane's M3 pins are 18 nm by 37 nm with their left edges on its 36 nm track
grid, and the lane is 2,856 tracks wide, so in a mirrored lane every M3 pin
stands half a track off the top's grid (lane 1's clock pin at x = 200.910 um).
Why only the clock pin fails there, and what stops the store's clock pin and
the data pin of lanes 0 and 2, was not found in this pass. Not reached: detailed routing,
the repair after routing, finishing, the GDS, the top's whole sign-off run,
flat timing on the real top, and the top's layout and scan-shift checks.

Abstracts without bloat
-----------------------

``write_abstract_lef`` bloats shapes by default, and the stubs of
neighbouring pins merged into one M3 rectangle along the lane's pin edge
(``RECT 45.216 0.012 88.002 0.187``, 43 um long) that covered most of each
pin, and into similar rectangles at the store's clock pin. The views are now
written with ``-bloat_factor 0`` (``flow/scripts/views.tcl``), which left the
partitions' own figures unchanged and the top's placement and tree as before:

.. list-table::
   :header-rows: 1

   * - figure
     - bloated abstract
     - abstract without bloat
   * - route estimate after placement
     - 4,652
     - 2,174
   * - global route, overflow outside pin gcells
     - 0 (after two attempts)
     - one gcell over by one track, with five congestion iterations
   * - overflow in pin gcells (congestion report)
     - 187
     - 39, and 16 with twelve iterations

With twelve congestion iterations the global route left overflow only in
pin gcells, the repairs on global routes held (setup: no violating path at
SS; hold +12.0 ps at SS and +9.5 ps at FF; 62 transition misses at SS left
for the repair after routing; hold buffers 8.87%), and detailed routing
stopped again in its pin access, on five pins:

::

  [ERROR DRT-0073] No access point for g_lane\[1\].u_lane/core_clk (rxe_lane).
  [ERROR DRT-0073] No access point for g_lane\[3\].u_lane/core_clk (rxe_lane).
  [ERROR DRT-0073] No access point for u_context_store/core_reset (rxe_context_store).
  [ERROR DRT-0073] No access point for g_lane\[0\].u_lane/seg_write_data[30] (rxe_lane).
  [ERROR DRT-0073] No access point for g_lane\[2\].u_lane/seg_write_data[30] (rxe_lane).

The mirrored lanes' clock pins fail with either abstract, which fits the
half-track offset above; the other three moved to neighbouring pins, so they
depend on what stands around a pin rather than on the pin. The abstract
without bloat is kept, since it frees the pin edges and halves the estimate.
