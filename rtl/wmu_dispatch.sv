// Dispatcher. Each cycle it sends the snoop head and the two request heads to their banks where
// credits allow, with at most one input per bank, a snoop ahead of a request for the same bank,
// and the links taking turns when both want one bank. The decision for a bank uses only that
// bank's credit pulses and registers, and each bank keeps its own counters and link priority,
// so the logic of a bank can sit beside its input pins. A credit pulse can be spent in the cycle
// it arrives.
module wmu_dispatch
  import wmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Queue head targets
  input  logic [BANKS-1:0] request_target_0,
  input  logic [BANKS-1:0] request_target_1,
  input  logic [BANKS-1:0] snoop_target,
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

  logic [BANKS-1:0] bank_full;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       want_0;
    logic       want_1;
    logic       want_snoop;
    logic       request_open;
    logic       contested;
    logic       link_1_first;
    logic [1:0] request_count;
    logic [1:0] snoop_count;

    // Grants
    assign want_0 = request_target_0[bank] & ~hold_requests;
    assign want_1 = request_target_1[bank] & ~hold_requests;
    assign want_snoop = snoop_target[bank] & ~hold_snoops;

    assign select_snoop[bank] = want_snoop & ((snoop_count != 2'd0) | bank_snp_credit[bank]);
    assign request_open = ((request_count != 2'd0) | bank_req_credit[bank]) & ~select_snoop[bank];
    assign select_request_0[bank] = want_0 & request_open & (~want_1 | ~link_1_first);
    assign select_request_1[bank] = want_1 & request_open & (~want_0 | link_1_first);
    assign contested = want_0 & want_1 & request_open;

    // Link priority turns over after every contested grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_1_first <= 1'b0;
      end else if (contested) begin
        link_1_first <= ~link_1_first;
      end
    end

    // Credit counters, empty until the bank finishes its sweep
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_count <= '0;
        snoop_count <= '0;
      end else begin
        request_count <= request_count
                         + {1'b0, bank_req_credit[bank]}
                         - {1'b0, select_request_0[bank] | select_request_1[bank]};
        snoop_count <= snoop_count
                       + {1'b0, bank_snp_credit[bank]}
                       - {1'b0, select_snoop[bank]};
      end
    end

    assign bank_full[bank] = (request_count == REQUEST_CREDITS) & (snoop_count == SNOOP_CREDITS);
  end

  assign request_pop = {|select_request_1, |select_request_0};
  assign snoop_pop = |select_snoop;
  assign credits_full = &bank_full;

endmodule
