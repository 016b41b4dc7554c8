// Writeback and completion sender. Each bank's wb_valid is registered beside its pins, and each
// half-column grants one bank at a time into its half register, only when those registers show
// that the bank still holds a flit. The two half registers take turns into the port register
// that drives both the writeback and the completion link. A merged line needs a credit on both
// links and leaves on both in the same cycle, while a no-buffer completion needs only a
// completion credit.
module wmu_wb_tx
  import wmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Banks, in bank order
  input  logic [BANKS-1:0]              bank_valid,
  output logic [BANKS-1:0]              bank_ready,
  input  logic [BANKS-1:0]              bank_nobuf,
  input  logic [BANKS-1:0][ADDR_W-1:0]  bank_addr,
  input  logic [BANKS-1:0][SEQ_W-1:0]   bank_seq,
  input  logic [BANKS-1:0][DATA_W-1:0]  bank_data,

  // Link states
  input  logic                          link_enable,
  input  logic                          wb_active_in,
  output logic                          wb_active_out,
  input  logic                          snp_active_seen,
  input  logic                          snp_active_out,

  // Writeback link
  output logic                          wb_valid,
  output logic [ADDR_W-1:0]             wb_addr,
  output logic [DATA_W-1:0]             wb_data,
  input  logic                          wb_credit,

  // Completions on the snoop link
  output logic                          snp_cmp_valid,
  output logic [ADDR_W-1:0]             snp_cmp_addr,
  output logic [SEQ_W-1:0]              snp_cmp_seq,
  output logic                          snp_cmp_nobuf,
  input  logic                          snp_cmp_credit,

  output logic                          empty
);

  localparam int DATA_LSB = 0;
  localparam int SEQ_LSB = DATA_LSB + DATA_W;
  localparam int ADDR_LSB = SEQ_LSB + SEQ_W;
  localparam int NOBUF_BIT = ADDR_LSB + ADDR_W;
  localparam int FLIT_W = NOBUF_BIT + 1;

  logic                   wb_active_seen;
  logic [BANKS-1:0]       valid_seen;
  logic                   writeback_up;
  logic                   completion_up;
  logic                   writeback_ok;
  logic                   writeback_ok_next;
  logic                   completion_ok;
  logic                   completion_ok_next;
  logic [1:0]             half_valid;
  logic [1:0]             half_valid_next;
  logic [1:0][FLIT_W-1:0] half_flit;
  logic [1:0]             eligible;
  logic [1:0]             launch;
  logic [1:0]             sure_next;
  logic [1:0]             free_next;
  logic                   south_first;
  logic                   south_first_next;
  logic                   retry;
  logic                   go;
  logic                   launch_nobuf;
  logic                   go_nobuf;
  logic                   sent;
  logic                   held;
  logic                   held_next;
  logic                   port_valid;
  logic                   port_line;
  logic [FLIT_W-1:0]      port_flit;
  logic                   port_clk;

  // Link states. The snoop link's active input is registered in its receiver.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_active_seen <= 1'b0;
    end else begin
      wb_active_seen <= wb_active_in;
    end
  end

  // Kept apart from the other links' active outputs, which load the same value
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_active_out <= 1'b0;
    end else begin
      wb_active_out <= link_enable;
    end
  end

  assign writeback_up = link_enable & wb_active_out & wb_active_seen;
  assign completion_up = link_enable & snp_active_out & snp_active_seen;

  // Bank valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= '0;
    end else begin
      valid_seen <= bank_valid;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    // The north half is banks 0, 1, 4 and 5, the south half banks 2, 3, 6 and 7
    localparam int BANK_A = 2 * half;
    localparam int BANK_B = 2 * half + 1;
    localparam int BANK_C = 2 * half + 4;
    localparam int BANK_D = 2 * half + 5;

    logic [3:0]        offered;
    logic [3:0]        sure;
    logic [3:0]        request;
    logic [3:0]        grant;
    logic [3:0]        granted;
    logic [3:0]        captured;
    logic              taken;
    logic [FLIT_W-1:0] chosen;
    (* keep *) logic [FLIT_W-1:0] north_pair;
    (* keep *) logic [FLIT_W-1:0] south_pair;
    logic              valid;
    logic [FLIT_W-1:0] flit;
    logic              half_clk;

    assign offered = {valid_seen[BANK_D], valid_seen[BANK_C], valid_seen[BANK_B], valid_seen[BANK_A]};

    // Transfer from the granted bank, which always holds a flit
    assign taken = granted != 4'd0;

    // Each row's two banks are merged beside their pins, so that only one flit width crosses
    // between the rows. The kept nets stop synthesis from folding the four inputs into one mux.
    assign north_pair = ({FLIT_W{granted[0]}} & {bank_nobuf[BANK_A], bank_addr[BANK_A], bank_seq[BANK_A], bank_data[BANK_A]})
                      | ({FLIT_W{granted[2]}} & {bank_nobuf[BANK_C], bank_addr[BANK_C], bank_seq[BANK_C], bank_data[BANK_C]});
    assign south_pair = ({FLIT_W{granted[1]}} & {bank_nobuf[BANK_B], bank_addr[BANK_B], bank_seq[BANK_B], bank_data[BANK_B]})
                      | ({FLIT_W{granted[3]}} & {bank_nobuf[BANK_D], bank_addr[BANK_D], bank_seq[BANK_D], bank_data[BANK_D]});
    assign chosen = north_pair | south_pair;

    // Half register
    wmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (taken),
      .scan_en  (scan_en),
      .gated_clk(half_clk)
    );

    always_ff @(posedge half_clk) begin
      flit <= chosen;
    end

    assign half_valid[half] = valid;
    assign half_valid_next[half] = (valid & ~launch[half]) | taken;
    assign half_flit[half] = flit;
    assign eligible[half] = valid & ~held & completion_ok & (flit[NOBUF_BIT] | writeback_ok);

    // Grant for the next cycle. A registered valid is stale for a bank granted in this or the last
    // cycle, so such a bank waits. We do not guess here as the result sender does, because a bank
    // seldom has two writebacks queued and a wrong guess holds the half register for a cycle.
    assign sure = offered & ~granted & ~captured;
    assign request = sure & {4{free_next[half]}};

    wmu_top_arbiter u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request),
      .grant  (grant)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted <= 4'd0;
        captured <= 4'd0;
        valid <= 1'b0;
      end else begin
        granted <= grant;
        captured <= granted;
        valid <= half_valid_next[half];
      end
    end

    assign bank_ready[BANK_A] = granted[0];
    assign bank_ready[BANK_B] = granted[1];
    assign bank_ready[BANK_C] = granted[2];
    assign bank_ready[BANK_D] = granted[3];
  end

  // The halves alternate when both can go
  assign launch[0] = eligible[0] & (~eligible[1] | ~south_first);
  assign launch[1] = eligible[1] & (~eligible[0] | south_first);
  assign south_first_next = (eligible == 2'b11) ? ~south_first : south_first;

  // A flit that moves while its link goes down waits in the port register
  assign retry = held & completion_ok & (port_flit[NOBUF_BIT] | writeback_ok);
  assign go = (launch != 2'b00) | retry;
  assign launch_nobuf = launch[1] ? half_flit[1][NOBUF_BIT] : half_flit[0][NOBUF_BIT];
  assign go_nobuf = held ? port_flit[NOBUF_BIT] : launch_nobuf;
  assign sent = go & completion_up & (go_nobuf | writeback_up);
  assign held_next = (held | (launch != 2'b00)) & ~sent;

  // A half may be granted when its register is sure to be empty or moving on in the next cycle.
  // We count the other half as a rival whenever it holds a flit and require both credits, which
  // can only hold a grant back.
  for (genvar half = 0; half < 2; half++) begin : g_free
    assign sure_next[half] = half_valid_next[half] & ~held_next & completion_ok_next & writeback_ok_next
                           & (~half_valid_next[1-half] | (south_first_next == (half == 1)));
    assign free_next[half] = ~half_valid_next[half] | sure_next[half];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_first <= 1'b0;
      held <= 1'b0;
      port_valid <= 1'b0;
      port_line <= 1'b0;
    end else begin
      south_first <= south_first_next;
      held <= held_next;
      port_valid <= sent;
      port_line <= sent & ~go_nobuf;
    end
  end

  // Port register
  wmu_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (launch != 2'b00),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_flit <= half_flit[launch[1]];
  end

  assign snp_cmp_valid = port_valid;
  assign wb_valid = port_line;
  assign wb_addr = port_flit[ADDR_LSB +: ADDR_W];
  assign wb_data = port_flit[DATA_LSB +: DATA_W];
  assign snp_cmp_addr = port_flit[ADDR_LSB +: ADDR_W];
  assign snp_cmp_seq = port_flit[SEQ_LSB +: SEQ_W];
  assign snp_cmp_nobuf = port_flit[NOBUF_BIT];

  // Credits
  wmu_top_tx_credit u_writeback_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .up_next       (writeback_up),
    .credit        (wb_credit),
    .send          (sent & ~go_nobuf),
    .available     (writeback_ok),
    .available_next(writeback_ok_next)
  );

  wmu_top_tx_credit u_completion_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .up_next       (completion_up),
    .credit        (snp_cmp_credit),
    .send          (sent),
    .available     (completion_ok),
    .available_next(completion_ok_next)
  );

  assign empty = (half_valid == 2'b00) & ~held;

endmodule
