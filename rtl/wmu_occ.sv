// Capture clock controller on the free-running clk. It synchronizes scan_en once and, when it
// falls in test mode, opens the capture enable of all five clock controllers for exactly two
// cycles (launch and capture). Its flops are not on the scan chains.
module wmu_occ (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic capture_enable
);

  logic       shift_seen;
  logic       shift_last;
  logic [1:0] pulses;

  wmu_sync u_scan_en_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (scan_en),
    .data_out(shift_seen)
  );

  // Functional mode holds the count at zero, so no core reset is needed
  always_ff @(posedge clk) begin
    shift_last <= shift_seen;
    if (!test_mode) begin
      pulses <= 2'd0;
    end else if (shift_last && !shift_seen) begin
      pulses <= 2'd2;
    end else if (pulses != 2'd0) begin
      pulses <= pulses - 2'd1;
    end
  end

  assign capture_enable = pulses != 2'd0;

endmodule
