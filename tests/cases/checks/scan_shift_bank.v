// Small stitched bank: four chains of three scan flops
module wmu_bank (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire chain0_0, chain0_1;
  wire chain1_0, chain1_1;
  wire chain2_0, chain2_1;
  wire chain3_0, chain3_1;

  SDFHx1_ASAP7_75t_L flop0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
  SDFHx1_ASAP7_75t_L flop0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
  SDFHx1_ASAP7_75t_L flop0_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_1), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_L flop1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
  SDFHx1_ASAP7_75t_L flop1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_0), .QN(chain1_1));
  SDFHx1_ASAP7_75t_L flop1_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_1), .QN(scan_out[1]));

  SDFHx1_ASAP7_75t_L flop2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_0));
  SDFHx1_ASAP7_75t_L flop2_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_0), .QN(chain2_1));
  SDFHx1_ASAP7_75t_L flop2_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_1), .QN(scan_out[2]));

  SDFHx1_ASAP7_75t_L flop3_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_0));
  SDFHx1_ASAP7_75t_L flop3_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_0), .QN(chain3_1));
  SDFHx1_ASAP7_75t_L flop3_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_1), .QN(scan_out[3]));
endmodule
