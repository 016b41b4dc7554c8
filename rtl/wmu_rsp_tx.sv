// Result link sender. Each bank's rsp_valid is registered beside its pins, and each lane grants
// one bank of its half-column at a time from those registers, so a grant can name a bank whose
// flit has just left. The lane register takes the granted bank's outputs in every granted cycle,
// and the registered valid of the next cycle says whether a flit really moved. A grant is given
// only when the lane register is sure to be free or moving into the port register.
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

  logic             active_seen;
  logic             up_next;
  logic [BANKS-1:0] valid_seen;
  logic [1:0]       lane_busy;

  // Link state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_seen <= 1'b0;
    end else begin
      active_seen <= active_in;
    end
  end

  // Kept apart from the other links' active outputs, which load the same value
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_out <= 1'b0;
    end else begin
      active_out <= link_enable;
    end
  end

  assign up_next = link_enable & active_out & active_seen;

  // Bank valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= '0;
    end else begin
      valid_seen <= bank_valid;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // Lane 0 serves banks 0, 1, 4 and 5, lane 1 banks 2, 3, 6 and 7
    localparam int BANK_A = 2 * lane;
    localparam int BANK_B = 2 * lane + 1;
    localparam int BANK_C = 2 * lane + 4;
    localparam int BANK_D = 2 * lane + 5;

    logic [3:0]        offered;
    logic [3:0]        sure;
    logic [3:0]        request;
    logic [3:0]        grant;
    logic [3:0]        granted;
    logic [3:0]        captured;
    logic              filling;
    logic              confirmed;
    logic [LANE_W-1:0] chosen;
    (* keep *) logic [LANE_W-1:0] north_pair;
    (* keep *) logic [LANE_W-1:0] south_pair;
    logic              kept;
    logic              kept_next;
    logic              valid;
    logic              occupied_next;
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

    assign offered = {valid_seen[BANK_D], valid_seen[BANK_C], valid_seen[BANK_B], valid_seen[BANK_A]};

    // Transfer from the granted bank. A flit moved in the last cycle if that bank's valid was
    // high with its ready.
    assign filling = granted != 4'd0;
    assign confirmed = (captured & offered) != 4'd0;
    assign valid = kept | confirmed;

    // Each row's two banks are merged beside their pins, so that only one lane width crosses
    // between the rows. The kept nets stop synthesis from folding the four inputs into one mux.
    assign north_pair = ({LANE_W{granted[0]}} & {bank_id[BANK_A], bank_seq[BANK_A], bank_data[BANK_A]})
                      | ({LANE_W{granted[2]}} & {bank_id[BANK_C], bank_seq[BANK_C], bank_data[BANK_C]});
    assign south_pair = ({LANE_W{granted[1]}} & {bank_id[BANK_B], bank_seq[BANK_B], bank_data[BANK_B]})
                      | ({LANE_W{granted[3]}} & {bank_id[BANK_D], bank_seq[BANK_D], bank_data[BANK_D]});
    assign chosen = north_pair | south_pair;

    // Lane register
    wmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (filling),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      flit <= chosen;
    end

    // Move into the port register. A result that moves as its link goes down waits there until
    // the link is up again and a credit comes back.
    assign launch = valid & ~held & available;
    assign retry = held & available;
    assign sent = (launch | retry) & up_next;
    assign held_next = (held | launch) & ~sent;
    assign kept_next = valid & ~launch;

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

    // Grant for the next cycle. A flit taken under the present grant is assumed to arrive.
    assign occupied_next = kept_next | filling;
    assign free_next = ~occupied_next | (~held_next & available_next);

    // A bank that has not been granted in this or the last cycle is sure to still hold the flit
    // that its registered valid shows. Such banks go first. A bank granted just before may have
    // its next result ready, so it is granted by guess when no other bank is sure, to keep one
    // bank's run of atomics at one result per cycle.
    assign sure = offered & ~granted & ~captured;
    assign request = ((sure != 4'd0) ? sure : offered) & {4{free_next}};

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
        kept <= 1'b0;
        held <= 1'b0;
        port_valid <= 1'b0;
      end else begin
        granted <= grant;
        captured <= granted;
        kept <= kept_next;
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
