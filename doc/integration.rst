RXE cluster integration notes
=============================

The chip instantiates one hard block, ``rxe_cluster``, built in ASAP7 for an
800 MHz ``core_clk``. Inside it, the hardened ``rxe_lane`` is placed four
times beside one hardened ``rxe_context_store``, and the top's own logic
(dispatcher, scheduler, match merge, register block, access bridge, clock
divider and reset synchronizers) fills the band between them. Ports,
registers and their rules are in :doc:`interface`, and the function in
:doc:`spec`.

The cluster is signed off at every level for revisions A0 and B0 on the
core-reset fix: A0 and the partitions' B0 in run G5, the top's B0 in run
G6. The partitions keep the floorplans of run F4; geometry of the top is
that of run F6 unless a figure names a later run. Every timing, power and
IR figure rests on the typical-only SRAM model and is an estimate.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - notch (um)
     - die area (um2)
     - run
   * - rxe_lane
     - 102.816 x 103.140
     - 1.080 to 101.736 by 1.080 to 102.060 (100.656 x 100.980)
     - none
     - 10,604
     - F4
   * - rxe_context_store
     - 127.170 x 127.170
     - 1.080 to 126.090 on both axes (125.010 x 125.010)
     - none
     - 16,172
     - F4
   * - rxe_cluster
     - 364.932 x 259.470
     - 1.080 to 363.852 by 1.080 to 258.390 (362.772 x 257.310)
     - northeast corner, x 218.970 to 364.932, y 168.750 to 259.470 (145.962 x 90.720)
     - 94,689 (the L alone 81,447)
     - F6

The notch belongs to the chip's packet buffer. The cluster keeps no row, cell,
wire or power strap in it, on any layer (see `Keep-outs and halos`_).

In the lane, the four SRAMs stand in two stacks on the north edge, banks 0
and 1 on the west side (mirrored about y) and banks 2 and 3 on the east side,
with their pins facing the central column. In the store, the eight SRAMs
stand as four columns of two along the south edge, the columns of each pair
facing each other across a pin channel.

The top places its partitions as follows (run F6):

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``g_lane[0].u_lane``
     - rxe_lane
     - R0
     - 1.104, 155.250
     - 103.920, 258.390
   * - ``g_lane[1].u_lane``
     - rxe_lane
     - MY
     - 115.896, 155.250
     - 218.712, 258.390
   * - ``g_lane[2].u_lane``
     - rxe_lane
     - MX
     - 1.104, 25.110
     - 103.920, 128.250
   * - ``g_lane[3].u_lane``
     - rxe_lane
     - R180
     - 251.064, 25.110
     - 353.880, 128.250
   * - ``u_context_store``
     - rxe_context_store
     - R0
     - 113.904, 1.080
     - 241.074, 128.250

Lanes 0 and 1 stand on the north edge, west of the notch, with the match
merge's channel between them. Lanes 2 and 3 and the store form the bottom
row. Every lane is turned so that its pin edge faces the band. Lane 1 is
mirrored so that its match port meets the merge channel, and lane 3 so that
its context port faces the store.

.. list-table:: Channels and band of the top (run F6)
   :header-rows: 1

   * - space
     - between
     - width (um)
   * - merge channel
     - lanes 0 and 1
     - 11.98
   * - west channel
     - lane 2 and the store
     - 9.98
   * - east channel
     - the store and lane 3
     - 9.99
   * - dispatcher band
     - the bottom row and lanes 0 and 1, y 128.250 to 155.250
     - 27.00

Pins
----

Signal pins stand on the edges listed below, grouped by interface. The full
list with every pin's shape is the LEF that ``make handoff`` writes for each
level (for the top, ``build/handoff/A0/rxe_cluster/rxe_cluster.lef``).

.. list-table:: rxe_cluster, 283 signal pins (run F6)
   :header-rows: 1

   * - group
     - edge
     - where on the edge
     - pins by layer
   * - ingress (``in_*``)
     - west
     - y 129.3 to 135.0, in the band's span
     - 100, of which 60 ``in_tdata`` pins on M4 and the other 40 on M6
   * - match link (``match_*``)
     - north
     - x 112.3 to 115.9, above the merge channel
     - 50 on M3
   * - AXI4-Lite (``cfg_*``)
     - south
     - x 241.2 to 249.1, foot of the east channel
     - 107 on M3
   * - ``core_clk``, ``ctl_phase``
     - south
     - x 249.2 and 244.8, foot of the east channel
     - 2 on M3
   * - ``core_rst_n``, ``ctl_rst_n``
     - south
     - x 244.8 and 244.9, foot of the east channel, beside ``core_clk``
       (since commit defa5f0; run G3's third top pass)
     - 2 on M3
   * - ``test_mode``, ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - south
     - x 104.0 to 113.8, foot of the west channel
     - 10 on M3, 4 on M5
   * - ``scan_in[9:6]``, ``scan_out[9:6]``
     - south
     - x 241.1 to 251.1, foot of the east channel
     - 4 on M3, 4 on M5

The top's pins are
minimum stubs at the die edge (0.018 by 0.037 um on M3, 0.084 by 0.024 um on
M4), so the chip's route reaches them from outside the block.

.. list-table:: rxe_lane, 450 signal pins, all on the south edge on M5 (run F4's layout)
   :header-rows: 1

   * - group
     - where on the edge (x, um)
     - pins
   * - dispatcher (``seg_*``), table access (``tbl_*``), clock, reset and test
     - 2.0 to 61.0
     - 117 + 144 + 8
   * - context (``ctx_*``)
     - 61.2 to 86.1
     - 131 (71 out, 60 in)
   * - match (``hit_*``)
     - 90.0 to 99.4
     - 50 (49 out, 1 in)

The lane's pins are 0.024 um wide and 0.5 um long, at least 0.192 um apart.

.. list-table:: rxe_context_store, 759 signal pins, all on the north edge (run F4's layout)
   :header-rows: 1

   * - group
     - where on the edge (x, um)
     - M3
     - M5
   * - lane 2's slice of ``ctx_*``
     - 2.0 to 23.1
     - 118
     - 13
   * - lane 0's slice
     - 23.3 to 44.5
     - 20
     - 111
   * - lane 1's slice
     - 44.7 to 65.7
     - 118
     - 13
   * - debug port and counters (``tbl_ctx_*``, ``tbl_init_done``, ``tbl_*_errors``), clock, reset and test
     - 65.9 to 103.9
     - 37
     - 198
   * - lane 3's slice
     - 104.0 to 125.1
     - 20
     - 111

Each slice holds 131 pins (71 in, 60 out) and lies nearest its own lane,
lane 2's at the west end and lane 3's at the east end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - defined at
     - period
     - waveform
   * - core_clk
     - func
     - port ``core_clk``
     - 1,250 ps
     - rises at 0, falls at 625 ps
   * - ctl_clk
     - func
     - output of the divider's clock gate, ``u_clock_divider.u_gate.u_cell/GCLK``
     - 2,500 ps
     - generated from core_clk with ``-edges {1 2 5}``, so it rises with every other core rising edge and is high for 625 ps
   * - scan_clk
     - shift
     - port ``core_clk``
     - 10,000 ps
     - rises at 0, falls at 5,000 ps

Every clock has 40 ps of setup and 5 ps of hold uncertainty (10 ps of hold for
B0), and 5% early and late derating on cells and nets. The partitions derate
the SRAM 10% each way, since its model is typical only.

The chip supplies ``core_clk`` alone. ctl_clk is built inside the block as a
branch of the core tree, so paths between core_clk and ctl_clk are
synchronous. The divider's enable flop toggles every core cycle, and
``ctl_phase`` is a copy of it, high in the core cycle that ends with a
ctl_clk rising edge. It is a core_clk output with the match link's
625 ps budget. An AXI4-Lite master on the chip's core clock should launch and
capture at the core edges that end a cycle with ``ctl_phase`` high, and then
sees a 2,500 ps cycle on ``cfg_*``. ctl_clk and ``ctl_phase`` keep their
phase through either reset alone, and both stop (``ctl_phase`` low) only while
both resets are asserted.

.. list-table:: Port groups and their clocks
   :header-rows: 1

   * - ports
     - func mode
     - shift mode
   * - ``in_*``, ``match_*``, ``ctl_phase``
     - core_clk
     - scan_clk
   * - ``cfg_*``
     - ctl_clk
     - scan_clk (the divider's gate is held open)
   * - ``scan_in``, ``scan_out``
     - core_clk, carrying nothing
     - scan_clk
   * - ``core_rst_n``, ``ctl_rst_n``
     - asynchronous, to their synchronizers
     - asynchronous
   * - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1

``test_mode`` and ``scan_en`` are constants in each mode and are not timed.
In the shift mode every flop is clocked by scan_clk, with every clock gate
held open, and every flop but the synchronizer stages is on a chain. The ten
chains carry lane ``k`` on chains ``2k`` and ``2k+1`` and the store on chains
8 and 9, and the top's own flops are spread over all ten. In run F6's final
netlist chains 0 to 8 hold 2,258 flops and chain 9 holds 2,257. Chain 9
inverts between ``scan_in[9]`` and ``scan_out[9]`` (scan shift of run F6).

Reset and power-up
------------------

Both resets are asynchronous and active low. Each is synchronized to
core_clk, for assertion and release alike, by two ``rxe_sync_cell`` stages
and then distributed as a registered synchronous reset. A low level on
either pin that the synchronizer samples, however short, gives a whole
reset. The top's logic and each partition register the core reset once
after the synchronizer (the partitions at their ``core_reset`` port), so the
dispatcher, scheduler, merge, access bridge, lanes and store all enter reset
3 core cycles after ``core_rst_n`` falls and leave it 3 cycles after it
rises, at the same edge. ``in_tready`` is low from the cycle in which the
core enters reset, and the first cycle in which it can be high again is 263
core cycles after the rise, once the store has initialized. The control
reset is held for at least 5 core cycles however short ``ctl_rst_n`` is low.

The divider's enable flop has no reset of its own. It is held at 0 only while
both synchronized resets are asserted, so power-up must start in a joint
reset. The sequence is:

1. Start ``core_clk`` and hold ``core_rst_n`` and ``ctl_rst_n`` low
   together. The bench holds both for 16 core cycles. Once the synchronizers
   pass the joint reset, ctl_clk stops, ``ctl_phase`` is low, and the
   AXI4-Lite ready, valid and interrupt outputs are forced low from the core
   side.
2. Release the resets, in either order or together. The control reset is
   released 4 core cycles after the divider starts, so the register block
   sees at least two ctl_clk edges in reset.
3. After the core reset ends, the store writes the initial context to all
   2,048 entries in 256 cycles. ``in_tready`` stays low and table accesses get
   SLVERR until then. Software polls STATUS until INIT_DONE is set.
4. Load the class tables and transition memories through the access
   registers, with RUN clear.
5. Set CONTROL.RUN. The ingress then opens.

Either reset may be asserted alone later. A core reset alone returns the
dispatcher, lanes, merge and store to idle, discards segments and matches in
flight, and initializes the store again. Tables, memories and registers keep
their contents. A control reset alone returns every register to its reset
value, so RUN falls and the segments already accepted finish. It ends, as
seen at the AXI4-Lite port, 9 to 10 core cycles after ``ctl_rst_n`` rises.

Port budgets
------------

Budgets are external delays in ps, counted from the clock arrival at the
level's reference register (``at_mean_arrival``, the register nearest the
mean clock arrival of the level's registers), not from the ``core_clk``
pin. Every minimum is 0. Every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output loaded with 10 fF. The same figures stand in the SDC of each
mode and in the sign-off configuration's port rows. At the top, every output
port but the scan outputs is driven by a buffer of its own on the nearest free
site to its pin, whose net to the pin stays a few microns long; the scan
outputs are driven by the last flop of their chain, which the scan stitch
orders to end near the port.

.. list-table:: rxe_cluster
   :header-rows: 1

   * - ports
     - direction
     - clock
     - func, max
     - shift, max
   * - ``in_tvalid``, ``in_tdata``, ``in_tkeep``, ``in_tlast``, ``in_tid``, ``in_tuser``
     - in
     - core_clk
     - 440
     - 5,000
   * - ``in_tready``
     - out
     - core_clk
     - 500
     - 5,000
   * - ``match_ready``
     - in
     - core_clk
     - 500
     - 5,000
   * - ``match_valid``, ``match_data``
     - out
     - core_clk
     - 625
     - 5,000
   * - ``ctl_phase``
     - out
     - core_clk
     - 625
     - 5,000
   * - ``cfg_*`` inputs
     - in
     - ctl_clk
     - 1,125
     - 5,000
   * - ``cfg_*`` outputs, ``cfg_irq`` included
     - out
     - ctl_clk
     - 1,125
     - 5,000
   * - ``scan_in``, ``scan_out``
     - in, out
     - core_clk, scan_clk
     - 625
     - 5,000
   * - ``core_rst_n``, ``ctl_rst_n``
     - in
     - none
     - 1,250 ps path to the first synchronizer stage, no hold check
     - the same

The control-reset register that forces ``cfg_awready``, ``cfg_wready``,
``cfg_arready``, ``cfg_bvalid``, ``cfg_rvalid`` and ``cfg_irq`` low changes
only at a core edge that is also a ctl_clk edge, or while the divider is
held. Its paths to those pins are therefore timed as a two-cycle multicycle
path (setup 2, hold 1, counted at the start clock).

.. list-table:: Partitions, every port
   :header-rows: 1

   * - level
     - func, max (of 1,250 ps)
     - shift, max (of 10,000 ps)
   * - rxe_lane
     - 800 (64%)
     - 6,400 (64%)
   * - rxe_context_store
     - 800 (64%)
     - 6,400 (64%)

Every partition port is registered on both sides. Each partition keeps 450 ps
inside for its port flop, wire and buffering, so a path between two
partitions leaves the top 310 ps of wire after the setup uncertainty.

Supplies and IR drop
--------------------

.. list-table:: Supply pins
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - shape
     - run
   * - rxe_lane
     - 19 straps on M6
     - 19 straps on M6
     - horizontal, 0.288 um wide across the core (x 1.08 to 101.74), 5.4 um pitch
     - F4
   * - rxe_context_store
     - 23 straps on M6
     - 24 straps on M6
     - horizontal, 0.288 um wide across the core (x 1.08 to 126.09), 5.4 um pitch
     - F4
   * - rxe_cluster
     - 34 straps on M7
     - 34 straps on M7
     - vertical, 0.544 um wide, 10.8 um pitch, from y 1.07 to 258.40 (to 168.68 below the notch)
     - F6

Cell rails are on M1 and M2, with straps on M5 and M6 in every level. The top
adds its M7 straps and joins each partition's M6 pins from M7. Each SRAM is
fed by the M5 straps that cross its M4 supply pins. The chip connects VDD and
VSS to the top's M7 straps.

Static IR drop is limited to 3% of the supply on each rail, judged at SS
(0.63 V, so 18.9 mV) with 2.0 mW for every SRAM. Partition and top drops add,
so each level is held to 1.5% (``ir_drop_pct`` of each level's limits).

.. list-table:: Static IR drop at SS
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - rxe_lane
     - 1.5%
     - 0.34% (2.17 mV)
     - 0.34% (2.12 mV)
     - F2, F5
   * - rxe_context_store
     - 1.5%
     - 0.33% (2.10 mV)
     - 0.32% (2.02 mV)
     - F2, F5
   * - rxe_cluster
     - 1.5%
     - 0.99% (6.24 mV), worst inside lane 2
     - 0.97% (6.11 mV)
     - F5

Run F5's figure counts the partitions' currents (123.4 mW in all). Run F6's
sign-off read 0.40% and 0.38%, but its power counted the top's own cells only
(6.53 mW, since the clone held no sign-off runs of the partitions), so it
does not replace run F5's. The worst chain through a lane, 0.34% plus 0.99%,
stays within the 3%.

Keep-outs and halos
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - keep-out
     - size
   * - rxe_lane, rxe_context_store
     - halo around every SRAM (tap cells and the SRAM power grid)
     - 1.0 um
   * - rxe_lane, rxe_context_store
     - pin channel in front of each SRAM's pin edge, held to 30% placement density during global placement, room for hold buffers
     - 4.00 um wide (run F4)
   * - rxe_cluster
     - the notch, with a placement blockage and a routing obstruction on M1 to M9 and Pad. Rows end at its west edge, and so does the row just below it
     - 145.962 x 90.720 um
   * - rxe_cluster
     - halo around each partition. Rows end 1.0 um beside it and 1.62 um (six rows) above and below it, so that both rails meet every M5 strap
     - 1.0 um in x, 1.62 um in y
   * - rxe_cluster
     - no rows under lanes 2 and 3, which are shorter than the store
     - y 1.08 to 25.11
   * - rxe_cluster
     - the partitions' abstracts cover M1 to M4 but a 2 um strip along their pin edge, so no top wire crosses a partition below M5
     - whole partition
   * - every level
     - core margin between die and core edge
     - 1.08 um

Every level routes its signals from M2 upward, the partitions to M6 and the
top to M7. Run F6's layout has no wire on M8 or M9 (sign-off's wire length by
layer). The top's wires may run over the partitions on M5 to M7, on free
tracks.

Timing views
------------

The partitions' views are written by ``flow/scripts/views.tcl`` from each
level's final database and its extracted SPEF. Each corner (SS, TT, FF) is
written in a session of its own, because with several corners loaded the fast
view takes the slow clock-to-output. The session reads a copy of the level's
func-mode SDC without ``set_driving_cell``, since ``write_timing_model``
counts the clock port's driving cell into every arc, and times with the built
clock tree. The Liberty is written by ``write_timing_model``, without the
SDC's derating, which the top applies to the view's arcs.

``write_timing_model`` gives each clocked output the latest arrival of its
session, at the fast corner too. The fast view's clock-to-output arcs are
therefore moved to each output's earliest arrival, rise and fall apart
(``flow/scripts/hold_view.tcl``): by up to 7.7 ps on the lane and 10.9 ps on
the store in run G3. The slow and typical views keep the latest arrival, for
setup. So the FF view serves hold and the SS view setup; setup at FF and hold
at SS across a partition's outputs read a little optimistic from the views,
and flat timing (``make flat-timing-rxe_cluster``) checks both corners in
full. The top's own hand-off views are written the same way.

A view models a partition's clock pin as one lumped capacitance (the port
net's load inside, 17.8 fF on the lane). With the partition's wire
resistance, the driver at the top sees less: on run G3's top, the buffer that
drives lane 3's clock pin took 24.0 ps at FF through the view and 18.7 ps in
flat timing. A partition's outputs therefore launch a few picoseconds later
through the views than in the flat netlist; the top's repair keeps 7 ps of
hold after routing for that (``flow/levels/rxe_cluster_repair.tcl``).

The top has no views in the flow, and ``make handoff`` writes its LEF and
Liberty. A partition's abstract (LEF) is written in the SS session, with
shapes unbloated. Every obstruction shape that touches a pin on its layer is written as part of that
pin. On M1 to M4, which the partition fills with its own routing, the shapes
are then replaced by one rectangle over the partition but a 2 um strip along
the pin edge, where the shapes that reach into the strip stay
(``flow/scripts/coarsen.tcl``). A lane's abstract keeps about 27k of its 660k
shapes on those layers.

The SRAM has a typical model only, which the SS and FF views reuse with the
SDC's 10% derating. Every figure that passes through an SRAM (the partitions'
SRAM paths, their power and the IR drop) is therefore an estimate.

Hand-off products
-----------------

``make handoff`` writes the products of revision A0 and of revision B0 for
every level, each into ``build/handoff/<revision>/<level>/``. Nothing under
``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``
     - layout
   * - ``<level>.lef``
     - abstract
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing views
   * - ``<level>.v``
     - netlist
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode

ASAP7 has one extraction rule set, so the three SPEF files of a level carry
the same RC. Run F6's sign-off, for example, reads 68.11 pF of wire
capacitance at SS, TT and FF alike.

Revision B0
-----------

B0 is a timing ECO on each level's routed A0 database, with no functional
change. Placement, SRAMs, pins and the clock tree stay frozen, and cells are
only added or resized. Its targets are:

- hold uncertainty 10 ps on every clock
- maximum transition 75 ps on data nets, with 100 ps kept on clock nets
- at most 3% of each level's instances added or resized
- at most 2% of each level's cells moved by legalization
- hold buffers at most 10% of each level's cell area

On the core-reset fix, both partitions' B0 ECOs pass sign-off (run G5):
the lane at setup +89.4 ps and hold +3.3 ps with 10 ps of hold
uncertainty, 0.18% of instances changed and 0.07% moved; the store at
+22.7 ps and +4.2 ps, 0.80% and 0.32%, with no data pin over 75 ps at SS,
TT or FF. Both partitions' B0 views (LEF, and Liberty at SS, TT and FF) come
from those databases. The top's B0 ECO on those
partitions passes sign-off (run G6): setup +2.4 ps and hold +7.0 ps with
10 ps of hold uncertainty, proved equivalent to the RTL, 1.45% of instances
added or resized and none moved, no data pin over 75 ps at SS, TT or FF.
The B0 pre-count of each level stands in the README under Targets and
results.

Known limits and open items
---------------------------

- Hold across the partitions' edges of the B0 top is thin: flat timing reads
  +1.3 ps at FF with B0's 10 ps of hold uncertainty (run G6), against
  +7.0 ps in the sign-off run, which times the partitions through their
  views.
- The top's view of a partition models its clock pin as one lumped
  capacitance, so the top reads a partition's outputs a few picoseconds late
  for hold (3.1 ps on run G3's third pass). Flat timing is the check of
  record across a partition's edge.
- The store's setup slack is +22.1 ps and its hold +9.1 ps at A0's
  sign-off, the lane's hold +6.3 ps, both below B0's 10 ps of hold
  uncertainty; at B0's sign-off, with that uncertainty, the store holds by
  +4.2 ps and the lane by +3.3 ps.
- The top's setup rests on a 45 ps repair margin. With 20 ps in run F4, the
  dispatcher's ``record_flow`` to ``predecessor_chunk`` path (27 logic
  levels) lost 37.8 ps from global route to the extracted layout.
- The top's routes over the partitions (M5 and up) couple to them. Sign-off
  extracts the whole block flat, but the partitions' own views do not see
  that coupling.
- Power-up needs both resets asserted together (see `Reset and power-up`_).
- One flow sending back to back scans at about 0.46 byte a cycle with 32-byte
  segments, and at less with shorter ones, because a single flow that fills
  every chunk must change lanes.
