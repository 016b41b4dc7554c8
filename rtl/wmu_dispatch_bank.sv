// Dispatch decision and credit counters of one bank. The dispatcher's slice beside the bank and
// the two pop copies beside the queues each hold one of these per bank, fed by the same head
// targets and credit pulses, so they take the same decision in every cycle. A credit pulse can be
// spent in the cycle it arrives. The snoop pop copy is built without the request side.
module wmu_dispatch_bank
  import wmu_pkg::*;
#(
  parameter bit REQUESTS = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hold_snoops,
  input  logic snoop_target,
  input  logic snoop_credit,

  // Request side, unused in the snoop pop copy
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic hold_requests,
  input  logic request_target_0,
  input  logic request_target_1,
  input  logic request_credit,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic select_request_0,
  output logic select_request_1,
  output logic select_snoop,
  output logic full
);

  localparam logic [1:0] REQUEST_CREDITS = 2'(INGRESS_DEPTH);
  localparam logic [1:0] SNOOP_CREDITS = 2'(SNOOP_DEPTH);

  logic       want_snoop;
  logic [1:0] snoop_count;

  // Snoops go first, because the bank's input takes one flit per cycle
  assign want_snoop = snoop_target & ~hold_snoops;
  assign select_snoop = want_snoop & ((snoop_count != 2'd0) | snoop_credit);

  // Kept, so that synthesis never shares a register between a slice and a copy placed apart
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_count <= '0;
    end else begin
      snoop_count <= snoop_count + {1'b0, snoop_credit} - {1'b0, select_snoop};
    end
  end

  if (REQUESTS) begin : g_requests
    logic       want_0;
    logic       want_1;
    logic       request_open;
    logic       contested;
    logic       link_1_first;
    logic [1:0] request_count;

    // Request grants
    assign want_0 = request_target_0 & ~hold_requests;
    assign want_1 = request_target_1 & ~hold_requests;
    assign request_open = ((request_count != 2'd0) | request_credit) & ~select_snoop;
    assign select_request_0 = want_0 & request_open & (~want_1 | ~link_1_first);
    assign select_request_1 = want_1 & request_open & (~want_0 | link_1_first);
    assign contested = want_0 & want_1 & request_open;

    // Link priority turns over after every contested grant
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_1_first <= 1'b0;
      end else if (contested) begin
        link_1_first <= ~link_1_first;
      end
    end

    // Request credits, empty until the bank finishes its sweep
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_count <= '0;
      end else begin
        request_count <= request_count
                         + {1'b0, request_credit}
                         - {1'b0, select_request_0 | select_request_1};
      end
    end

    assign full = (request_count == REQUEST_CREDITS) & (snoop_count == SNOOP_CREDITS);
  end else begin : g_no_requests
    assign select_request_0 = 1'b0;
    assign select_request_1 = 1'b0;
    assign full = snoop_count == SNOOP_CREDITS;
  end

endmodule
