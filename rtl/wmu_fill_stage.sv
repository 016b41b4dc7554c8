// L2 fill bus register stage, never reset
module wmu_fill_stage
  import wmu_pkg::*;
(
  input  logic              clk,
  input  logic [FILL_W-1:0] fill_in,
  output logic [FILL_W-1:0] fill_out
);

  always_ff @(posedge clk) begin
    fill_out <= fill_in;
  end

endmodule
