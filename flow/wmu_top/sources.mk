# Top RTL, in compile order. wmu_bank comes in as a macro from its Liberty view.
TOP_RTL = wmu_pkg.sv wmu_sync.sv wmu_clock_gate.sv wmu_hash.sv wmu_top_queue.sv wmu_top_rx_credit.sv \
          wmu_top_tx_credit.sv wmu_top_arbiter.sv wmu_link_rx.sv wmu_snp_rx.sv wmu_cfg.sv wmu_dispatch_bank.sv \
          wmu_dispatch_pop.sv wmu_dispatch.sv wmu_bank_port.sv wmu_rsp_tx.sv wmu_wb_tx.sv wmu_tap.sv \
          wmu_mbist_ctl.sv wmu_occ.sv wmu_clk_ctl.sv wmu_rst_sync.sv wmu_top.sv
