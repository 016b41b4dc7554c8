// Queue pops from a copy of the dispatch state of all eight banks. A request copy pops both request
// queues and a snoop copy the snoop queue, one of each beside the queues' near heads and one beside
// their far heads. Only the credit pulses and the head targets reach a copy, so a pop does not
// wait for the decisions of the slices beside far banks. The pulses are the last inputs to arrive, and each
// enters the pop as late in its logic as it can.
module wmu_dispatch_pop
  import wmu_pkg::*;
#(
  parameter bit REQUESTS = 1'b1
) (
  input  logic             clk,
  input  logic             core_rst_n,

  // Unused in the snoop pop copy
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             hold_requests_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             hold_snoops_next,

  input  logic [BANKS-1:0] request_target_0,
  input  logic [BANKS-1:0] request_target_1,
  input  logic [BANKS-1:0] snoop_target,
  input  logic [BANKS-1:0] bank_req_credit,
  input  logic [BANKS-1:0] bank_snp_credit,

  output logic [1:0]       request_pop,
  output logic             snoop_pop
);

  logic             rst_n;
  logic             hold_requests;
  logic             hold_snoops;
  logic [BANKS-1:0] select_request_0;
  logic [BANKS-1:0] select_request_1;
  // Read only by the proof, because the snoop pop is built from the choices
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0] select_snoop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0] snoop_ready;
  logic [BANKS-1:0] snoop_wanted;
  (* keep *) logic       snoop_ready_any;
  (* keep *) logic       snoop_pop_any;
  (* keep *) logic [1:0] request_pop_any;

  // Own reset and hold registers, loaded like the top's reset and the configuration state.
  // Every copy keeps its own, because synthesis would merge the equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_snoops <= 1'b0;
    end else begin
      hold_snoops <= hold_snoops_next;
    end
  end

  if (REQUESTS) begin : g_requests
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_requests <= 1'b0;
      end else begin
        hold_requests <= hold_requests_next;
      end
    end
  end else begin : g_no_requests
    assign hold_requests = 1'b1;
  end

  // Decisions
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    wmu_dispatch_bank #(
      .REQUESTS(REQUESTS)
    ) u_decision (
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
      .snoop_choice    ({snoop_wanted[bank], snoop_ready[bank]}),
      .full            ()
    );
  end

  // Pops
  // A snoop pulse can only add the bank that it opens, so the snoop pop is the pop without any
  // pulse ORed with each pulse gated by its bank's want. That leaves an AND-OR after the pulses.
  assign request_pop_any = {|select_request_1, |select_request_0};
  assign snoop_ready_any = |snoop_ready;
  assign snoop_pop_any = snoop_ready_any | (|(bank_snp_credit & snoop_wanted));

  assign request_pop = request_pop_any;
  assign snoop_pop = snoop_pop_any;

`ifdef WMU_DISPATCH_PROOF
  // Snoop pop against the OR of the banks' own picks
  always_comb begin
    assert (snoop_pop == |select_snoop);
  end
`endif

endmodule
