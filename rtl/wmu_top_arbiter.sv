// Round-robin arbiter over four banks, with the bank after the last winner first
module wmu_top_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [3:0] first;
  logic [3:0] upper;
  logic [3:0] upper_request;
  logic [3:0] pick_from;

  // Requests at or above the first-priority position go ahead of the rest
  assign upper = ~(first - 4'd1);
  assign upper_request = request & upper;
  assign pick_from = (upper_request != 4'd0) ? upper_request : request;
  assign grant = pick_from & (~pick_from + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 4'b0001;
    end else if (grant != 4'd0) begin
      first <= {grant[2:0], grant[3]};
    end
  end

endmodule
