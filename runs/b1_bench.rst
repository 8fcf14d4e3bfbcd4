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

.. list-table::
   :header-rows: 1

   * - level
     - all (at least 85%)
     - control (at least 70%)
     - result
   * - rxe_lane
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - PASS
   * - rxe_context_store
     - 21 of 30 (70%)
     - passed
     - FAIL, listed in ``signoff/pending``
   * - rxe_cluster
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - PASS

The lane's survivors include a state bit above 7 that no rule table reached,
bit 11 of a restored context, and the class table's row decode. The store's
survivors sit in the crossbar's queues and arbiters, the
initializer and one lane's decoder. They need tests of save and restore under
bank contention from every lane and of double errors on lane restores. Some
cannot be shown at the ports at all, because the debug port is used only while
the cluster is idle. Each survivor gets a better test or a written reason.
