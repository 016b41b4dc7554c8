// Credit counter of a sender, cleared while the link is down. Credit pulses are registered at the
// port before they count. The count saturates at 15, and a credit beyond that is dropped. This
// only costs bandwidth if the far end needs more than 15 flits in flight to keep its link busy.
module wmu_top_tx_credit #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic up_next,
  input  logic credit,
  input  logic send,
  output logic available,
  output logic available_next
);

  logic             credit_taken;
  logic [WIDTH-1:0] credits;
  logic [WIDTH-1:0] credits_next;

  always_comb begin
    credits_next = credits;
    if (!up_next) begin
      credits_next = '0;
    end else if (credit_taken && !send && credits != {WIDTH{1'b1}}) begin
      credits_next = credits + 1'b1;
    end else if (!credit_taken && send) begin
      credits_next = credits - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_taken <= 1'b0;
      credits <= '0;
    end else begin
      credit_taken <= credit & up_next;
      credits <= credits_next;
    end
  end

  // A credit in hand in this cycle, and one that is sure to be in hand in the next
  assign available = (credits != '0) | credit_taken;
  assign available_next = credits_next != '0;

endmodule
