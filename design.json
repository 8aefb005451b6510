{
  "top": "ferrara_cce",
  "files": [
    "rtl/cce_ack_in.v",
    "rtl/cce_clock_gate.v",
    "rtl/cce_core_ctrl.v",
    "rtl/cce_ctx_mem.v",
    "rtl/cce_div.v",
    "rtl/cce_ewma.v",
    "rtl/cce_hop_lane.v",
    "rtl/cce_issue.v",
    "rtl/cce_max.v",
    "rtl/cce_regs.v",
    "rtl/cce_slot_context.v",
    "rtl/cce_sram.v",
    "rtl/cce_sync.v",
    "rtl/cce_upd_out.v",
    "rtl/cce_window.v",
    "rtl/ferrara_cce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ferrara_cce_tb",
    "files": [
      "tb/ferrara_cce_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=clear",
      "+test=distance",
      "+test=distance_gaps",
      "+test=bank",
      "+test=commit",
      "+test=reset_commit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=registers",
      "+test=drop_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_acks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
