// Small top whose bank e2 takes scan_clk_p1 instead of its own phase 0
module wmu_top (clk, rst_n, test_mode, scan_en, scan_clk_p0, scan_clk_p1, scan_clk_p2, scan_clk_p3, scan_in, scan_out,
                tck, tms, tdi, tdo, trst_n);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input scan_clk_p0;
  input scan_clk_p1;
  input scan_clk_p2;
  input scan_clk_p3;
  input [35:0] scan_in;
  output [35:0] scan_out;
  input tck;
  input tms;
  input tdi;
  output tdo;
  input trst_n;

  assign tdo = 1'b0;

  wmu_bank u_bank_w0 (.clk(scan_clk_p0), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]));
  wmu_bank u_bank_w1 (.clk(scan_clk_p1), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]));
  wmu_bank u_bank_w2 (.clk(scan_clk_p2), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]));
  wmu_bank u_bank_w3 (.clk(scan_clk_p3), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]));
  wmu_bank u_bank_e0 (.clk(scan_clk_p2), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[19:16]), .scan_out(scan_out[19:16]));
  wmu_bank u_bank_e1 (.clk(scan_clk_p3), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[23:20]), .scan_out(scan_out[23:20]));
  wmu_bank u_bank_e2 (.clk(scan_clk_p1), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[27:24]), .scan_out(scan_out[27:24]));
  wmu_bank u_bank_e3 (.clk(scan_clk_p1), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[31:28]), .scan_out(scan_out[31:28]));

  wire chain0_0;
  wire chain1_0;
  wire chain2_0;
  wire chain3_0;
  SDFHx1_ASAP7_75t_L flop0_0 (.CLK(scan_clk_p0), .D(1'b0), .SE(scan_en), .SI(scan_in[32]), .QN(chain0_0));
  SDFHx1_ASAP7_75t_L flop0_1 (.CLK(scan_clk_p0), .D(1'b0), .SE(scan_en), .SI(chain0_0), .QN(scan_out[32]));
  SDFHx1_ASAP7_75t_L flop1_0 (.CLK(scan_clk_p0), .D(1'b0), .SE(scan_en), .SI(scan_in[33]), .QN(chain1_0));
  SDFHx1_ASAP7_75t_L flop1_1 (.CLK(scan_clk_p0), .D(1'b0), .SE(scan_en), .SI(chain1_0), .QN(scan_out[33]));
  SDFHx1_ASAP7_75t_L flop2_0 (.CLK(scan_clk_p0), .D(1'b0), .SE(scan_en), .SI(scan_in[34]), .QN(chain2_0));
  SDFHx1_ASAP7_75t_L flop2_1 (.CLK(scan_clk_p0), .D(1'b0), .SE(scan_en), .SI(chain2_0), .QN(scan_out[34]));
  SDFHx1_ASAP7_75t_L flop3_0 (.CLK(scan_clk_p0), .D(1'b0), .SE(scan_en), .SI(scan_in[35]), .QN(chain3_0));
  SDFHx1_ASAP7_75t_L flop3_1 (.CLK(scan_clk_p0), .D(1'b0), .SE(scan_en), .SI(chain3_0), .QN(scan_out[35]));

endmodule
