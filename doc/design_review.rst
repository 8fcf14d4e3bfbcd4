Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. Each row gives the failing case that they
worked through, its severity, the fix now in the specification, and the test
or run that covers it. Rows R1 to R13 come from the first review, and rows C1
to C5 from a second reading of the plan. A covering test marked "not run yet"
exists only as a plan. Runs are named as in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - key
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot A scans flow F, then flow G, with both saves outstanding. F is
       released early, its next segment goes to another lane, and that
       restore beats the pending save at the busy bank and reads the old
       context.
     - serious
     - One save outstanding per slot. A flow stays active until its save is
       acknowledged, and a restore is issued only after that.
     - Murphi models (messages and pipeline), 11 checks pass and 7 planted
       faults caught; bench run ``short`` (1-byte and 8-byte segments under
       bank contention) passes, run B1.
   * - R2
     - Nine flows send 32-byte segments in turn. With flow affinity the
       ninth shares a slot with the first and the cluster scans 2.25 bytes a
       cycle.
     - serious
     - Segments go into a free chunk of any lane, a flow is bound only while
       scanned, staged or saved, and the scheduler stages the oldest
       eligible segment.
     - Workload run: 25.600 Gb/s. Nine heavy flows: 3.19 bytes a cycle.
       One flow back to back: 0.46 bytes a cycle. Run B1.
   * - R3
     - Unanchored ``a.{100}z`` on overlapping candidates needs two counts
       live at once, and one counter holds one.
     - serious
     - Bounded repetition is limited to classes that cannot start a new
       occurrence while one is counted. The model refuses tables that break
       it where it can tell.
     - Bench run ``rules`` (``a[^a]{100}z`` on overlapping candidates)
       passes, and the model refuses ``a.{100}z``; run B1. Specification,
       Supported rules.
   * - R4
     - With the core reset held, an enable reset to 0 stops ctl_clk, reset
       to 1 runs the register block at 800 MHz, and no reset leaves
       ctl_phase unknown.
     - serious
     - The enable is held only in a joint reset and toggles otherwise, so
       ctl_clk and ctl_phase keep their phase through either reset alone.
     - Bench runs ``core_reset`` and ``control_reset`` pass, run B1. The
       four-state reset simulation passes, run V1.
   * - R5
     - A core reset in mid-segment took the tail of the old segment as a new
       one, with offsets 0 to 15 instead of 16 to 31.
     - serious
     - in_tready falls with the dispatcher's reset, ``in_tuser[13]`` marks
       every segment start, and after a core reset beats are dropped until
       a start.
     - Bench run ``core_reset`` (core reset in mid-segment) passes, run B1.
   * - R6
     - Lane 1's slot in the floorplan was 58 um by 110 um and could not hold
       four SRAMs and the buffer and table flops.
     - serious
     - All lane slots are equal and sized from synthesis, and the top is
       about 370 um by 260 um.
     - Top floorplan and placement with the placed abstracts, run P4, and
       with the routed partitions' abstracts, run P5; the target check
       measures utilization at every level, over the real L at the top
       (78.6%), and the layout check measures the top's channels (12, 10
       and 10 um).
   * - R7
     - Two columns of four store banks are 168 um tall, above the store's
       136 um slot.
     - serious
     - The store is about 130 um by 125 um with four columns of two banks
       around two pin channels.
     - Store floorplan and placement with its picture, run P2; routed to
       GDS, run R3, and SIGNOFF PASS, run S3.
   * - R8
     - At SS an INVx1 reaches 75 ps at about 2.4 fF, so ordinary nets of
       fanout four fail the B0 transition limit, far more than 3% of the
       instances could fix.
     - serious
     - The A0 flow repairs slew and hold with margins of our own, and A0 is
       signed off at the base figures within the 8% hold-buffer cap.
     - Count of nets between 75 and 100 ps and hold endpoints within 5 ps
       in every routed run: lane 19 and store 146 changes, within their 589
       and 594, run R3 (the layout check counts them again on the final
       databases). The top's route-stage database of run T4 needs 659
       changes against its 903 (it needed 1,101 against 859 after run T3's
       dirty route), and run F4's route stage 632 against 911. The top's
       final database of run F5 (no repair round after routing) needs 655
       changes against its 888; run F6's (a 35% transition margin before
       routing and two repair rounds after it) 176 against its 992.
   * - R9
     - The cell counts in the limits are twice the plan, so with the 1.5
       ratio a netlist three times the plan passes the size check.
     - serious
     - None. The planned counts are estimates and the limit is a ceiling
       against a runaway netlist.
     - Cells against the plan from the first synthesis, runs P1 to P4:
       14,877, 13,516 and 18,129. The plan is corrected in the
       specification.
   * - R10
     - ``ab{1,2047}c`` on 2,048 b's matches, because the counter saturates
       at 2,047.
     - minor
     - m = 2,047 means no upper bound, so bounds run to 2,046.
     - Bench run ``rules`` (2,046 and 2,047 repetitions) passes, run B1.
   * - R11
     - A reused flow's first segment, staged behind the old connection's
       last one, kept the old counters.
     - minor
     - The new-flow bit wins, and the initial context is used.
     - Bench run ``rules`` (a reused flow index) passes, run B1.
   * - R12
     - One rule kept synchronizer flops off the chains and another only their
       first stages, and later stages would need an asynchronous clear.
     - minor
     - Every stage of rxe_sync_cell stays off the chains, and the registered
       reset flops after it are on them.
     - The target check in CI traces every chain of the placed lane and
       finds no synchronizer stage on it. The scan-shift simulation passes
       every chain of every level, run V1, and of the partitions' final
       netlists, run V2. The crossings check passes on the partitions'
       final netlists, runs S2 and S3.
   * - R13
     - State, four counters and the error flag are 51 bits, not 57.
     - minor
     - 57 data bits with 6 reserved bits written as zero, in a (64,57)
       SEC-DED code.
     - Bench run ``secded`` (an error at each of the 64 positions) passes,
       run B1.
   * - C1
     - Flows 0 to 7 send 32-byte segments, then again in the order 1, 2, 3,
       0, 5, 6, 7, 4. Every flow is active, so nothing can be staged and
       each slot idles at least 10 cycles a segment (22.1 Gb/s at best).
       Sixteen segments of one flow fill every chunk.
     - serious
     - A segment is steered to the lane whose slot holds its flow, and is
       staged behind it with the context kept. ``SEGMENT_DEPTH`` is 24, so
       a lane keeps waiting segments. The specification states the flow
       interleaving and the match density that the source must keep for
       full rate, and the workload of 64 flows runs at full rate. The order
       of this row has too few flows and scans 2.89 to 2.97 bytes a cycle.
       A burst of one flow can still fill every chunk, which is the
       source's side of the rule.
     - Workload run over 64 flows, 25.600 Gb/s; nine heavy flows 3.19 and
       one flow 0.46 bytes a cycle, run B1.
   * - C2
     - At power-up both resets are low, the divider is held, and ctl_clk has
       no edges. Released with the control reset first, the control reset
       synchronizer never sees a clock, and AXI4-Lite hangs.
     - serious
     - Both resets are synchronized in core_clk. The control domain's reset
       comes from a core_clk register released 4 cycles after the divider
       starts, and the AXI4-Lite outputs are held low from the core side
       until then.
     - Bench run ``joint_reset`` passes, run B1. The four-state reset
       simulation, released in both orders, passes, run V1.
   * - C3
     - RUN is cleared while a segment of flow F waits for F's save. For a few
       cycles every lane is idle, and a transition-memory write is accepted
       while a segment is still to be scanned.
     - serious
     - Idle is defined for the whole cluster: nothing partly received,
       waiting, staged, scanning or saving, nothing in flight to a lane, no
       restore or save outstanding. All three access types use it.
     - Bench run ``config`` passes, run B1.
   * - C4
     - core_rst_n falls just before a clock edge. An asynchronous in_tready
       fall reaches the parser inside its setup window, and the registered
       reset flops sample the unsynchronized edge.
     - serious
     - Assertion is synchronized as well as release, and in_tready falls in
       the cycle in which the dispatcher enters reset.
     - Bench run ``core_reset`` passes, run B1. The crossings check of the
       top's whole sign-off run passes on its final netlist (3 of 3 items,
       runs T3, T4 and F5).
   * - C5
     - A context read is in progress when the core is reset. The store drops
       the request, and the register block waits for ever.
     - serious
     - An access in progress at a core reset ends with SLVERR, and a late
       response is ignored.
     - Bench run ``core_reset`` (a core reset at each cycle of a context
       read) passes, run B1.
