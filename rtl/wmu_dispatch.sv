// Dispatcher at mid-spine. Each cycle it sends the snoop head and the two request heads to their
// banks where credits allow, with at most one input per bank, a snoop ahead of a request for the
// same bank, and the links taking turns when both want one bank. A credit pulse can be spent
// in the cycle it arrives. The decisions are made per bank and kept a few gates deep, because the
// selects drive the bank input muxes with no register before the bank.
module wmu_dispatch
  import wmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Queue heads
  input  logic [1:0]       request_valid,
  input  logic [BANKS-1:0] request_bank_0,
  input  logic [BANKS-1:0] request_bank_1,
  input  logic             snoop_valid,
  input  logic [BANKS-1:0] snoop_bank,
  output logic [1:0]       request_pop,
  output logic             snoop_pop,

  // Configuration sequence
  input  logic             hold_requests,
  input  logic             hold_snoops,
  output logic             credits_full,

  // Banks
  input  logic [BANKS-1:0] bank_req_credit,
  input  logic [BANKS-1:0] bank_snp_credit,
  output logic [BANKS-1:0] select_request_0,
  output logic [BANKS-1:0] select_request_1,
  output logic [BANKS-1:0] select_snoop
);

  localparam logic [1:0] REQUEST_CREDITS = 2'(INGRESS_DEPTH);
  localparam logic [1:0] SNOOP_CREDITS = 2'(SNOOP_DEPTH);

  logic [BANKS-1:0][1:0] request_count;
  logic [BANKS-1:0][1:0] snoop_count;
  logic [BANKS-1:0]      want_0;
  logic [BANKS-1:0]      want_1;
  logic [BANKS-1:0]      want_snoop;
  logic [BANKS-1:0]      request_open;
  logic [BANKS-1:0]      contested;
  logic                  link_1_first;

  // Grants
  assign want_0 = {BANKS{request_valid[0] & ~hold_requests}} & request_bank_0;
  assign want_1 = {BANKS{request_valid[1] & ~hold_requests}} & request_bank_1;
  assign want_snoop = {BANKS{snoop_valid & ~hold_snoops}} & snoop_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign select_snoop[bank] = want_snoop[bank] & ((snoop_count[bank] != 2'd0) | bank_snp_credit[bank]);
    assign request_open[bank] = ((request_count[bank] != 2'd0) | bank_req_credit[bank]) & ~select_snoop[bank];
    assign select_request_0[bank] = want_0[bank] & request_open[bank] & (~want_1[bank] | ~link_1_first);
    assign select_request_1[bank] = want_1[bank] & request_open[bank] & (~want_0[bank] | link_1_first);
    assign contested[bank] = want_0[bank] & want_1[bank] & request_open[bank];
  end

  assign request_pop = {|select_request_1, |select_request_0};
  assign snoop_pop = |select_snoop;

  // Link priority turns over after every contested grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_1_first <= 1'b0;
    end else if (contested != '0) begin
      link_1_first <= ~link_1_first;
    end
  end

  // Credit counters, empty until the banks finish their sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
      snoop_count <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        request_count[bank] <= request_count[bank]
                               + {1'b0, bank_req_credit[bank]}
                               - {1'b0, select_request_0[bank] | select_request_1[bank]};
        snoop_count[bank] <= snoop_count[bank]
                             + {1'b0, bank_snp_credit[bank]}
                             - {1'b0, select_snoop[bank]};
      end
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      credits_full = credits_full & (request_count[bank] == REQUEST_CREDITS) & (snoop_count[bank] == SNOOP_CREDITS);
    end
  end

endmodule
