// A capture gate ahead of a twelve-buffer branch and three registers, beside one register on clk
module wmu_bank (clk, test_mode, capture_enable, near_in, near_out, far_out);
  input clk;
  input test_mode;
  input capture_enable;
  input near_in;
  output near_out;
  output far_out;

  wire functional_mode;
  wire gated_clk_0;
  wire gated_clk_1;
  wire gated_clk_2;
  wire gated_clk_3;
  wire gated_clk_4;
  wire gated_clk_5;
  wire gated_clk_6;
  wire gated_clk_7;
  wire gated_clk_8;
  wire gated_clk_9;
  wire gated_clk_10;
  wire gated_clk_11;
  wire gated_clk_12;
  wire ring_0;
  wire ring_1;
  wire ring_2;

  // Capture gate, shut in func until the check frees test_mode
  INVx1_ASAP7_75t_L mode_inverter (.A(test_mode), .Y(functional_mode));
  ICGx1_ASAP7_75t_L capture_gate (.CLK(clk), .ENA(capture_enable), .SE(functional_mode), .GCLK(gated_clk_0));

  // Branch tree behind the gate
  BUFx2_ASAP7_75t_L branch_buffer_0 (.A(gated_clk_0), .Y(gated_clk_1));
  BUFx2_ASAP7_75t_L branch_buffer_1 (.A(gated_clk_1), .Y(gated_clk_2));
  BUFx2_ASAP7_75t_L branch_buffer_2 (.A(gated_clk_2), .Y(gated_clk_3));
  BUFx2_ASAP7_75t_L branch_buffer_3 (.A(gated_clk_3), .Y(gated_clk_4));
  BUFx2_ASAP7_75t_L branch_buffer_4 (.A(gated_clk_4), .Y(gated_clk_5));
  BUFx2_ASAP7_75t_L branch_buffer_5 (.A(gated_clk_5), .Y(gated_clk_6));
  BUFx2_ASAP7_75t_L branch_buffer_6 (.A(gated_clk_6), .Y(gated_clk_7));
  BUFx2_ASAP7_75t_L branch_buffer_7 (.A(gated_clk_7), .Y(gated_clk_8));
  BUFx2_ASAP7_75t_L branch_buffer_8 (.A(gated_clk_8), .Y(gated_clk_9));
  BUFx2_ASAP7_75t_L branch_buffer_9 (.A(gated_clk_9), .Y(gated_clk_10));
  BUFx2_ASAP7_75t_L branch_buffer_10 (.A(gated_clk_10), .Y(gated_clk_11));
  BUFx2_ASAP7_75t_L branch_buffer_11 (.A(gated_clk_11), .Y(gated_clk_12));

  // Registers
  DFFHQNx1_ASAP7_75t_L ungated (.CLK(clk), .D(near_in), .QN(near_out));
  DFFHQNx1_ASAP7_75t_L gated_0 (.CLK(gated_clk_12), .D(ring_2), .QN(ring_0));
  DFFHQNx1_ASAP7_75t_L gated_1 (.CLK(gated_clk_12), .D(ring_0), .QN(ring_1));
  DFFHQNx1_ASAP7_75t_L gated_2 (.CLK(gated_clk_12), .D(ring_1), .QN(ring_2));
  BUFx2_ASAP7_75t_L far_driver (.A(ring_2), .Y(far_out));
endmodule
