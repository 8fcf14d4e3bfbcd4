V2: own checks on the finished partitions
=========================================

The project's own scripts ran on the final databases and netlists of run R3.

Scan shift
----------

``make scan-shift-LEVEL`` shifts a pattern through every chain of the final
netlist (Verilator, with the cells' own models) and compares it bit by bit:

::

  PASS chain 0: length 2020, not inverting, 2085 bits compared
  PASS chain 1: length 2021, inverting, 2085 bits compared
  scan_shift rxe_lane: 4 passed, 0 failed

  PASS chain 1: length 1327, inverting, 1391 bits compared
  scan_shift rxe_context_store: 4 passed, 0 failed

The four items of each run are the single driver of every output, the count
of scan flops against the chain table, and the two chains. The check's
failure on a broken chain (``--fault``) was shown in run V1 and was not run
again here.

Layout targets
--------------

``make layout-LEVEL`` (``flow/checks/layout.tcl``) measures what the sign-off
command does not:

.. list-table::
   :header-rows: 1

   * - item
     - rxe_lane
     - rxe_context_store
     - limit
   * - hold buffers, share of cell area
     - 6.19%
     - 7.40%
     - 8%
   * - SLVT cells
     - 3.71%
     - 5.06%
     - 25%
   * - synthesized cells (corrected plan)
     - 14,877 (15,000)
     - 13,516 (13,500)
     - plan + 10%
   * - placed standard cells
     - 19,648
     - 19,816
     -
   * - B0 pre-count (changes of those allowed)
     - 19 of 589
     - 146 of 594
     - 3% of instances

Both levels: ``layout: PASS``. The check's share of cell area leaves out
macros, fill and tap cells, so it reads slightly above the flow's own figure
(6.12% and 7.21%).

Each of the check's items was seen to fail on a planted fault (on the lane
and store databases of runs R1 and R2, and on the top's placed database for
the channels):

::

  FAIL hold buffers: 12.00% of the cell area, above 8.0%
  FAIL SLVT share: 38.92% of the standard cells, above 25.0%
  FAIL cell counts: 17877 synthesized cells are 19.2% above the plan of 15000, more than 10%
  FAIL B0 pre-count: 653 changes needed, the budget is 585
  FAIL channels: g_lane[0].u_lane | g_lane[1].u_lane is 18.00 um wide, above the plain limit of 12.00 um

Flat timing
-----------

``flow/checks/flat_timing.tcl`` reads the top's final netlist and SPEF with
each partition's netlist and SPEF (``read_spef -path`` for each copy), and
reports setup at SS, hold at FF, annotation, and the skew at port registers
against 5% of the period. It was run on a two-level test netlist of two lane
copies and the store, built for the purpose, where all four mode and corner
sessions passed and each of three planted faults failed it:

::

  FAIL annotation: 19307 unannotated and 443 partly annotated drivers, ...
  FAIL skew g_lane[1].u_lane: 92.4 ps from the mean at g_lane[1].u_lane/u_context_port.request_data[11]$_SDFFE_PP0P_, limit 62.5 ps
  FAIL skew g_lane[1].u_lane: 258.6 ps from the mean at g_lane[1].u_lane/reset$_DFF_P_, limit 62.5 ps

Under plain ``sta`` the port budgets count from the mean arrival at every
register, SRAM and partition clock pins included, since it cannot tell
macros from cells. The store timed alone that way misses hold at FF by
1.9 ps on ``ctx_req_data[174]``, where the flow and sign-off, which leave the
macros out of the mean, find +8.3 ps. Not run yet: the real top.
