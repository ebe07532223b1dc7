{
  "top": "odawara_pdcch",
  "files": [
    "rtl/pdcch_pkg.sv",
    "rtl/odawara_pdcch.sv",
    "rtl/pdcch_apb_regs.sv",
    "rtl/pdcch_cfg_sync.sv",
    "rtl/pdcch_classifier.sv",
    "rtl/pdcch_clock_gate.sv",
    "rtl/pdcch_cls_decide.sv",
    "rtl/pdcch_cls_llr.sv",
    "rtl/pdcch_cls_output.sv",
    "rtl/pdcch_desc_queue.sv",
    "rtl/pdcch_dmrs_estimator.sv",
    "rtl/pdcch_est_accumulator.sv",
    "rtl/pdcch_est_product.sv",
    "rtl/pdcch_est_queue.sv",
    "rtl/pdcch_est_solver.sv",
    "rtl/pdcch_gold_generator.sv",
    "rtl/pdcch_input.sv",
    "rtl/pdcch_latency_check.sv",
    "rtl/pdcch_metric_array.sv",
    "rtl/pdcch_metric_lane.sv",
    "rtl/pdcch_min_tree.sv",
    "rtl/pdcch_pre_array.sv",
    "rtl/pdcch_pre_broadcast.sv",
    "rtl/pdcch_pre_scale.sv",
    "rtl/pdcch_precompute.sv",
    "rtl/pdcch_reg_buffer.sv",
    "rtl/pdcch_reset_sync.sv",
    "rtl/pdcch_sram_256x64.sv",
    "rtl/pdcch_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "odawara_pdcch_tb",
    "files": [
      "tb/odawara_pdcch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=function +stall=20 +seed=1",
      "+test=stall +stall=50 +burst=2500 +seed=2",
      "+test=errors +stall=40 +burst=1500 +seed=3",
      "+test=apb +seed=4",
      "+test=reset_alone +stall=30 +seed=5",
      "+test=reset_both +seed=6",
      "+test=sweep_core +seed=7",
      "+test=sweep_apb +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdcch_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
