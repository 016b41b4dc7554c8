// Link state and credit return of a receiver. The owed count is the number of free entries not
// yet announced to the far end. While the link is down the far end holds no credit, and the count
// follows the free entries. Once the link is up, one credit leaves per cycle until it is zero.
// The queue's pop comes late from the dispatcher's copy, so the next count and credit are worked
// out for both values of the pop, and the pop picks one in the last gate.
module wmu_top_rx_credit
  import wmu_pkg::*;
#(
  parameter int DEPTH = LINK_DEPTH
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       link_enable,
  input  logic       active_seen,
  output logic       active_out,
  output logic       link_up,

  input  logic       push,
  input  logic       pop,
  input  logic       drop,
  input  logic [2:0] occupancy,

  output logic       credit
);

  localparam logic [2:0] ENTRIES = 3'(DEPTH);

  logic       up_next;
  logic [2:0] owed;
  logic [2:0] owed_next;
  logic       credit_next;

  // Choices without and with the pop
  (* keep *) logic [1:0]      credit_choice;
  (* keep *) logic [1:0][2:0] owed_choice;

  // link_enable falls as soon as rst_n does, which takes the link down a cycle ahead of active_out
  assign up_next = link_enable & active_out & active_seen;

  for (genvar popped = 0; popped < 2; popped++) begin : g_choice
    logic [2:0] releasing;
    logic [2:0] occupancy_next;

    assign releasing = owed + 3'(popped) + {2'b00, drop};
    assign occupancy_next = occupancy + {2'b00, push} - 3'(popped);
    assign credit_choice[popped] = link_up & up_next & (releasing != 3'd0);
    assign owed_choice[popped] = link_up ? releasing - {2'b00, credit_choice[popped]} : ENTRIES - occupancy_next;
  end

  // AND-OR picks, so that synthesis keeps the pop out of the adders
  assign credit_next = (pop & credit_choice[1]) | (~pop & credit_choice[0]);
  assign owed_next = ({3{pop}} & owed_choice[1]) | ({3{~pop}} & owed_choice[0]);

  // Kept apart from the other links' active outputs, which load the same value
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_out <= 1'b0;
    end else begin
      active_out <= link_enable;
    end
  end

  // The count is rebuilt from the queue in every cycle that starts with the link down. Nothing is
  // taken from the pins in such a cycle, so the port register is empty at its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
      credit <= 1'b0;
      owed <= ENTRIES;
    end else begin
      link_up <= up_next;
      credit <= credit_next;
      owed <= owed_next;
    end
  end

`ifdef WMU_CREDIT_PROOF
  // Picks against the plain expressions
  logic [2:0] plain_releasing;
  logic       plain_credit;

  assign plain_releasing = owed + {2'b00, pop} + {2'b00, drop};
  assign plain_credit = link_up & up_next & (plain_releasing != 3'd0);

  always_comb begin
    assert (credit_next == plain_credit);
    if (link_up) begin
      assert (owed_next == plain_releasing - {2'b00, plain_credit});
    end else begin
      assert (owed_next == ENTRIES - (occupancy + {2'b00, push} - {2'b00, pop}));
    end
  end
`endif

endmodule
