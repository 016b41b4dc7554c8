// Clock controller of one branch, built from kit cells so that no synthesis touches the clock
module wmu_clk_ctl (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic capture_enable,
  output logic clk_out
);

  logic functional_mode;
  logic capture_clk;
  logic shift_clk;

  assign functional_mode = ~test_mode;

  // Capture gate. Its test enable carries functional mode rather than scan_en, because the gate
  // must stay shut while the tester shifts.
  wmu_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (capture_enable),
    .scan_en  (functional_mode),
    .gated_clk(capture_clk)
  );

  // Tester phase, blocked in functional mode
  AND2x2_ASAP7_75t_L u_shift_gate (
    .A(scan_clk),
    .B(test_mode),
    .Y(shift_clk)
  );

  OR2x2_ASAP7_75t_L u_merge (
    .A(capture_clk),
    .B(shift_clk),
    .Y(clk_out)
  );

endmodule
