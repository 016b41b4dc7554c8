// Dispatcher. Each cycle it sends the snoop head and the two request heads to their banks where
// credits allow, with at most one input per bank, a snoop ahead of a request for the same bank,
// and the links taking turns when both want one bank. Each bank's slice keeps that bank's
// counters, link priority, hold and reset registers, so it can sit beside the bank's input pins.
// The queue pops come from copies of the same state beside the queues, each fed by its own copy
// of the head targets. The near copies pop the heads at the receivers, and the far copies the far
// heads and the far banks' targets, so no pop crosses the die twice. The assertions at the end,
// proved by induction, hold every copy equal to the slices.
module wmu_dispatch
  import wmu_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,

  // Queue head targets for the slices and for each pop copy
  input  logic [BANKS-1:0] request_target_0,
  input  logic [BANKS-1:0] request_target_1,
  input  logic [BANKS-1:0] snoop_target,
  input  logic [BANKS-1:0] request_copy_target_0,
  input  logic [BANKS-1:0] request_copy_target_1,
  input  logic [BANKS-1:0] request_copy_snoop_target,
  input  logic [BANKS-1:0] snoop_copy_target,
  input  logic [BANKS-1:0] request_far_target_0,
  input  logic [BANKS-1:0] request_far_target_1,
  input  logic [BANKS-1:0] request_far_snoop_target,
  input  logic [BANKS-1:0] snoop_far_target,
  output logic [1:0]       request_pop,
  output logic             snoop_pop,
  output logic [1:0]       request_far_pop,
  output logic             snoop_far_pop,

  // Configuration sequence
  input  logic             hold_requests_next,
  input  logic             hold_snoops_next,
  output logic             credits_full,

  // Banks
  input  logic [BANKS-1:0] bank_req_credit,
  input  logic [BANKS-1:0] bank_snp_credit,
  output logic [BANKS-1:0] select_request_0,
  output logic [BANKS-1:0] select_request_1,
  output logic [BANKS-1:0] select_snoop
);

  logic [BANKS-1:0] bank_full;

  // Bank slices
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic rst_n;
    logic hold_requests;
    logic hold_snoops;

    // Each slice has its own reset and hold registers, kept apart from synthesis. They load
    // the same values as the top's reset register and the configuration state.
    (* keep *)
    always_ff @(posedge clk) begin
      rst_n <= core_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_requests <= 1'b0;
        hold_snoops <= 1'b0;
      end else begin
        hold_requests <= hold_requests_next;
        hold_snoops <= hold_snoops_next;
      end
    end

    wmu_dispatch_bank u_decision (
      .clk             (clk),
      .rst_n           (rst_n),
      .hold_requests   (hold_requests),
      .hold_snoops     (hold_snoops),
      .request_target_0(request_target_0[bank]),
      .request_target_1(request_target_1[bank]),
      .snoop_target    (snoop_target[bank]),
      .request_credit  (bank_req_credit[bank]),
      .snoop_credit    (bank_snp_credit[bank]),
      .select_request_0(select_request_0[bank]),
      .select_request_1(select_request_1[bank]),
      .select_snoop    (select_snoop[bank]),
      .snoop_choice    (),
      .full            (bank_full[bank])
    );
  end

  assign credits_full = &bank_full;

  // Pop copies
  wmu_dispatch_pop #(
    .REQUESTS(1'b1)
  ) u_request_pop (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .hold_requests_next(hold_requests_next),
    .hold_snoops_next  (hold_snoops_next),
    .request_target_0  (request_copy_target_0),
    .request_target_1  (request_copy_target_1),
    .snoop_target      (request_copy_snoop_target),
    .bank_req_credit   (bank_req_credit),
    .bank_snp_credit   (bank_snp_credit),
    .request_pop       (request_pop),
    .snoop_pop         ()
  );

  wmu_dispatch_pop #(
    .REQUESTS(1'b0)
  ) u_snoop_pop (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .hold_requests_next(1'b0),
    .hold_snoops_next  (hold_snoops_next),
    .request_target_0  ('0),
    .request_target_1  ('0),
    .snoop_target      (snoop_copy_target),
    .bank_req_credit   ('0),
    .bank_snp_credit   (bank_snp_credit),
    .request_pop       (),
    .snoop_pop         (snoop_pop)
  );

  // Far pop copies
  wmu_dispatch_pop #(
    .REQUESTS(1'b1)
  ) u_request_far_pop (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .hold_requests_next(hold_requests_next),
    .hold_snoops_next  (hold_snoops_next),
    .request_target_0  (request_far_target_0),
    .request_target_1  (request_far_target_1),
    .snoop_target      (request_far_snoop_target),
    .bank_req_credit   (bank_req_credit),
    .bank_snp_credit   (bank_snp_credit),
    .request_pop       (request_far_pop),
    .snoop_pop         ()
  );

  wmu_dispatch_pop #(
    .REQUESTS(1'b0)
  ) u_snoop_far_pop (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .hold_requests_next(1'b0),
    .hold_snoops_next  (hold_snoops_next),
    .request_target_0  ('0),
    .request_target_1  ('0),
    .snoop_target      (snoop_far_target),
    .bank_req_credit   ('0),
    .bank_snp_credit   (bank_snp_credit),
    .request_pop       (),
    .snoop_pop         (snoop_far_pop)
  );

`ifdef WMU_DISPATCH_PROOF
  // Copies against slices, from the first reset on. Every register of a copy must equal the
  // slice's, and each pop the OR of the slices' selects. The target copies equal the slices'
  // targets in every cycle, which the queue's own proof shows.
  logic [BANKS-1:0] slice_armed;
  logic             proof_armed;

  always_comb begin
    assume (request_copy_target_0 == request_target_0);
    assume (request_copy_target_1 == request_target_1);
    assume (request_copy_snoop_target == snoop_target);
    assume (snoop_copy_target == snoop_target);
    assume (request_far_target_0 == request_target_0);
    assume (request_far_target_1 == request_target_1);
    assume (request_far_snoop_target == snoop_target);
    assume (snoop_far_target == snoop_target);
  end

  assign proof_armed = u_request_pop.rst_n & u_snoop_pop.rst_n & u_request_far_pop.rst_n & u_snoop_far_pop.rst_n
                       & (&slice_armed);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_proof
    assign slice_armed[bank] = g_bank[bank].rst_n;

    always_comb begin
      if (proof_armed) begin
        assert (u_request_pop.hold_requests == g_bank[bank].hold_requests);
        assert (u_request_pop.hold_snoops == g_bank[bank].hold_snoops);
        assert (u_snoop_pop.hold_snoops == g_bank[bank].hold_snoops);
        assert (u_request_pop.g_bank[bank].u_decision.g_requests.request_count
                == g_bank[bank].u_decision.g_requests.request_count);
        assert (u_request_pop.g_bank[bank].u_decision.g_requests.link_1_first
                == g_bank[bank].u_decision.g_requests.link_1_first);
        assert (u_request_pop.g_bank[bank].u_decision.snoop_count
                == g_bank[bank].u_decision.snoop_count);
        assert (u_snoop_pop.g_bank[bank].u_decision.snoop_count
                == g_bank[bank].u_decision.snoop_count);
        assert (u_request_far_pop.hold_requests == g_bank[bank].hold_requests);
        assert (u_request_far_pop.hold_snoops == g_bank[bank].hold_snoops);
        assert (u_snoop_far_pop.hold_snoops == g_bank[bank].hold_snoops);
        assert (u_request_far_pop.g_bank[bank].u_decision.g_requests.request_count
                == g_bank[bank].u_decision.g_requests.request_count);
        assert (u_request_far_pop.g_bank[bank].u_decision.g_requests.link_1_first
                == g_bank[bank].u_decision.g_requests.link_1_first);
        assert (u_request_far_pop.g_bank[bank].u_decision.snoop_count
                == g_bank[bank].u_decision.snoop_count);
        assert (u_snoop_far_pop.g_bank[bank].u_decision.snoop_count
                == g_bank[bank].u_decision.snoop_count);
      end
    end
  end

  always_comb begin
    if (proof_armed) begin
      assert (request_pop == {|select_request_1, |select_request_0});
      assert (snoop_pop == |select_snoop);
      assert (request_far_pop == {|select_request_1, |select_request_0});
      assert (snoop_far_pop == |select_snoop);
    end
  end
`endif

endmodule
