// Result link sender. Each lane takes the results of one half-column through a round-robin
// arbiter into its register, which drives the lane's port. The flit leaves when the link is up
// and the lane holds a credit. Until then it waits, and the lane takes no new result.
module wmu_rsp_tx
  import wmu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Banks, in bank order
  input  logic [BANKS-1:0]                 bank_valid,
  output logic [BANKS-1:0]                 bank_ready,
  input  logic [BANKS-1:0][TAG_ID_W-1:0]   bank_id,
  input  logic [BANKS-1:0][SEQ_W-1:0]      bank_seq,
  input  logic [BANKS-1:0][QUARTER_W-1:0]  bank_data,

  // Result link
  input  logic                             link_active,
  input  logic                             active_in,
  output logic [1:0]                       rsp_valid,
  output logic [1:0]                       rsp_link,
  output logic [2*ID_W-1:0]                rsp_id,
  output logic [2*SEQ_W-1:0]               rsp_seq,
  output logic [2*QUARTER_W-1:0]           rsp_data,
  input  logic [1:0]                       rsp_credit,

  output logic                             empty
);

  localparam int LANE_W = TAG_ID_W + SEQ_W + QUARTER_W;

  logic       up_next;
  logic [1:0] lane_busy;

  assign up_next = link_active & active_in;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // Lane 0 serves banks 0, 1, 4 and 5, lane 1 banks 2, 3, 6 and 7
    localparam int BANK_A = 2 * lane;
    localparam int BANK_B = 2 * lane + 1;
    localparam int BANK_C = 2 * lane + 4;
    localparam int BANK_D = 2 * lane + 5;

    logic                valid;
    logic [3:0]          request;
    logic [3:0]          grant;
    logic                taken;
    logic                send_ok;
    logic                send;
    logic [LANE_W-1:0]   chosen;
    logic [LANE_W-1:0]   flit;
    logic                lane_clk;

    // Arbitration into a free register
    assign send = valid & send_ok;
    assign request = {bank_valid[BANK_D], bank_valid[BANK_C], bank_valid[BANK_B], bank_valid[BANK_A]}
                   & {4{~valid | send}};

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

    assign chosen = ({LANE_W{grant[0]}} & {bank_id[BANK_A], bank_seq[BANK_A], bank_data[BANK_A]})
                  | ({LANE_W{grant[1]}} & {bank_id[BANK_B], bank_seq[BANK_B], bank_data[BANK_B]})
                  | ({LANE_W{grant[2]}} & {bank_id[BANK_C], bank_seq[BANK_C], bank_data[BANK_C]})
                  | ({LANE_W{grant[3]}} & {bank_id[BANK_D], bank_seq[BANK_D], bank_data[BANK_D]});

    // Lane register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= (valid & ~send) | taken;
      end
    end

    wmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (taken),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      flit <= chosen;
    end

    // Credits
    wmu_top_tx_credit u_credit (
      .clk    (clk),
      .rst_n  (rst_n),
      .up_next(up_next),
      .credit (rsp_credit[lane]),
      .send   (send),
      .send_ok(send_ok)
    );

    // Port
    assign lane_busy[lane] = valid;
    assign rsp_valid[lane] = send;
    assign rsp_link[lane] = flit[LANE_W-1];
    assign rsp_id[lane*ID_W +: ID_W] = flit[SEQ_W+QUARTER_W +: ID_W];
    assign rsp_seq[lane*SEQ_W +: SEQ_W] = flit[QUARTER_W +: SEQ_W];
    assign rsp_data[lane*QUARTER_W +: QUARTER_W] = flit[0 +: QUARTER_W];
  end

  assign empty = lane_busy == 2'b00;

endmodule
