// Write-merge unit top. Two client link receivers and the snoop receiver feed eight bank
// partitions through a dispatcher whose decision for each bank can sit beside that bank. Results
// and writebacks come back through per-half arbiters into registers at their ports. The top also
// holds the configuration, clock and reset control, the TAP and the MBIST crossings, while the L2
// fill bus passes through the banks as plain wires here.
module wmu_top
  import wmu_pkg::*;
(
  // Client request link 0
  input  logic                  cl0_active_in,
  output logic                  cl0_active_out,
  input  logic                  cl0_valid,
  input  logic [1:0]            cl0_op,
  input  logic [3:0]            cl0_aop,
  input  logic [1:0]            cl0_quarter,
  input  logic [ADDR_W-1:0]     cl0_addr,
  input  logic [ID_W-1:0]       cl0_id,
  input  logic [DATA_W-1:0]     cl0_data,
  input  logic [MASK_W-1:0]     cl0_mask,
  output logic                  cl0_credit,

  // Client request link 1
  input  logic                  cl1_active_in,
  output logic                  cl1_active_out,
  input  logic                  cl1_valid,
  input  logic [1:0]            cl1_op,
  input  logic [3:0]            cl1_aop,
  input  logic [1:0]            cl1_quarter,
  input  logic [ADDR_W-1:0]     cl1_addr,
  input  logic [ID_W-1:0]       cl1_id,
  input  logic [DATA_W-1:0]     cl1_data,
  input  logic [MASK_W-1:0]     cl1_mask,
  output logic                  cl1_credit,

  // Result link
  input  logic                  rsp_active_in,
  output logic                  rsp_active_out,
  output logic [1:0]            rsp_valid,
  output logic [1:0]            rsp_link,
  output logic [2*ID_W-1:0]     rsp_id,
  output logic [2*SEQ_W-1:0]    rsp_seq,
  output logic [2*QUARTER_W-1:0] rsp_data,
  input  logic [1:0]            rsp_credit,

  // Snoop link
  input  logic                  snp_active_in,
  output logic                  snp_active_out,
  input  logic                  snp_valid,
  input  logic [ADDR_W-1:0]     snp_addr,
  input  logic [DATA_W-1:0]     snp_data,
  output logic                  snp_credit,
  output logic                  snp_cmp_valid,
  output logic [ADDR_W-1:0]     snp_cmp_addr,
  output logic [SEQ_W-1:0]      snp_cmp_seq,
  output logic                  snp_cmp_nobuf,
  input  logic                  snp_cmp_credit,

  // Writeback link
  input  logic                  wb_active_in,
  output logic                  wb_active_out,
  output logic                  wb_valid,
  output logic [ADDR_W-1:0]     wb_addr,
  output logic [DATA_W-1:0]     wb_data,
  input  logic                  wb_credit,

  // L2 fill bus
  input  logic [FILL_W-1:0]     l2f_w_in,
  output logic [FILL_W-1:0]     l2f_w_out,
  input  logic [FILL_W-1:0]     l2f_e_in,
  output logic [FILL_W-1:0]     l2f_e_out,

  // Clocks, reset and test
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  scan_clk_p0,
  input  logic                  scan_clk_p1,
  input  logic                  scan_clk_p2,
  input  logic                  scan_clk_p3,
  // The top's own chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]     scan_out,
  input  logic                  tck,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  trst_n
);

  localparam int BANK_CHAINS = BANKS * CHAINS_PER_BANK;

  // Clocks and resets
  logic                                capture_enable;
  logic                                top_clk;
  logic [3:0]                          group_clk;
  logic [BANKS-1:0]                    bank_clk;
  logic                                core_rst_n;
  logic                                top_rst_n;
  logic [BANKS-1:0]                    bank_rst_n;
  logic                                link_enable;
  logic                                snoop_active_seen;

  // Configuration
  logic                                hash_select;
  logic [BANKS*BANK_W-1:0]             remap;
  logic                                hold_requests_next;
  logic                                hold_snoops_next;
  logic [1:0]                          config_pop;
  logic                                credits_full;
  logic                                results_empty;
  logic                                writebacks_empty;

  // Queue heads and request buses, by link and then by half of the die (0 north, 1 south)
  logic [1:0]                          head_config;
  logic [1:0][BANKS-1:0]               head_target;
  logic [1:0][BANKS-1:0]               head_pop_target;
  logic [1:0][BANKS-1:0]               head_far_pop_target;
  logic [1:0][1:0]                     head_atomic;
  logic [1:0][1:0][3:0]                head_aop;
  logic [1:0][1:0][1:0]                head_quarter;
  logic [1:0][1:0][ADDR_W-1:0]         head_addr;
  logic [1:0][1:0][ID_W-1:0]           head_id;
  logic [1:0][1:0][DATA_W-1:0]         head_data;
  logic [1:0][1:0][MASK_W-1:0]         head_mask;
  logic [1:0]                          request_pop;
  logic [1:0]                          request_far_pop;
  logic [BANKS-1:0]                    snoop_target;
  logic [BANKS-1:0]                    snoop_pop_target;
  logic [BANKS-1:0]                    snoop_far_pop_target;
  logic [BANKS-1:0]                    snoop_request_pop_target;
  logic [BANKS-1:0]                    snoop_request_far_pop_target;
  logic [1:0][ADDR_W-1:0]              snoop_addr;
  logic [1:0][DATA_W-1:0]              snoop_data;
  logic                                snoop_pop;
  logic                                snoop_far_pop;

  // Dispatch selects
  logic [BANKS-1:0]                    select_request_0;
  logic [BANKS-1:0]                    select_request_1;
  logic [BANKS-1:0]                    select_snoop;

  // Bank inputs
  logic [BANKS-1:0]                    bank_in_valid;
  logic [BANKS-1:0]                    bank_in_snoop;
  logic [BANKS-1:0][1:0]               bank_in_op;
  logic [BANKS-1:0][3:0]               bank_in_aop;
  logic [BANKS-1:0][1:0]               bank_in_quarter;
  logic [BANKS-1:0][ADDR_W-1:0]        bank_in_addr;
  logic [BANKS-1:0][TAG_ID_W-1:0]      bank_in_id;
  logic [BANKS-1:0][DATA_W-1:0]        bank_in_data;
  logic [BANKS-1:0][MASK_W-1:0]        bank_in_mask;
  logic [BANKS-1:0]                    bank_req_credit;
  logic [BANKS-1:0]                    bank_snp_credit;

  // Bank outputs
  logic [BANKS-1:0]                    bank_rsp_valid;
  logic [BANKS-1:0]                    bank_rsp_ready;
  logic [BANKS-1:0][TAG_ID_W-1:0]      bank_rsp_id;
  logic [BANKS-1:0][SEQ_W-1:0]         bank_rsp_seq;
  logic [BANKS-1:0][QUARTER_W-1:0]     bank_rsp_data;
  logic [BANKS-1:0]                    bank_wb_valid;
  logic [BANKS-1:0]                    bank_wb_ready;
  logic [BANKS-1:0]                    bank_wb_nobuf;
  logic [BANKS-1:0][ADDR_W-1:0]        bank_wb_addr;
  logic [BANKS-1:0][SEQ_W-1:0]         bank_wb_seq;
  logic [BANKS-1:0][DATA_W-1:0]        bank_wb_data;
  logic [BANKS-1:0]                    bank_idle;
  logic [BANKS-1:0][FILL_W-1:0]        bank_fill;

  // MBIST
  logic                                mbist_ctrl;
  logic [BANKS-1:0]                    mbist_start;
  logic [BANKS-1:0]                    bank_mbist_done;
  logic [BANKS*MACROS-1:0]             bank_mbist_fail;
  logic [BANKS*MACROS:0]               mbist_status;

  // Clock controllers
  wmu_occ u_occ (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_enable(capture_enable)
  );
  wmu_clk_ctl u_clk_ctl_g0 (
    .clk           (clk),
    .scan_clk      (scan_clk_p0),
    .test_mode     (test_mode),
    .capture_enable(capture_enable),
    .clk_out       (group_clk[0])
  );
  wmu_clk_ctl u_clk_ctl_g1 (
    .clk           (clk),
    .scan_clk      (scan_clk_p1),
    .test_mode     (test_mode),
    .capture_enable(capture_enable),
    .clk_out       (group_clk[1])
  );
  wmu_clk_ctl u_clk_ctl_g2 (
    .clk           (clk),
    .scan_clk      (scan_clk_p2),
    .test_mode     (test_mode),
    .capture_enable(capture_enable),
    .clk_out       (group_clk[2])
  );
  wmu_clk_ctl u_clk_ctl_g3 (
    .clk           (clk),
    .scan_clk      (scan_clk_p3),
    .test_mode     (test_mode),
    .capture_enable(capture_enable),
    .clk_out       (group_clk[3])
  );
  wmu_clk_ctl u_clk_ctl_top (
    .clk           (clk),
    .scan_clk      (scan_clk_p0),
    .test_mode     (test_mode),
    .capture_enable(capture_enable),
    .clk_out       (top_clk)
  );
  // Phase groups are w0 and e2, w1 and e3, w2 and e0, w3 and e1
  assign bank_clk = {group_clk[1], group_clk[0], group_clk[3], group_clk[2],
                     group_clk[3], group_clk[2], group_clk[1], group_clk[0]};

  // Resets
  wmu_rst_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .top_clk    (top_clk),
    .bank_clk   (bank_clk),
    .core_rst_n (core_rst_n),
    .top_rst_n  (top_rst_n),
    .bank_rst_n (bank_rst_n),
    .link_enable(link_enable)
  );

  // Client link receivers
  wmu_link_rx u_link_rx0 (
    .clk             (top_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .link_enable     (link_enable),
    .active_in       (cl0_active_in),
    .active_out      (cl0_active_out),
    .valid           (cl0_valid),
    .op              (cl0_op),
    .aop             (cl0_aop),
    .quarter         (cl0_quarter),
    .addr            (cl0_addr),
    .id              (cl0_id),
    .data            (cl0_data),
    .mask            (cl0_mask),
    .credit          (cl0_credit),
    .hash_select     (hash_select),
    .remap           (remap),
    .head_config     (head_config[0]),
    .head_target     (head_target[0]),
    .pop_target      (head_pop_target[0]),
    .far_pop_target  (head_far_pop_target[0]),
    .head_atomic     (head_atomic[0]),
    .head_aop        (head_aop[0]),
    .head_quarter    (head_quarter[0]),
    .head_addr       (head_addr[0]),
    .head_id         (head_id[0]),
    .head_data       (head_data[0]),
    .head_mask       (head_mask[0]),
    .dispatch_pop    (request_pop[0]),
    .dispatch_far_pop(request_far_pop[0]),
    .config_pop      (config_pop[0])
  );
  wmu_link_rx u_link_rx1 (
    .clk             (top_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .link_enable     (link_enable),
    .active_in       (cl1_active_in),
    .active_out      (cl1_active_out),
    .valid           (cl1_valid),
    .op              (cl1_op),
    .aop             (cl1_aop),
    .quarter         (cl1_quarter),
    .addr            (cl1_addr),
    .id              (cl1_id),
    .data            (cl1_data),
    .mask            (cl1_mask),
    .credit          (cl1_credit),
    .hash_select     (hash_select),
    .remap           (remap),
    .head_config     (head_config[1]),
    .head_target     (head_target[1]),
    .pop_target      (head_pop_target[1]),
    .far_pop_target  (head_far_pop_target[1]),
    .head_atomic     (head_atomic[1]),
    .head_aop        (head_aop[1]),
    .head_quarter    (head_quarter[1]),
    .head_addr       (head_addr[1]),
    .head_id         (head_id[1]),
    .head_data       (head_data[1]),
    .head_mask       (head_mask[1]),
    .dispatch_pop    (request_pop[1]),
    .dispatch_far_pop(request_far_pop[1]),
    .config_pop      (config_pop[1])
  );
  // Snoop receiver
  wmu_snp_rx u_snp_rx (
    .clk                   (top_clk),
    .rst_n                 (top_rst_n),
    .scan_en               (scan_en),
    .link_enable           (link_enable),
    .active_in             (snp_active_in),
    .active_seen           (snoop_active_seen),
    .active_out            (snp_active_out),
    .valid                 (snp_valid),
    .addr                  (snp_addr),
    .data                  (snp_data),
    .credit                (snp_credit),
    .hash_select           (hash_select),
    .remap                 (remap),
    .head_target           (snoop_target),
    .pop_target            (snoop_pop_target),
    .far_pop_target        (snoop_far_pop_target),
    .request_pop_target    (snoop_request_pop_target),
    .request_far_pop_target(snoop_request_far_pop_target),
    .head_addr             (snoop_addr),
    .head_data             (snoop_data),
    .pop                   (snoop_pop),
    .far_pop               (snoop_far_pop)
  );

  // Configuration
  wmu_cfg u_cfg (
    .clk               (top_clk),
    .rst_n             (top_rst_n),
    .head_config       (head_config),
    .head_hash_0       (head_data[0][0][CFG_HASH_BIT]),
    .head_enable_0     (head_data[0][0][CFG_ENABLE_LSB +: BANKS]),
    .head_hash_1       (head_data[1][0][CFG_HASH_BIT]),
    .head_enable_1     (head_data[1][0][CFG_ENABLE_LSB +: BANKS]),
    .config_pop        (config_pop),
    .bank_idle         (bank_idle),
    .credits_full      (credits_full),
    .results_empty     (results_empty),
    .writebacks_empty  (writebacks_empty),
    .snoop_sent        (snoop_pop),
    .snoop_completed   (snp_cmp_valid),
    .hash_select       (hash_select),
    .remap             (remap),
    .hold_requests_next(hold_requests_next),
    .hold_snoops_next  (hold_snoops_next)
  );

  // Dispatch
  wmu_dispatch u_dispatch (
    .clk                      (top_clk),
    .core_rst_n               (core_rst_n),
    .request_target_0         (head_target[0]),
    .request_target_1         (head_target[1]),
    .snoop_target             (snoop_target),
    .request_copy_target_0    (head_pop_target[0]),
    .request_copy_target_1    (head_pop_target[1]),
    .request_copy_snoop_target(snoop_request_pop_target),
    .snoop_copy_target        (snoop_pop_target),
    .request_far_target_0     (head_far_pop_target[0]),
    .request_far_target_1     (head_far_pop_target[1]),
    .request_far_snoop_target (snoop_request_far_pop_target),
    .snoop_far_target         (snoop_far_pop_target),
    .request_pop              (request_pop),
    .snoop_pop                (snoop_pop),
    .request_far_pop          (request_far_pop),
    .snoop_far_pop            (snoop_far_pop),
    .hold_requests_next       (hold_requests_next),
    .hold_snoops_next         (hold_snoops_next),
    .credits_full             (credits_full),
    .bank_req_credit          (bank_req_credit),
    .bank_snp_credit          (bank_snp_credit),
    .select_request_0         (select_request_0),
    .select_request_1         (select_request_1),
    .select_snoop             (select_snoop)
  );

  // Banks 0, 1, 4 and 5 form the north half, and each half takes its own copy of every head
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_port
    localparam int HALF = (bank % 4) / 2;

    wmu_bank_port u_bank_port (
      .select_request_0 (select_request_0[bank]),
      .select_request_1 (select_request_1[bank]),
      .select_snoop     (select_snoop[bank]),
      .request_atomic_0 (head_atomic[0][HALF]),
      .request_aop_0    (head_aop[0][HALF]),
      .request_quarter_0(head_quarter[0][HALF]),
      .request_addr_0   (head_addr[0][HALF]),
      .request_id_0     (head_id[0][HALF]),
      .request_data_0   (head_data[0][HALF]),
      .request_mask_0   (head_mask[0][HALF]),
      .request_atomic_1 (head_atomic[1][HALF]),
      .request_aop_1    (head_aop[1][HALF]),
      .request_quarter_1(head_quarter[1][HALF]),
      .request_addr_1   (head_addr[1][HALF]),
      .request_id_1     (head_id[1][HALF]),
      .request_data_1   (head_data[1][HALF]),
      .request_mask_1   (head_mask[1][HALF]),
      .snoop_addr       (snoop_addr[HALF]),
      .snoop_data       (snoop_data[HALF]),
      .in_valid         (bank_in_valid[bank]),
      .in_snoop         (bank_in_snoop[bank]),
      .in_op            (bank_in_op[bank]),
      .in_aop           (bank_in_aop[bank]),
      .in_quarter       (bank_in_quarter[bank]),
      .in_addr          (bank_in_addr[bank]),
      .in_id            (bank_in_id[bank]),
      .in_data          (bank_in_data[bank]),
      .in_mask          (bank_in_mask[bank])
    );
  end

  // Banks
  wmu_bank u_bank_w0 (
    .clk          (bank_clk[0]),
    .rst_n        (bank_rst_n[0]),
    .in_valid     (bank_in_valid[0]),
    .in_snoop     (bank_in_snoop[0]),
    .in_op        (bank_in_op[0]),
    .in_aop       (bank_in_aop[0]),
    .in_quarter   (bank_in_quarter[0]),
    .in_addr      (bank_in_addr[0]),
    .in_id        (bank_in_id[0]),
    .in_data      (bank_in_data[0]),
    .in_mask      (bank_in_mask[0]),
    .in_req_credit(bank_req_credit[0]),
    .in_snp_credit(bank_snp_credit[0]),
    .rsp_valid    (bank_rsp_valid[0]),
    .rsp_ready    (bank_rsp_ready[0]),
    .rsp_id       (bank_rsp_id[0]),
    .rsp_seq      (bank_rsp_seq[0]),
    .rsp_data     (bank_rsp_data[0]),
    .wb_valid     (bank_wb_valid[0]),
    .wb_ready     (bank_wb_ready[0]),
    .wb_nobuf     (bank_wb_nobuf[0]),
    .wb_addr      (bank_wb_addr[0]),
    .wb_seq       (bank_wb_seq[0]),
    .wb_data      (bank_wb_data[0]),
    .idle         (bank_idle[0]),
    .l2f_in       (l2f_w_in),
    .l2f_out      (bank_fill[0]),
    .mbist_start  (mbist_start[0]),
    .mbist_done   (bank_mbist_done[0]),
    .mbist_fail   (bank_mbist_fail[0*MACROS +: MACROS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0*CHAINS_PER_BANK +: CHAINS_PER_BANK]),
    .scan_out     (scan_out[0*CHAINS_PER_BANK +: CHAINS_PER_BANK])
  );
  wmu_bank u_bank_w1 (
    .clk          (bank_clk[1]),
    .rst_n        (bank_rst_n[1]),
    .in_valid     (bank_in_valid[1]),
    .in_snoop     (bank_in_snoop[1]),
    .in_op        (bank_in_op[1]),
    .in_aop       (bank_in_aop[1]),
    .in_quarter   (bank_in_quarter[1]),
    .in_addr      (bank_in_addr[1]),
    .in_id        (bank_in_id[1]),
    .in_data      (bank_in_data[1]),
    .in_mask      (bank_in_mask[1]),
    .in_req_credit(bank_req_credit[1]),
    .in_snp_credit(bank_snp_credit[1]),
    .rsp_valid    (bank_rsp_valid[1]),
    .rsp_ready    (bank_rsp_ready[1]),
    .rsp_id       (bank_rsp_id[1]),
    .rsp_seq      (bank_rsp_seq[1]),
    .rsp_data     (bank_rsp_data[1]),
    .wb_valid     (bank_wb_valid[1]),
    .wb_ready     (bank_wb_ready[1]),
    .wb_nobuf     (bank_wb_nobuf[1]),
    .wb_addr      (bank_wb_addr[1]),
    .wb_seq       (bank_wb_seq[1]),
    .wb_data      (bank_wb_data[1]),
    .idle         (bank_idle[1]),
    .l2f_in       (bank_fill[0]),
    .l2f_out      (bank_fill[1]),
    .mbist_start  (mbist_start[1]),
    .mbist_done   (bank_mbist_done[1]),
    .mbist_fail   (bank_mbist_fail[1*MACROS +: MACROS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1*CHAINS_PER_BANK +: CHAINS_PER_BANK]),
    .scan_out     (scan_out[1*CHAINS_PER_BANK +: CHAINS_PER_BANK])
  );
  wmu_bank u_bank_w2 (
    .clk          (bank_clk[2]),
    .rst_n        (bank_rst_n[2]),
    .in_valid     (bank_in_valid[2]),
    .in_snoop     (bank_in_snoop[2]),
    .in_op        (bank_in_op[2]),
    .in_aop       (bank_in_aop[2]),
    .in_quarter   (bank_in_quarter[2]),
    .in_addr      (bank_in_addr[2]),
    .in_id        (bank_in_id[2]),
    .in_data      (bank_in_data[2]),
    .in_mask      (bank_in_mask[2]),
    .in_req_credit(bank_req_credit[2]),
    .in_snp_credit(bank_snp_credit[2]),
    .rsp_valid    (bank_rsp_valid[2]),
    .rsp_ready    (bank_rsp_ready[2]),
    .rsp_id       (bank_rsp_id[2]),
    .rsp_seq      (bank_rsp_seq[2]),
    .rsp_data     (bank_rsp_data[2]),
    .wb_valid     (bank_wb_valid[2]),
    .wb_ready     (bank_wb_ready[2]),
    .wb_nobuf     (bank_wb_nobuf[2]),
    .wb_addr      (bank_wb_addr[2]),
    .wb_seq       (bank_wb_seq[2]),
    .wb_data      (bank_wb_data[2]),
    .idle         (bank_idle[2]),
    .l2f_in       (bank_fill[1]),
    .l2f_out      (bank_fill[2]),
    .mbist_start  (mbist_start[2]),
    .mbist_done   (bank_mbist_done[2]),
    .mbist_fail   (bank_mbist_fail[2*MACROS +: MACROS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2*CHAINS_PER_BANK +: CHAINS_PER_BANK]),
    .scan_out     (scan_out[2*CHAINS_PER_BANK +: CHAINS_PER_BANK])
  );
  wmu_bank u_bank_w3 (
    .clk          (bank_clk[3]),
    .rst_n        (bank_rst_n[3]),
    .in_valid     (bank_in_valid[3]),
    .in_snoop     (bank_in_snoop[3]),
    .in_op        (bank_in_op[3]),
    .in_aop       (bank_in_aop[3]),
    .in_quarter   (bank_in_quarter[3]),
    .in_addr      (bank_in_addr[3]),
    .in_id        (bank_in_id[3]),
    .in_data      (bank_in_data[3]),
    .in_mask      (bank_in_mask[3]),
    .in_req_credit(bank_req_credit[3]),
    .in_snp_credit(bank_snp_credit[3]),
    .rsp_valid    (bank_rsp_valid[3]),
    .rsp_ready    (bank_rsp_ready[3]),
    .rsp_id       (bank_rsp_id[3]),
    .rsp_seq      (bank_rsp_seq[3]),
    .rsp_data     (bank_rsp_data[3]),
    .wb_valid     (bank_wb_valid[3]),
    .wb_ready     (bank_wb_ready[3]),
    .wb_nobuf     (bank_wb_nobuf[3]),
    .wb_addr      (bank_wb_addr[3]),
    .wb_seq       (bank_wb_seq[3]),
    .wb_data      (bank_wb_data[3]),
    .idle         (bank_idle[3]),
    .l2f_in       (bank_fill[2]),
    .l2f_out      (bank_fill[3]),
    .mbist_start  (mbist_start[3]),
    .mbist_done   (bank_mbist_done[3]),
    .mbist_fail   (bank_mbist_fail[3*MACROS +: MACROS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3*CHAINS_PER_BANK +: CHAINS_PER_BANK]),
    .scan_out     (scan_out[3*CHAINS_PER_BANK +: CHAINS_PER_BANK])
  );
  wmu_bank u_bank_e0 (
    .clk          (bank_clk[4]),
    .rst_n        (bank_rst_n[4]),
    .in_valid     (bank_in_valid[4]),
    .in_snoop     (bank_in_snoop[4]),
    .in_op        (bank_in_op[4]),
    .in_aop       (bank_in_aop[4]),
    .in_quarter   (bank_in_quarter[4]),
    .in_addr      (bank_in_addr[4]),
    .in_id        (bank_in_id[4]),
    .in_data      (bank_in_data[4]),
    .in_mask      (bank_in_mask[4]),
    .in_req_credit(bank_req_credit[4]),
    .in_snp_credit(bank_snp_credit[4]),
    .rsp_valid    (bank_rsp_valid[4]),
    .rsp_ready    (bank_rsp_ready[4]),
    .rsp_id       (bank_rsp_id[4]),
    .rsp_seq      (bank_rsp_seq[4]),
    .rsp_data     (bank_rsp_data[4]),
    .wb_valid     (bank_wb_valid[4]),
    .wb_ready     (bank_wb_ready[4]),
    .wb_nobuf     (bank_wb_nobuf[4]),
    .wb_addr      (bank_wb_addr[4]),
    .wb_seq       (bank_wb_seq[4]),
    .wb_data      (bank_wb_data[4]),
    .idle         (bank_idle[4]),
    .l2f_in       (l2f_e_in),
    .l2f_out      (bank_fill[4]),
    .mbist_start  (mbist_start[4]),
    .mbist_done   (bank_mbist_done[4]),
    .mbist_fail   (bank_mbist_fail[4*MACROS +: MACROS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[4*CHAINS_PER_BANK +: CHAINS_PER_BANK]),
    .scan_out     (scan_out[4*CHAINS_PER_BANK +: CHAINS_PER_BANK])
  );
  wmu_bank u_bank_e1 (
    .clk          (bank_clk[5]),
    .rst_n        (bank_rst_n[5]),
    .in_valid     (bank_in_valid[5]),
    .in_snoop     (bank_in_snoop[5]),
    .in_op        (bank_in_op[5]),
    .in_aop       (bank_in_aop[5]),
    .in_quarter   (bank_in_quarter[5]),
    .in_addr      (bank_in_addr[5]),
    .in_id        (bank_in_id[5]),
    .in_data      (bank_in_data[5]),
    .in_mask      (bank_in_mask[5]),
    .in_req_credit(bank_req_credit[5]),
    .in_snp_credit(bank_snp_credit[5]),
    .rsp_valid    (bank_rsp_valid[5]),
    .rsp_ready    (bank_rsp_ready[5]),
    .rsp_id       (bank_rsp_id[5]),
    .rsp_seq      (bank_rsp_seq[5]),
    .rsp_data     (bank_rsp_data[5]),
    .wb_valid     (bank_wb_valid[5]),
    .wb_ready     (bank_wb_ready[5]),
    .wb_nobuf     (bank_wb_nobuf[5]),
    .wb_addr      (bank_wb_addr[5]),
    .wb_seq       (bank_wb_seq[5]),
    .wb_data      (bank_wb_data[5]),
    .idle         (bank_idle[5]),
    .l2f_in       (bank_fill[4]),
    .l2f_out      (bank_fill[5]),
    .mbist_start  (mbist_start[5]),
    .mbist_done   (bank_mbist_done[5]),
    .mbist_fail   (bank_mbist_fail[5*MACROS +: MACROS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5*CHAINS_PER_BANK +: CHAINS_PER_BANK]),
    .scan_out     (scan_out[5*CHAINS_PER_BANK +: CHAINS_PER_BANK])
  );
  wmu_bank u_bank_e2 (
    .clk          (bank_clk[6]),
    .rst_n        (bank_rst_n[6]),
    .in_valid     (bank_in_valid[6]),
    .in_snoop     (bank_in_snoop[6]),
    .in_op        (bank_in_op[6]),
    .in_aop       (bank_in_aop[6]),
    .in_quarter   (bank_in_quarter[6]),
    .in_addr      (bank_in_addr[6]),
    .in_id        (bank_in_id[6]),
    .in_data      (bank_in_data[6]),
    .in_mask      (bank_in_mask[6]),
    .in_req_credit(bank_req_credit[6]),
    .in_snp_credit(bank_snp_credit[6]),
    .rsp_valid    (bank_rsp_valid[6]),
    .rsp_ready    (bank_rsp_ready[6]),
    .rsp_id       (bank_rsp_id[6]),
    .rsp_seq      (bank_rsp_seq[6]),
    .rsp_data     (bank_rsp_data[6]),
    .wb_valid     (bank_wb_valid[6]),
    .wb_ready     (bank_wb_ready[6]),
    .wb_nobuf     (bank_wb_nobuf[6]),
    .wb_addr      (bank_wb_addr[6]),
    .wb_seq       (bank_wb_seq[6]),
    .wb_data      (bank_wb_data[6]),
    .idle         (bank_idle[6]),
    .l2f_in       (bank_fill[5]),
    .l2f_out      (bank_fill[6]),
    .mbist_start  (mbist_start[6]),
    .mbist_done   (bank_mbist_done[6]),
    .mbist_fail   (bank_mbist_fail[6*MACROS +: MACROS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[6*CHAINS_PER_BANK +: CHAINS_PER_BANK]),
    .scan_out     (scan_out[6*CHAINS_PER_BANK +: CHAINS_PER_BANK])
  );
  wmu_bank u_bank_e3 (
    .clk          (bank_clk[7]),
    .rst_n        (bank_rst_n[7]),
    .in_valid     (bank_in_valid[7]),
    .in_snoop     (bank_in_snoop[7]),
    .in_op        (bank_in_op[7]),
    .in_aop       (bank_in_aop[7]),
    .in_quarter   (bank_in_quarter[7]),
    .in_addr      (bank_in_addr[7]),
    .in_id        (bank_in_id[7]),
    .in_data      (bank_in_data[7]),
    .in_mask      (bank_in_mask[7]),
    .in_req_credit(bank_req_credit[7]),
    .in_snp_credit(bank_snp_credit[7]),
    .rsp_valid    (bank_rsp_valid[7]),
    .rsp_ready    (bank_rsp_ready[7]),
    .rsp_id       (bank_rsp_id[7]),
    .rsp_seq      (bank_rsp_seq[7]),
    .rsp_data     (bank_rsp_data[7]),
    .wb_valid     (bank_wb_valid[7]),
    .wb_ready     (bank_wb_ready[7]),
    .wb_nobuf     (bank_wb_nobuf[7]),
    .wb_addr      (bank_wb_addr[7]),
    .wb_seq       (bank_wb_seq[7]),
    .wb_data      (bank_wb_data[7]),
    .idle         (bank_idle[7]),
    .l2f_in       (bank_fill[6]),
    .l2f_out      (bank_fill[7]),
    .mbist_start  (mbist_start[7]),
    .mbist_done   (bank_mbist_done[7]),
    .mbist_fail   (bank_mbist_fail[7*MACROS +: MACROS]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7*CHAINS_PER_BANK +: CHAINS_PER_BANK]),
    .scan_out     (scan_out[7*CHAINS_PER_BANK +: CHAINS_PER_BANK])
  );
  // Fill bus out of the south end of each column
  assign l2f_w_out = bank_fill[3];
  assign l2f_e_out = bank_fill[7];

  assign scan_out[CHAINS-1:BANK_CHAINS] = '0;

  // Result and writeback senders
  wmu_rsp_tx u_rsp_tx (
    .clk        (top_clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .bank_valid (bank_rsp_valid),
    .bank_ready (bank_rsp_ready),
    .bank_id    (bank_rsp_id),
    .bank_seq   (bank_rsp_seq),
    .bank_data  (bank_rsp_data),
    .link_enable(link_enable),
    .active_in  (rsp_active_in),
    .active_out (rsp_active_out),
    .rsp_valid  (rsp_valid),
    .rsp_link   (rsp_link),
    .rsp_id     (rsp_id),
    .rsp_seq    (rsp_seq),
    .rsp_data   (rsp_data),
    .rsp_credit (rsp_credit),
    .empty      (results_empty)
  );

  wmu_wb_tx u_wb_tx (
    .clk            (top_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .bank_valid     (bank_wb_valid),
    .bank_ready     (bank_wb_ready),
    .bank_nobuf     (bank_wb_nobuf),
    .bank_addr      (bank_wb_addr),
    .bank_seq       (bank_wb_seq),
    .bank_data      (bank_wb_data),
    .link_enable    (link_enable),
    .wb_active_in   (wb_active_in),
    .wb_active_out  (wb_active_out),
    .snp_active_seen(snoop_active_seen),
    .snp_active_out (snp_active_out),
    .wb_valid       (wb_valid),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .wb_credit      (wb_credit),
    .snp_cmp_valid  (snp_cmp_valid),
    .snp_cmp_addr   (snp_cmp_addr),
    .snp_cmp_seq    (snp_cmp_seq),
    .snp_cmp_nobuf  (snp_cmp_nobuf),
    .snp_cmp_credit (snp_cmp_credit),
    .empty          (writebacks_empty)
  );

  // TAP and MBIST
  wmu_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_ctrl  (mbist_ctrl),
    .mbist_status(mbist_status)
  );

  wmu_mbist_ctl u_mbist_ctl (
    .clk         (top_clk),
    .bank_clk    (bank_clk),
    .tck         (tck),
    .mbist_ctrl  (mbist_ctrl),
    .mbist_start (mbist_start),
    .bank_done   (bank_mbist_done),
    .bank_fail   (bank_mbist_fail),
    .mbist_status(mbist_status)
  );

endmodule
