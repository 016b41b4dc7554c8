// Output queue of a bank. The head always sits in entry 0, so the port is driven straight from
// flops, and a pop shifts every entry down by one. A push goes to the first entry left free after
// the pop. Each entry has its own clock gate, and only the occupied bits are reset.
module wmu_bank_queue #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0]            remaining;
  logic [DEPTH-1:0]            push_slot;
  logic [DEPTH-1:0][WIDTH-1:0] stored;

  // Slot selection
  assign remaining = pop ? (occupied >> 1) : occupied;
  assign push_slot = {DEPTH{push}} & ~remaining & {remaining[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= remaining | push_slot;
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             shift_in;
    logic [WIDTH-1:0] next_value;
    logic [WIDTH-1:0] value;

    if (entry < DEPTH - 1) begin : g_shift
      assign shift_in = pop & occupied[entry+1];
      assign next_value = shift_in ? stored[entry+1] : push_data;
    end else begin : g_last
      assign shift_in = 1'b0;
      assign next_value = push_data;
    end

    wmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (shift_in | push_slot[entry]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= next_value;
    end

    assign stored[entry] = value;
  end

  assign head_valid = occupied[0];
  assign head_data = stored[0];

endmodule
