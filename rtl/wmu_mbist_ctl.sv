// MBIST start and status crossings between tck and clk
module wmu_mbist_ctl
  import wmu_pkg::*;
(
  input  logic                      clk,
  input  logic [BANKS-1:0]          bank_clk,
  input  logic                      tck,

  input  logic                      mbist_ctrl,
  output logic [BANKS-1:0]          mbist_start,

  input  logic [BANKS-1:0]          bank_done,
  input  logic [BANKS*MACROS-1:0]   bank_fail,
  output logic [BANKS*MACROS:0]     mbist_status
);

  logic ctrl_seen;
  logic all_done;
  logic done_seen;
  logic [BANKS*MACROS-1:0] fail_held;

  // Start into clk. Neither the synchronizer nor the start registers are reset, so a core reset
  // alone makes no rising edge at the engines.
  wmu_sync u_start_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (mbist_ctrl),
    .data_out(ctrl_seen)
  );

  // One start register per partition on its own branch. Two banks of a phase group share a
  // clock net, so we keep the registers apart from synthesis to let each sit beside its bank.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic start;

    (* keep *)
    always_ff @(posedge bank_clk[bank]) begin
      start <= ctrl_seen;
    end

    assign mbist_start[bank] = start;
  end

  // Done back into tck
  // The fail bits take a register on clk beside the done register, so the crossing into the TAP
  // starts here and not at a far bank's output (run 049: -108.6 ps under the crossing bound).
  always_ff @(posedge clk) begin
    all_done <= &bank_done;
    fail_held <= bank_fail;
  end

  wmu_sync u_done_sync (
    .clk     (tck),
    .rst_n   (1'b1),
    .data_in (all_done),
    .data_out(done_seen)
  );

  // The fail bits are stable while done is high, so they are read only then
  assign mbist_status = {fail_held & {(BANKS * MACROS){done_seen}}, done_seen};

endmodule
