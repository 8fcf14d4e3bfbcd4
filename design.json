{
  "top": "rxe_cluster",
  "files": [
    "rtl/rxe_pkg.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_sram_256x64.sv",
    "rtl/rxe_sync_cell.sv",
    "rtl/rxe_segment_buffer.sv",
    "rtl/rxe_serializer.sv",
    "rtl/rxe_class_table.sv",
    "rtl/rxe_step_unit.sv",
    "rtl/rxe_transition_memory.sv",
    "rtl/rxe_context_port.sv",
    "rtl/rxe_match_queue.sv",
    "rtl/rxe_lane_access.sv",
    "rtl/rxe_lane.sv",
    "rtl/rxe_round_robin.sv",
    "rtl/rxe_context_queue.sv",
    "rtl/rxe_context_crossbar.sv",
    "rtl/rxe_context_initializer.sv",
    "rtl/rxe_secded_encoder.sv",
    "rtl/rxe_secded_decoder.sv",
    "rtl/rxe_context_store.sv",
    "rtl/rxe_reset_sync.sv",
    "rtl/rxe_clock_divider.sv",
    "rtl/rxe_dispatcher.sv",
    "rtl/rxe_scheduler.sv",
    "rtl/rxe_match_merge.sv",
    "rtl/rxe_register_block.sv",
    "rtl/rxe_access_bridge.sv",
    "rtl/rxe_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_tb",
    "files": [
      "model/rxe_model_pkg.sv",
      "tb/rxe_tb_pkg.sv",
      "tb/rxe_tb_if.sv",
      "tests/cases/rxe_rule_cases_pkg.sv",
      "tests/cases/rxe_store_cases_pkg.sv",
      "tb/rxe_bench_pkg.sv",
      "tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=core_reset",
      "+test=control_reset",
      "+test=joint_reset",
      "+test=secded",
      "+test=short",
      "+test=rules",
      "+test=config",
      "+test=backpressure",
      "+test=stress",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "rxe_lane",
    "rxe_context_store"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/rxe_cluster.tcl",
    "sdc": [
      "flow/sdc/rxe_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
