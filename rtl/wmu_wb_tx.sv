// Writeback and completion sender. Each half-column has a round-robin arbiter into its own
// register, and the two registers take turns onto the writeback and completion links. A merged
// line needs a credit on both links and leaves on both in the same cycle. A no-buffer completion
// needs only a completion credit, so it can pass a line that waits for a writeback credit.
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
  input  logic                          link_active,
  input  logic                          wb_active_in,
  input  logic                          snp_active_in,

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

  logic                   writeback_ok;
  logic                   completion_ok;
  logic [1:0]             half_valid;
  logic [1:0][FLIT_W-1:0] half_flit;
  logic [1:0]             eligible;
  logic [1:0]             send;
  logic                   south_first;
  logic [FLIT_W-1:0]      out_flit;

  for (genvar half = 0; half < 2; half++) begin : g_half
    // The north half is banks 0, 1, 4 and 5, the south half banks 2, 3, 6 and 7
    localparam int BANK_A = 2 * half;
    localparam int BANK_B = 2 * half + 1;
    localparam int BANK_C = 2 * half + 4;
    localparam int BANK_D = 2 * half + 5;

    logic              valid;
    logic [3:0]        request;
    logic [3:0]        grant;
    logic              taken;
    logic [FLIT_W-1:0] chosen;
    logic [FLIT_W-1:0] flit;
    logic              half_clk;

    // Arbitration into a free register
    assign request = {bank_valid[BANK_D], bank_valid[BANK_C], bank_valid[BANK_B], bank_valid[BANK_A]}
                   & {4{~valid | send[half]}};

    wmu_top_arbiter u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request),
      .grant  (grant)
    );

    assign bank_ready[BANK_A] = grant[0];
    assign bank_ready[BANK_B] = grant[1];
    assign bank_ready[BANK_C] = grant[2];
    assign bank_ready[BANK_D] = grant[3];
    assign taken = grant != 4'd0;

    assign chosen = ({FLIT_W{grant[0]}} & {bank_nobuf[BANK_A], bank_addr[BANK_A], bank_seq[BANK_A], bank_data[BANK_A]})
                  | ({FLIT_W{grant[1]}} & {bank_nobuf[BANK_B], bank_addr[BANK_B], bank_seq[BANK_B], bank_data[BANK_B]})
                  | ({FLIT_W{grant[2]}} & {bank_nobuf[BANK_C], bank_addr[BANK_C], bank_seq[BANK_C], bank_data[BANK_C]})
                  | ({FLIT_W{grant[3]}} & {bank_nobuf[BANK_D], bank_addr[BANK_D], bank_seq[BANK_D], bank_data[BANK_D]});

    // Half register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= (valid & ~send[half]) | taken;
      end
    end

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
    assign half_flit[half] = flit;
    assign eligible[half] = valid & completion_ok & (flit[NOBUF_BIT] | writeback_ok);
  end

  // The halves alternate when both can go
  assign send[0] = eligible[0] & (~eligible[1] | ~south_first);
  assign send[1] = eligible[1] & (~eligible[0] | south_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_first <= 1'b0;
    end else if (eligible == 2'b11) begin
      south_first <= ~south_first;
    end
  end

  // Ports
  assign out_flit = send[1] ? half_flit[1] : half_flit[0];

  assign snp_cmp_valid = send != 2'b00;
  assign wb_valid = snp_cmp_valid & ~out_flit[NOBUF_BIT];
  assign wb_addr = out_flit[ADDR_LSB +: ADDR_W];
  assign wb_data = out_flit[DATA_LSB +: DATA_W];
  assign snp_cmp_addr = out_flit[ADDR_LSB +: ADDR_W];
  assign snp_cmp_seq = out_flit[SEQ_LSB +: SEQ_W];
  assign snp_cmp_nobuf = out_flit[NOBUF_BIT];

  // Credits
  wmu_top_tx_credit u_writeback_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .up_next(link_active & wb_active_in),
    .credit (wb_credit),
    .send   (wb_valid),
    .send_ok(writeback_ok)
  );

  wmu_top_tx_credit u_completion_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .up_next(link_active & snp_active_in),
    .credit (snp_cmp_credit),
    .send   (snp_cmp_valid),
    .send_ok(completion_ok)
  );

  assign empty = half_valid == 2'b00;

endmodule
