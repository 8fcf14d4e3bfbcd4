P1 and P2: first placement of the partitions
============================================

The lane and the store went from RTL through global placement on the first
synthesis, at full size, with the functional SDC, scan flops swapped in after
the floorplan and chains stitched after global placement.

Both met the period at the first try. The lane's worst path started at an
input port, and the store's ran through the SRAM read and the SEC-DED decode:

::

  rxe_lane           setup worst slack (SS)   186.3 ps   tbl_req_valid -> access_data[*], 5 levels
  rxe_context_store  setup worst slack (SS)    61.6 ps   u_sram.u_macro/rd_out[59] -> response_data[*], 17 levels

The store's path is the one to watch. Its 218 ps SRAM clock-to-output and the
10% derate on the typical-only SRAM view leave about 60 ps, and the clock tree
and routing are still to come. If it closes short, the decoder gets a register
stage of its own, which lengthens the restore to 6 cycles (still within the
8 that the specification allows).

Cell counts came in below the plan. The lane holds 14,877 cells at
``SEGMENT_DEPTH`` 24, the deepest setting, so no setting of the parameter
brings it to the planned 20,000. The planned size is corrected in the
specification rather than padded.

.. list-table::
   :header-rows: 1

   * - level
     - cells (plan)
     - die (um)
     - utilization at placement
     - worst slack (ps)
     - chains
   * - rxe_lane
     - 14,877 (20,000)
     - 102.82 x 103.14
     - 53.1% (target 52%)
     - +186
     - 2,020 and 2,021
   * - rxe_context_store
     - 13,516 (19,000)
     - 127.17 x 127.17
     - 51.8% (target 50%)
     - +62
     - 1,327 and 1,327

Not run here: the clock tree, routing, hold, and every corner other than SS.
These figures rest on the typical-only SRAM model and are estimates.

.. image:: img/rxe_lane_place.png
   :width: 45%

.. image:: img/rxe_context_store_place.png
   :width: 45%
