T3: the top's first pass to GDS
===============================

The top was built with the partitions of commit 3ff0c0f (run F2's flow) and
the routing options of commit 3e1a5dc: ``detailed_route -droute_end_iter 1``,
which runs the first iteration and one optimization iteration, and no repair
rounds after routing. Both were chosen so that the top reaches a GDS and a
whole sign-off run in this pass however dirty; neither is meant to stay.

The build ran in a clone of the repository whose partitions were built at
3ff0c0f; after the pull of 3e1a5dc their repair signatures and the top's
stages before routing were stamped again rather than run again, since that
commit changed only the top's routing options and added an option that the
partitions do not set. The partitions' whole sign-off runs in that clone
gave SIGNOFF PASS with the same figures as run F2.

Detailed routing
----------------

Global route left no overflow and its repairs held, as in run T2. Detailed
routing ran its first iteration (29,419 violations, as in runs T2 and F2)
and one optimization iteration, 65 minutes in all on four threads, and left
16,188 violations:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  Corner Spacing       0      0      0      0      0      0      0      1      0      0      0
  CutSpcTbl            0      0      0      0    344      0    214      0     34      0      4
  EOL                  0    783      0    250      0    343      0     30      0     14      0
  Metal Spacing       26    404      0    694      0    433      0     27      0     15      0
  Recheck              1    121      0     79      0      5      0      0      0      0      0
  Short                0   1952     94    543     13   1076      7     36      2     73      0
  eolKeepOut           0   2874      0    829      0   1886      0   2906      0     75      0

Most kinds fell by a third to a half in the optimization iteration; the
2,906 end-of-line keep-out violations on M5 did not fall at all (2,909
before). M5 is the lanes' pin layer and carries little of the top's own
wire (19,941 um), so those are likely at the partitions' pins; that is
reasoning from the counts, and the markers were not mapped in this pass.
The route stage took 7,374 s, the finishing stage 119 s, and the GDS
16 s. Finishing found no empty site to fill outside the macro halos.

Timing after routing
--------------------

The route and final reports of the flow (SS and FF in one session,
extracted parasitics):

::

  setup worst slack (SS)             -1.8 ps
  setup TNS (SS)                     -2.5 ps, 2 endpoints
  hold worst slack (FF)              -13.1 ps
  hold TNS (FF)                      -396.0 ps, 89 endpoints
  max transition violations (SS)     163
  max transition violations (FF)     24
  hold buffers                       3533, 257.6 um2, 6.54% of cell area
  cell area                          3941 um2
  instances                          33212

  B0 changes needed                  1158 of 859 (3% of 28637 instances), does not fit

The two setup misses are dispatcher paths
(``u_dispatcher.record_flow[1]`` to ``predecessor_chunk[36]``, -1.8 ps); the
worst hold misses start at control registers on ctl_clk and end at core
registers (``u_register_block.access_index[3]`` to
``u_access_bridge.tbl_ctx_req_flow[3]``, -13.1 ps at FF). Without repair
rounds after routing, the 163 transition misses at SS and the hold misses
stand as routed; the B0 pre-count (1,049 nets at 75 to 100 ps, 113 above
100 ps, 109 hold endpoints within 5 ps) does not fit the 3% budget.

Sign-off
--------

{{T3_SIGNOFF}}

Own checks
----------

{{T3_OWN}}
