P3 and P4: first placement of the top
=====================================

The top reads the placed partitions as abstracts (LEF and an SS timing view)
and places its own logic in the bands of the L-shaped outline.

P3: two faults and congestion
-----------------------------

The first run stopped on its own checks, as it should, on unconstrained
endpoints at the reset synchronizers' first stages. The reset ports had a
``set_max_delay`` and no input delay, so the timer left them untimed. The SDC
now gives them an input delay of 0 beside the bound.

With that, setup failed in two places:

::

  -113 ps  u_reset_sync.ctl_reset (core_clk) -> cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq
   -77 ps  match_ready -> u_match_merge.match_data[*], 18 levels

The first is a budget that no layout meets. The register that forces the
AXI4-Lite outputs low during the control reset is on core_clk, so a launch one
core cycle before a ctl_clk edge leaves 1,250 - 1,125 - 40 = 85 ps. The RTL
now lets that register change only at core edges that are also ctl_clk edges,
or while the divider is held, and the SDC times the path over two core cycles.
The testbench checks at every core edge that these pins change only after a
ctl_clk edge, and it catches a copy of the RTL in which the register updates
on every core edge.

The second went from a north-edge pin through the merge's round-robin pop and
buffer read. The merge now has a skid register, so ``match_ready`` reaches
only the output and skid registers.

The global-route estimate overflowed by 168k, most of it where the 12 um band
spilled over the partitions next to lane pins that the pin placer had packed
into 40 um.

P4: after the fixes
-------------------

The band was widened to 22 um, derived in the level file from the 715 tracks
that the P3 estimate needed there. The partition pins are grouped by interface
over the whole edge, lane 1 is mirrored and lane 3 turned so that their ports
face the merge channel and the store. The band is the marked band for top
logic, not a plain channel between partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - P3
     - P4
   * - worst setup slack at SS
     - -113 ps
     - +42 ps
   * - global-route overflow
     - 168k
     - 22k
   * - die
     - 364.9 x 265 um
     - 364.93 x 274.59 um
   * - cells (plan 13,000)
     - 18,129
     - 18,129

Still open: the overflow of 22k sits in the band and at the partitions' pin
edges, mostly on M2 and M4, and must be gone before detailed routing. The top
holds 39% more cells than planned, mostly in the dispatcher's waiting list and
the merge buffers. Not run: clock tree, routing, hold, corners other than SS.

.. image:: img/rxe_cluster_place.png
   :width: 60%
