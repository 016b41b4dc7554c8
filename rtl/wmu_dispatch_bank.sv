// Dispatch decision and credit counters of one bank. The dispatcher's slice beside the bank and
// the pop copies beside the queues each hold one of these per bank, fed by the same head
// targets and credit pulses, so they take the same decision in every cycle. A credit pulse can be
// spent in the cycle it arrives, but it comes late from the bank. Every decision and count is
// therefore worked out from registers for each value of the two pulses, and the pulses pick one
// in the last gates. The snoop pop copies are built without the request side.
module wmu_dispatch_bank
  import wmu_pkg::*;
#(
  parameter bit REQUESTS = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold_snoops,
  input  logic       snoop_target,
  input  logic       snoop_credit,

  // Request side, unused in the snoop pop copy
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       hold_requests,
  input  logic       request_target_0,
  input  logic       request_target_1,
  input  logic       request_credit,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic       select_request_0,
  output logic       select_request_1,
  output logic       select_snoop,

  // The snoop decision without and with the snoop pulse
  output logic [1:0] snoop_choice,
  output logic       full
);

  localparam logic [1:0] REQUEST_CREDITS = 2'(INGRESS_DEPTH);
  localparam logic [1:0] SNOOP_CREDITS = 2'(SNOOP_DEPTH);

  logic                       want_snoop;
  logic [1:0]                 snoop_count;
  logic [1:0]                 snoop_count_next;
  (* keep *) logic [1:0]      snoop_ready;
  (* keep *) logic [1:0][1:0] snoop_count_choice;

  // Snoops go first, because the bank's input takes one flit per cycle
  assign want_snoop = snoop_target & ~hold_snoops;

  // Snoop choices, by pulse
  assign snoop_ready[0] = want_snoop & (snoop_count != 2'd0);
  assign snoop_ready[1] = want_snoop;
  assign snoop_count_choice[0] = snoop_count - {1'b0, snoop_ready[0]};
  assign snoop_count_choice[1] = snoop_count + 2'd1 - {1'b0, snoop_ready[1]};

  // The picks are AND-OR terms, because synthesis would fold a mux back into the counters' adders
  assign snoop_choice = snoop_ready;
  assign select_snoop = (snoop_credit & snoop_ready[1]) | (~snoop_credit & snoop_ready[0]);
  assign snoop_count_next = ({2{snoop_credit}} & snoop_count_choice[1])
                            | ({2{~snoop_credit}} & snoop_count_choice[0]);

  // Kept, so that synthesis never shares a register between a slice and a copy placed apart
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_count <= '0;
    end else begin
      snoop_count <= snoop_count_next;
    end
  end

  if (REQUESTS) begin : g_requests
    logic       want_0;
    logic       want_1;
    logic       link_1_first;
    logic       link_1_first_next;
    logic [1:0] request_count;
    logic [1:0] request_count_next;
    logic [3:0] pulses;

    // Choices by {request pulse, snoop pulse}, the count's by bit
    (* keep *) logic [3:0]      choice_0;
    (* keep *) logic [3:0]      choice_1;
    (* keep *) logic [3:0]      priority_choice;
    (* keep *) logic [1:0][3:0] count_choice;

    assign want_0 = request_target_0 & ~hold_requests;
    assign want_1 = request_target_1 & ~hold_requests;

    for (genvar choice = 0; choice < 4; choice++) begin : g_choice
      localparam int REQUEST_PULSE = choice / 2;
      localparam int SNOOP_PULSE = choice % 2;

      logic       open;
      logic       contested;
      logic [1:0] count;

      assign open = ((request_count != 2'd0) | (REQUEST_PULSE != 0)) & ~snoop_ready[SNOOP_PULSE];
      assign choice_0[choice] = want_0 & open & (~want_1 | ~link_1_first);
      assign choice_1[choice] = want_1 & open & (~want_0 | link_1_first);
      assign contested = want_0 & want_1 & open;

      // Link priority turns over after every contested grant
      assign priority_choice[choice] = link_1_first ^ contested;
      assign count = request_count
                     + 2'(REQUEST_PULSE)
                     - {1'b0, choice_0[choice] | choice_1[choice]};
      assign count_choice[0][choice] = count[0];
      assign count_choice[1][choice] = count[1];
    end

    // One pulse case is true, and it picks
    assign pulses[0] = ~request_credit & ~snoop_credit;
    assign pulses[1] = ~request_credit & snoop_credit;
    assign pulses[2] = request_credit & ~snoop_credit;
    assign pulses[3] = request_credit & snoop_credit;

    assign select_request_0 = |(pulses & choice_0);
    assign select_request_1 = |(pulses & choice_1);
    assign link_1_first_next = |(pulses & priority_choice);
    assign request_count_next[0] = |(pulses & count_choice[0]);
    assign request_count_next[1] = |(pulses & count_choice[1]);

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_1_first <= 1'b0;
      end else begin
        link_1_first <= link_1_first_next;
      end
    end

    // Request credits, empty until the bank finishes its sweep
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_count <= '0;
      end else begin
        request_count <= request_count_next;
      end
    end

    assign full = (request_count == REQUEST_CREDITS) & (snoop_count == SNOOP_CREDITS);

`ifdef WMU_DISPATCH_PROOF
    // Picks against the plain expressions of the grants, the priority and the count
    logic plain_open;
    logic plain_0;
    logic plain_1;

    assign plain_open = ((request_count != 2'd0) | request_credit) & ~select_snoop;
    assign plain_0 = want_0 & plain_open & (~want_1 | ~link_1_first);
    assign plain_1 = want_1 & plain_open & (~want_0 | link_1_first);

    always_comb begin
      assert (select_request_0 == plain_0);
      assert (select_request_1 == plain_1);
      assert (link_1_first_next == (link_1_first ^ (want_0 & want_1 & plain_open)));
      assert (request_count_next
              == request_count + {1'b0, request_credit} - {1'b0, plain_0 | plain_1});
    end
`endif
  end else begin : g_no_requests
    assign select_request_0 = 1'b0;
    assign select_request_1 = 1'b0;
    assign full = snoop_count == SNOOP_CREDITS;
  end

`ifdef WMU_DISPATCH_PROOF
  // Snoop pick against the plain expression
  always_comb begin
    assert (select_snoop == (want_snoop & ((snoop_count != 2'd0) | snoop_credit)));
    assert (snoop_count_next == snoop_count + {1'b0, snoop_credit} - {1'b0, select_snoop});
  end
`endif

endmodule
