{
  "top": "txs",
  "files": [
    "rtl/txs_clock_gate.sv",
    "rtl/txs_sram_1rw_256x128.sv",
    "rtl/txs_sram_2p_128x64.sv",
    "rtl/txs_ingress.sv",
    "rtl/txs_window.sv",
    "rtl/txs_scan_matrix.sv",
    "rtl/txs_scan_oldest.sv",
    "rtl/txs_scan_entry.sv",
    "rtl/txs_scan.sv",
    "rtl/txs_ctx_tags_queue.sv",
    "rtl/txs_ctx_tags.sv",
    "rtl/txs_ctx_data.sv",
    "rtl/txs_ctx_port.sv",
    "rtl/txs_release.sv",
    "rtl/txs_issue.sv",
    "rtl/txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txs_tb",
    "files": [
      "sim/fakeram_256x128.v",
      "sim/fakeregfile_128x64.v",
      "tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=fills",
      "+test=pins",
      "+test=config",
      "+test=reset",
      "+test=backpressure",
      "+test=crowding",
      "+test=refill"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txs/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}