{
  "top": "kayes_topn",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/heap_compare.sv",
    "rtl/heap_smallest.sv",
    "rtl/heap_stage.sv",
    "rtl/heap_sram_level.sv",
    "rtl/heap_pipeline.sv",
    "rtl/row_ingest.sv",
    "rtl/predicate_lane.sv",
    "rtl/lane_fifo.sv",
    "rtl/insert_arbiter.sv",
    "rtl/result_drain.sv",
    "rtl/query_control.sv",
    "rtl/csr_regs.sv",
    "rtl/kayes_topn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kayes_topn_tb",
    "files": [
      "tb/kayes_topn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=stalls",
      "+test=abort",
      "+test=control",
      "+test=reset_ports",
      "+test=reset_traffic",
      "+test=reset_crossing",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=ties"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/topn_model.py",
  "macros": [
    "fakeram7_64x256",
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
    "figure": "bench_ingest_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
