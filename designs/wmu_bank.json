{
  "top": "wmu_bank",
  "files": [
    "rtl/wmu_pkg.sv",
    "rtl/wmu_sync.sv",
    "rtl/wmu_clock_gate.sv",
    "rtl/wmu_rf_128x64.sv",
    "rtl/wmu_fill_stage.sv",
    "rtl/wmu_mbist.sv",
    "rtl/wmu_bank_ingress.sv",
    "rtl/wmu_bank_snoop_in.sv",
    "rtl/wmu_bank_lookup.sv",
    "rtl/wmu_bank_merge.sv",
    "rtl/wmu_bank_atomic.sv",
    "rtl/wmu_bank_out.sv",
    "rtl/wmu_bank_queue.sv",
    "rtl/wmu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wmu_bank_tb",
    "files": [
      "tb/wmu_bank_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_line",
      "+test=atomic",
      "+test=hazard",
      "+test=conflict",
      "+test=backpressure",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=peak",
      "+test=shift +period_ns=4.0",
      "+test=models"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wmu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wmu_bank/config.mk",
    "sdc": [
      "constraints/wmu_bank/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_bank_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
