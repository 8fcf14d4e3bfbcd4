P5: the top's route estimate and the partition abstracts
=========================================================

Run P4 placed the top with abstracts that cover every layer a partition uses
(``write_abstract_lef -bloat_occupied_layers``), and its route estimate
overflowed by 21,320. About 13,000 of that lay inside the partitions'
outlines along their pin edges, where a covered gcell leaves no track to the
pins. We placed the top three more times, each from the same netlist and
floorplan with the routed partitions of run R3, and compared the estimates
after five congestion iterations.

.. list-table::
   :header-rows: 1

   * - abstract and placement
     - overflow
     - setup at SS
   * - every layer covered (P4)
     - 21,320
     - +42 ps
   * - every layer covered except a 2.16 um strip along the pin edge
     - 24,190
     - +49.5 ps
   * - the partitions' own shapes, routability-driven placement
     - 4,208
     - -104.6 ps
   * - the partitions' own shapes
     - 3,169
     - +49.5 ps

The strip did not help, so the band itself is short of horizontal tracks
once the partitions are closed to it. With the partitions' own shapes, the
top's router may use their free tracks, and the overflow fell to 3,169. Of
that, about 1,700 is in gcells whose capacity is zero and whose only use is
one net reaching a partition pin, which the detailed router reaches from the
side. The rest sits over the store's north edge, where the four context
ports meet it (``x`` 120 to 180 um, ``y`` 120 to 160 um):

::

  M2    813222  136553  16.79%   4 / 0 / 265
  M4    976868  145559  14.90%   4 / 0 / 479
  M6    861574  109135  12.67%   5 / 0 / 1031
  M7    910818   12625   1.39%   0 / 5 / 1038
  Total                         13 / 11 / 3169

Routability-driven placement spread the band's cells, lost 150 ps of setup
and did not lower the overflow, so it was not kept. The flow now writes the
partitions' abstracts with their own shapes (``flow/scripts/views.tcl``), and
the top reads the routed views from its floorplan on. Its layer adjustments
are half of the partitions' (gain 1.0, from 0.10 to 0.30), since its layers
are at most 20% used.

A top wire that passes over a partition keeps the spacing that the
abstract's shapes ask for, and sign-off extracts the layout flat, so the
coupling between the two is in its timing. The partitions' own timing views
do not see it.

Not judged here: detailed routing of the top (see the top's record).
