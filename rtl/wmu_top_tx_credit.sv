// Credit counter of a sender, cleared while the link is down. It saturates at 15, and a credit
// beyond that is dropped. This only costs bandwidth if the far end needs more than 15 flits in
// flight to keep its link busy.
module wmu_top_tx_credit #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic up_next,
  input  logic credit,
  input  logic send,
  output logic send_ok
);

  logic [WIDTH-1:0] credits;
  logic [WIDTH-1:0] credits_next;

  always_comb begin
    credits_next = credits;
    if (!up_next) begin
      credits_next = '0;
    end else if (credit && !send && credits != {WIDTH{1'b1}}) begin
      credits_next = credits + 1'b1;
    end else if (!credit && send) begin
      credits_next = credits - 1'b1;
    end
  end

  // send_ok says that the link is up with a credit in hand in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      send_ok <= 1'b0;
    end else begin
      credits <= credits_next;
      send_ok <= credits_next != '0;
    end
  end

endmodule
