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

The first sign-off run of the top stopped in yosys: the clock-gate
balancing names each delay buffer and its output net alike
(``gate_delay_0``), which a Verilog netlist cannot hold. Finishing now
renames such nets (commit 4b167ea; 41 at the top); the top's finishing and
GDS stages were run again, and the partitions' finishing signatures stamped
again, since they hold no such name. Commit c12062c then changed only a
comment in the top's level file and the sign-off configuration's allowed
items, after this build.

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

``make signoff-rxe_cluster`` ran the whole sign-off of the top, both modes
and every corner, on the final database, GDS and netlist, with the
partitions' own runs of the same clone under ``build/signoff``. The checks
that had reported when this pass landed:

::

  PASS  size         2 of 2 items passed, 23 s
  FAIL  structure    4 of 6 items passed, 32 s
          fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": cfg_bresp[0], cfg_rresp[0]
          fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": cfg_araddr[0], cfg_araddr[1], cfg_awaddr[0], cfg_awaddr[1]
  PASS  design       14 of 14 items passed, 44 s
  PASS  grid         7 of 7 items passed, 94 s
  PASS  placement    4 of 4 items passed, 95 s
  PASS  equiv        6 of 6 items passed, 178 s
  PASS  crossings    3 of 3 items passed, 250 s
  FAIL  lvs          6 of 7 items passed, 748 s
          fail shorts: 599 shorts: VDD to VSS to _00022_ to _00042_, ...
  FAIL  routing      4 of 6 items passed, 1977 s
          error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out)
          fail shorts: 3456 shorts: clknet_2_0__leaf_u_dispatcher.g_lane[2].g_entry[2].entry_clk to net21613 on M2 at 50.265 132.255 um, ...

and then:

::

  PASS  macros       11 of 11 items passed, 2049 s
  FAIL  electrical   6 of 13 items passed, 2132 s
          fail slew/func/SS: 163 pins over; worst scan_out[9] 0.4363 ns (at most 0.1), scan_out[8] 0.4252 ns (at most 0.1)
          fail slew/func/FF: 24 pins over; worst scan_out[9] 0.4296 ns (at most 0.1), scan_out[8] 0.4186 ns (at most 0.1)
          fail port_buffers: 13 ports meet logic with no buffer or pad between: cfg_araddr[6], cfg_araddr[7], cfg_araddr[8], cfg_araddr[9], cfg_awaddr[10] and 8 more
  PASS  parasitics   3 of 3 items passed, 2133 s
  FAIL  slack        27 of 30 items passed, 2133 s
          fail setup/func/SS: -0.001784 ns (at least 0), u_dispatcher.record_flow[1]$_DFFE_PP_/QN to u_dispatcher.predecessor_chunk[36]$_DFFE_PP_/D; 2 of 8904 endpoints miss, by 0.002462 ns in all
          fail hold/func/FF: -0.000607 ns (at least 0), u_dispatcher.g_lane[2].g_entry[4].entry_label[1]$_DFF_P_/QN to u_scheduler.seg_stage_label[25]$_DFFE_PP_/D; 2 of 8902 endpoints miss, by 0.000959 ns in all
  PASS  corners      11 of 11 items passed, 2133 s
  PASS  bench        14 of 14 items passed, 2159 s
  PASS  power        3 of 3 items passed, 2309 s

The slew and shift-mode items show the same at TT and in the shift mode.
The run had not ended when this pass landed (its DRC and the remaining
checks were still running, 39 minutes in), so it gave no verdict here; the
top is not signed off. Sign-off's hold miss at FF (-0.6 ps on two
endpoints) is far smaller than the flow's (-13.1 ps on 89), which fits the
flow's mixing of corners for ctl_clk (see the README), and smaller than flat
timing's (-16.0 ps), which times the partitions' inside too.

The structure items are properties of the interface: the AXI4-Lite port
answers only OKAY (0) or SLVERR (2), so bit 0 of each response is 0, and
its byte addresses ignore bits 1:0. They are now listed under ``[[allow]]``
with that reason (commit c12062c), after this run. The shorts of the LVS
and routing checks are the router's: the first pass stops after two
iterations with 16,188 violations, a fifth of them shorts, most on M2. The
routing check's rule item ran out of time on the dirty layout, which a
clean route should not repeat; it stays open with the rest of the top's
layout in ``signoff/pending``.

Own checks
----------

The project's own scripts on the top's final database and netlist (each
``make`` target run alone, one after the other):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift-rxe_cluster``
     - PASS: 10 chains of 2,257 and 2,258 through the top and its five
       partitions' netlists, 4,580 shift cycles, 12 items passed
   * - ``make targets-rxe_cluster``
     - PASS
   * - ``make layout-rxe_cluster``
     - FAIL on the B0 pre-count only: 1,101 changes needed against 859;
       hold buffers 6.76% of the top's cell area (limit 8%), SLVT 4.78% of
       cells, channels 11.98, 9.98 and 9.99 um (limit 12 um)
   * - ``make flat-timing-rxe_cluster``
     - FAIL in all four sessions (see below)
   * - ``make layout-faults``, ``make flat-timing-faults``
     - PASS: each planted fault caught (hold buffers 12.00%, SLVT 38.93%,
       17,877 synthesized cells, B0 706 of 587 on the lane; a channel of
       17.98 um at the top; 19,217 unannotated drivers; lane 0's port
       registers 82.2 and 67.5 ps from the mean with a planted latency and
       load)

The layout check counts 126,733 placed standard cells in the cluster
(28,637 of the top's own, 4 x 19,570 in the lanes and 19,816 in the
store), against the plan's 91,500 and the customer's figure of about
112,000.

Flat timing read the top's netlist and SPEF, each lane's with ``-path`` for
its four copies and the store's: 126,757 timed cells, every one with a
timing view, and six SPEF files with every driver annotated. In the
functional mode:

::

  FAIL setup SS: worst slack -1.8 ps, TNS -2.5 ps
  FAIL hold FF: worst slack -16.0 ps, TNS -459.9 ps
  FAIL hold SS: worst slack -18.4 ps, TNS -29.2 ps
  port register clock arrival at SS, midway between early and late: 3197 registers, mean 645.4 ps, limit 62.5 ps (5% of 1250 ps)
  group                    registers      min      max     mean   spread
  g_lane[0].u_lane               428    578.5    606.3    590.3     66.9
  g_lane[1].u_lane               428    583.5    611.4    595.4     61.9
  g_lane[2].u_lane               428    661.8    689.6    673.7     44.3
  g_lane[3].u_lane               428    631.8    659.7    643.7     14.3
  u_context_store                718    646.5    665.8    656.0     20.4
  top                            767    650.8    708.0    679.1     62.7

The port registers of lanes 0 and 1 arrive 55 ps ahead of the mean and miss
the 62.5 ps bound by 4.4 ps, as do the top's own by 0.2 ps. In the shift
mode hold misses by 9.9 ps at FF, and the skew item stops with an error
(``no clock arrival at u_dispatcher.g_lane[0].g_entry[1].entry_label[6]``):
the register probably sits behind one of the dispatcher's clock gates,
through which OpenSTA passes no edge while the gate's test enable is held at
1 in the shift mode. The script stops there instead of leaving such
registers out; that is a weakness of the script, listed here, and the shift
mode's skew was not measured.

A second weakness: on this top the unbroken check already fails the skew
item at lane 0 (66.9 ps), so the planted latency and load faults, whose
findings name the same item (82.2 and 67.5 ps), are not shown to be caught
by themselves here; they were shown on the test netlist of
``tests/flat_timing``.
