// Small bank for the flat timing cases: one register on clk, one behind a clock gate, one on tck
module wmu_bank (clk, tck, test_mode, scan_en, enable, scan_in, scan_out);
  input clk;
  input tck;
  input test_mode;
  input scan_en;
  input enable;
  input scan_in;
  output scan_out;

  wire gated_clk;
  wire chain0;
  wire chain1;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L flop0 (.CLK(clk), .D(enable), .SE(scan_en), .SI(scan_in), .QN(chain0));
  SDFHx1_ASAP7_75t_L flop1 (.CLK(gated_clk), .D(chain0), .SE(scan_en), .SI(chain0), .QN(chain1));
  SDFHx1_ASAP7_75t_L flop2 (.CLK(tck), .D(chain1), .SE(scan_en), .SI(chain1), .QN(scan_out));
endmodule
