// Result link sender. Each lane grants one bank of its half-column at a time from a register,
// takes the result into its lane register, and moves it into the port register when a credit is
// in hand. A grant is given only when the lane register will be free or moving on in the next
// cycle. A result that moves in the cycle its link goes down stays in the port register until
// the link is up again and a credit comes back.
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
  input  logic                             link_enable,
  input  logic                             active_in,
  output logic                             active_out,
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

  // Link state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_out <= 1'b0;
    end else begin
      active_out <= link_enable;
    end
  end

  assign up_next = link_enable & active_out & active_in;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // Lane 0 serves banks 0, 1, 4 and 5, lane 1 banks 2, 3, 6 and 7
    localparam int BANK_A = 2 * lane;
    localparam int BANK_B = 2 * lane + 1;
    localparam int BANK_C = 2 * lane + 4;
    localparam int BANK_D = 2 * lane + 5;

    logic [3:0]        offered;
    logic [3:0]        request;
    logic [3:0]        grant;
    logic [3:0]        granted;
    logic              taken;
    logic [LANE_W-1:0] chosen;
    logic              valid;
    logic              valid_next;
    logic [LANE_W-1:0] flit;
    logic              lane_clk;
    logic              available;
    logic              available_next;
    logic              launch;
    logic              retry;
    logic              sent;
    logic              held;
    logic              held_next;
    logic              free_next;
    logic              port_valid;
    logic [LANE_W-1:0] port_flit;
    logic              port_clk;

    assign offered = {bank_valid[BANK_D], bank_valid[BANK_C], bank_valid[BANK_B], bank_valid[BANK_A]};

    // Transfer from the granted bank
    assign taken = (granted & offered) != 4'd0;

    assign chosen = ({LANE_W{granted[0]}} & {bank_id[BANK_A], bank_seq[BANK_A], bank_data[BANK_A]})
                  | ({LANE_W{granted[1]}} & {bank_id[BANK_B], bank_seq[BANK_B], bank_data[BANK_B]})
                  | ({LANE_W{granted[2]}} & {bank_id[BANK_C], bank_seq[BANK_C], bank_data[BANK_C]})
                  | ({LANE_W{granted[3]}} & {bank_id[BANK_D], bank_seq[BANK_D], bank_data[BANK_D]});

    // Lane register
    wmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (taken),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      flit <= chosen;
    end

    // Move into the port register
    assign launch = valid & ~held & available;
    assign retry = held & available;
    assign sent = (launch | retry) & up_next;
    assign held_next = (held | launch) & ~sent;
    assign valid_next = (valid & ~launch) | taken;

    wmu_top_tx_credit u_credit (
      .clk           (clk),
      .rst_n         (rst_n),
      .up_next       (up_next),
      .credit        (rsp_credit[lane]),
      .send          (sent),
      .available     (available),
      .available_next(available_next)
    );

    wmu_clock_gate u_port_gate (
      .clk      (clk),
      .enable   (launch),
      .scan_en  (scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_flit <= flit;
    end

    // Grant for the next cycle
    assign free_next = ~valid_next | (~held_next & available_next);
    assign request = offered & {4{free_next}};

    wmu_top_arbiter u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request),
      .grant  (grant)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted <= 4'd0;
        valid <= 1'b0;
        held <= 1'b0;
        port_valid <= 1'b0;
      end else begin
        granted <= grant;
        valid <= valid_next;
        held <= held_next;
        port_valid <= sent;
      end
    end

    assign bank_ready[BANK_A] = granted[0];
    assign bank_ready[BANK_B] = granted[1];
    assign bank_ready[BANK_C] = granted[2];
    assign bank_ready[BANK_D] = granted[3];

    // Port
    assign lane_busy[lane] = valid | held;
    assign rsp_valid[lane] = port_valid;
    assign rsp_link[lane] = port_flit[LANE_W-1];
    assign rsp_id[lane*ID_W +: ID_W] = port_flit[SEQ_W+QUARTER_W +: ID_W];
    assign rsp_seq[lane*SEQ_W +: SEQ_W] = port_flit[QUARTER_W +: SEQ_W];
    assign rsp_data[lane*QUARTER_W +: QUARTER_W] = port_flit[0 +: QUARTER_W];
  end

  assign empty = lane_busy == 2'b00;

endmodule
