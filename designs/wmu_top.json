{
  "top": "wmu_top",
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
    "rtl/wmu_bank.sv",
    "rtl/wmu_top_queue.sv",
    "rtl/wmu_top_rx_credit.sv",
    "rtl/wmu_top_tx_credit.sv",
    "rtl/wmu_top_arbiter.sv",
    "rtl/wmu_link_rx.sv",
    "rtl/wmu_hash.sv",
    "rtl/wmu_cfg.sv",
    "rtl/wmu_dispatch_bank.sv",
    "rtl/wmu_dispatch_pop.sv",
    "rtl/wmu_dispatch.sv",
    "rtl/wmu_bank_port.sv",
    "rtl/wmu_snp_rx.sv",
    "rtl/wmu_rsp_tx.sv",
    "rtl/wmu_wb_tx.sv",
    "rtl/wmu_tap.sv",
    "rtl/wmu_mbist_ctl.sv",
    "rtl/wmu_clk_ctl.sv",
    "rtl/wmu_occ.sv",
    "rtl/wmu_rst_sync.sv",
    "rtl/wmu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "scan_clk_p0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_p1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_p2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_p3",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wmu_top_tb",
    "files": [
      "tb/wmu_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=shift +period_ns=4.0",
      "+test=atomics",
      "+test=credits",
      "+test=config",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=mbist",
      "+test=links",
      "+test=races",
      "+test=sequences"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wmu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "wmu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wmu_top/config.mk",
    "sdc": [
      "constraints/wmu_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_top_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
