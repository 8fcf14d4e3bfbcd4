B1: the testbench and mutants on every level
============================================

The testbench is written from the specification and runs eleven cases on the
whole cluster. The partitions are tested where they stand, so the same runs
serve all three configurations. ``signoff run --only lock,design,bench,mutants``
was run on each level.

Bench
-----

All eleven runs pass, in about 15 s of simulation together. The workload runs
64 flows with segments of 8 to 32 bytes, sent as the specification's full-rate
section requires, and reads SCAN_BYTES twice, 4,006 core cycles apart:

::

  FIGURE scan_gbps 25.600
  FIGURE nine_flows_bytes_per_cycle 3.192
  FIGURE one_flow_bytes_per_cycle 0.459

The first bench run failed on one flow sent back to back, at 0.400 bytes a
cycle. Consecutive segments of the flow went to different lanes, because the
dispatcher bound a flow to a lane only while a slot scanned it or had it
staged, and the flow's next segment arrived while the previous one was still
waiting. Each hand-over between lanes then cost a save and a restore. The
dispatcher now also counts the lane of the flow's youngest waiting segment,
and the run measures 0.459. A single flow that fills every chunk must still
change lanes whenever its lane is full, which the specification now states.

Mutants
-------

The first mutant run could not start. With no mutant on, every run hung at the
first AXI4-Lite write on the flat netlist that the sign-off builds from the
RTL. Verilator 5.046 had compiled one net, fed only by inputs that the bench
drives through a virtual interface (``cfg_awvalid && cfg_wvalid``), into its
time-zero settle code alone, so the net never changed. The bench now copies
its inputs into module variables before they reach the design. The same fault
would have hit gate-level simulation.

The second round left survivors on every level, and each got a better test
where a legal input can show it. The ``rules`` run now loads a distinct class
table into each lane and reads all 1,024 entries back, carries an odd value of
counter 3 across restores on every lane, and sends bursts of one flow that
must stay in one lane while it has room. The ``secded`` run restores single
errors of every syndrome group and a double error through each lane, and the
``short`` run saves and restores sixteen flows of one bank from all four lanes
at once. The match monitor also requires all matches of a segment to carry
one lane.

.. list-table::
   :header-rows: 1

   * - level
     - first round, all (at least 85%)
     - last round, all
     - last round, control (at least 70%)
   * - rxe_lane
     - 26 of 30
     - 29 of 30 (one more proved equivalent)
     - 18 of 20
   * - rxe_context_store
     - 21 of 30
     - 28 of 30
     - 15 of 20
   * - rxe_cluster
     - 27 of 30
     - 29 of 30
     - 18 of 20

These survivors change nothing that a legal input can show:

- The debug port counted behind a lane port in bank 6's arbiter (top 15), and
  the debug queue's entry gate held open (store 109). A debug access needs the
  cluster idle, so it never meets a lane request, and its entry is never read
  from the queue.
- Class-table group 11 or 9 written on any write (top 105, lane 98). Its clock
  gate opens only on a write to that group, so the change shows only in shift
  mode.
- The debug write data loaded every cycle (top 107). It holds the same value
  in the cycle in which the store takes it.
- A port queue's ``holding`` flag without reset (store 0), which is
  recomputed to 0 in the first cycle after any reset before it can matter.
- The initializer starting one cycle early (store 6). ``in_tready`` then rises
  263 instead of 264 cycles after the reset, and the specification bounds
  only the lower end.
- An extra bank write in a cycle where another port restores from that bank
  (store 92 and 110). The read comes before the write, and the flow's next
  access is its own save.
- A bank arbiter whose priority never moves (store 95). Every request is still
  served in port order, and the specification fixes no order among ports.
- The crossbar enabled during initialization (store 101). No request can
  exist then.
- A lane's save acknowledgment coming out of reset set (lane 11). Only the
  scheduler reads it, to clear a saving flag that is still clear then, and no
  segment can be staged while the store initializes.
- A segment's end decided wrongly when the next segment of the same flow is
  staged in the cycle of its last byte (lane 94). The lane then keeps the
  context instead of restoring it after the save, so matches and stored
  contexts are the same and only the lane's internal timing differs.

The rule tables first used only states 1 to 4, so a lost state bit 3 went
unseen (lane 22). The rules now count in states 13, 26, 41 and 58, and the
lane-check rules in 9, 30, 47 and 63, and the mutant fails every run.

Two weaknesses were found with scratch faults in the scheduler that no run
catches: applying ``seg_done`` before ``seg_saved`` in the same cycle, and
ending a flow's activity at ``seg_done`` instead of ``seg_saved``. The first
cannot occur in this RTL, because a lane holds a saving segment's last byte
until the cycle after its previous save is acknowledged, so the two events
are at least a cycle apart (582 saving ends in the new case, none in the
acknowledgment's cycle). In the second, the save always reached the bank
before the early restore in the stimulus tried. The protocol models catch
both.
