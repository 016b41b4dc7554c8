// One clock controller as in wmu_clk_ctl, with a register on clk launching into one behind the capture gate
module wmu_bank (clk, scan_clk, test_mode, scan_en, capture_enable, data_in, bypass_in, data_out);
  input clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input capture_enable;
  input data_in;
  input bypass_in;
  output data_out;

  wire functional_mode;
  wire capture_clk;
  wire shift_clk;
  wire branch_clk;
  wire launched;
  wire bypassed;
  wire captured;

  // Clock controller
  INVx1_ASAP7_75t_L mode_inverter (.A(test_mode), .Y(functional_mode));
  ICGx1_ASAP7_75t_L capture_gate (.CLK(clk), .ENA(capture_enable), .SE(functional_mode), .GCLK(capture_clk));
  AND2x2_ASAP7_75t_L shift_gate (.A(scan_clk), .B(test_mode), .Y(shift_clk));
  OR2x2_ASAP7_75t_L merge (.A(capture_clk), .B(shift_clk), .Y(branch_clk));

  // Registers, and a test-mode path into the capturing one
  SDFHx1_ASAP7_75t_L launch (.CLK(clk), .D(data_in), .SE(scan_en), .SI(data_in), .QN(launched));
  AND2x2_ASAP7_75t_L bypass_gate (.A(bypass_in), .B(test_mode), .Y(bypassed));
  OR2x2_ASAP7_75t_L capture_data (.A(launched), .B(bypassed), .Y(captured));
  SDFHx1_ASAP7_75t_L capture (.CLK(branch_clk), .D(captured), .SE(scan_en), .SI(launched), .QN(data_out));
endmodule
