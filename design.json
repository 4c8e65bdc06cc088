{
  "top": "mawenzi_pdcch",
  "files": [
    "rtl/mz_pkg.sv",
    "rtl/mz_tables_pkg.sv",
    "rtl/mawenzi_pdcch.sv",
    "rtl/mz_candidate_queue.sv",
    "rtl/mz_cfg_core.sv",
    "rtl/mz_clock_gate.sv",
    "rtl/mz_divider.sv",
    "rtl/mz_estimator.sv",
    "rtl/mz_events.sv",
    "rtl/mz_gold.sv",
    "rtl/mz_ingest.sv",
    "rtl/mz_lane.sv",
    "rtl/mz_llr_scale.sv",
    "rtl/mz_mrc.sv",
    "rtl/mz_multiplier.sv",
    "rtl/mz_packer.sv",
    "rtl/mz_phase_ramp.sv",
    "rtl/mz_re_buffer.sv",
    "rtl/mz_reciprocal.sv",
    "rtl/mz_reconstruct.sv",
    "rtl/mz_reset_sync.sv",
    "rtl/mz_ring_node.sv",
    "rtl/mz_scheduler.sv",
    "rtl/mz_sine_lookup.sv",
    "rtl/mz_solver.sv",
    "rtl/mz_sram_256x128.sv",
    "rtl/mz_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mawenzi_pdcch_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/mawenzi_pdcch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=bundles",
      "+test=two_reg",
      "+test=fallback",
      "+test=candidates",
      "+test=llr_port",
      "+test=ring",
      "+test=abort",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stalls +seed=1",
      "+test=slot_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mz_model.c",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
