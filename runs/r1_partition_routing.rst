R1 and R2: first clock tree and routing of the partitions
=========================================================

Both partitions went through the clock tree, routing and finishing to GDS.

The first detailed route of the lane stopped at the upper SRAMs' pins:

::

  [ERROR DRT-0255] ... u_transition_memory.g_bank[2].u_bank.u_macro ...
  [WARNING DRT-0419] ... no access point ... g_bank[0] ...

The SRAMs had been placed flush with the top of the core, which put their M4
pins between tracks. Their origins now snap to the 48 nm M4 pitch, and the
route converged to no marker in three iterations. The store's first global
route overflowed in the crossbar region (3,447, then 54 after backing off the
layer adjustment, then 0).

The SRAMs' clock pins are taken off the clock before the tree is built, and
each gets its own leaf buffer beside its pin, fed from the net of the nearest
free-running register leaf. Hanging them on the nearest flop's leaf first put
them behind clock gates, and then on 74 um wires with slew violations.

.. list-table::
   :header-rows: 1

   * - figure
     - rxe_lane
     - rxe_context_store
   * - setup worst slack, SS and FF (ps)
     - +77.2, +229.4
     - +23.5, +295.7
   * - hold worst slack, SS and FF (ps)
     - +16.3, +0.6
     - +16.4, +6.5
   * - flop clock insertion at SS (ps)
     - 224 to 252
     - 216 to 241
   * - SRAM clock arrival at SS (ps)
     - up to 277
     - up to 259
   * - hold buffers
     - 2,435, 5.87% of cell area
     - 2,819, 7.13% of cell area
   * - transition violations at SS
     - 0
     - 7, up to 106.3 ps
   * - router markers
     - 0
     - 0
   * - B0 pre-count (nets at 75 to 100 ps, hold endpoints within 5 ps)
     - 24 + 7 = 31 of 585 allowed
     - 220 + 0 = 220 of 590 allowed, and 4 nets above 100 ps

The store's seven slew misses are on the ``ctx_rsp_data`` outputs with their
10 fF loads and one net's loads. They need a repair round after routing. The
SRAM clocks arrive 10 to 40 ps after the latest flops, which costs hold
buffers. Feeding the SRAM leaf buffers one tree level higher would bring them
to the flop mean.

The top was placed with the routed lane's abstract, and its clock-tree
repair started at -1,256 ps. ctl_clk's latency was traced through the
divider's enable register (586 to 1,076 ps), the known trap of a divided
clock behind a gate, which needs a combinational generated clock on the
gate's output as its master. The top's global-route estimate still
overflows by 21,320, about 6,200 of it horizontal in the dispatcher band and
13,000 inside the partitions' footprints at their pin edges. The top was not
routed.

Every figure rests on the typical-only SRAM model and is an estimate. The
flow repairs hold only in the functional mode.
