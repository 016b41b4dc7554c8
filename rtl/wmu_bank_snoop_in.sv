// Two-entry snoop buffer with one-hot pointers; an entry frees when its snoop issues
module wmu_bank_snoop_in
  import wmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              write,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [DATA_W-1:0] write_data,

  output logic              head_valid,
  output logic [ADDR_W-1:0] head_addr,
  output logic [DATA_W-1:0] head_data,
  input  logic              issue,

  input  logic              credit_init,
  output logic              snoop_credit,

  output logic              arrived,
  output logic              empty
);

  localparam int ENTRY_W = ADDR_W + DATA_W;

  logic [SNOOP_DEPTH-1:0]              tail_slot;
  logic [SNOOP_DEPTH-1:0]              write_slot;
  logic [SNOOP_DEPTH-1:0]              head_slot;
  logic                                full;
  logic [SNOOP_DEPTH-1:0]              load_slot;
  logic [1:0]                          count;
  logic [SNOOP_DEPTH-1:0][ENTRY_W-1:0] stored;
  logic [ENTRY_W-1:0]                  head_entry;

  // Entries
  // As in the ingress buffer, the free tail entry loads the ports in every cycle, so that in_valid
  // stays off the gate enables.
  assign full = count + {1'b0, arrived} == 2'(SNOOP_DEPTH);
  assign load_slot = full ? '0 : write_slot;

  for (genvar entry = 0; entry < SNOOP_DEPTH; entry++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] value;

    wmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (load_slot[entry]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {write_addr, write_data};
    end

    assign stored[entry] = value;
  end

  // Head
  assign head_entry = head_slot[1] ? stored[1] : stored[0];
  assign head_valid = arrived | (count != 2'd0);
  assign head_addr = head_entry[DATA_W +: ADDR_W];
  assign head_data = head_entry[DATA_W-1:0];
  assign empty = ~head_valid;

  // Pointers and count
  // As in the ingress buffer, the tail and the count take a write one cycle late from the arrived flag.
  assign write_slot = arrived ? {tail_slot[0], tail_slot[1]} : tail_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_slot <= 2'b01;
      head_slot <= 2'b01;
      arrived <= 1'b0;
      count <= 2'd0;
    end else begin
      tail_slot <= write_slot;
      if (issue) begin
        head_slot <= {head_slot[0], head_slot[1]};
      end
      arrived <= write;
      count <= count + {1'b0, arrived} - {1'b0, issue};
    end
  end

  // Credit return, one register after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_credit <= 1'b0;
    end else begin
      snoop_credit <= issue | credit_init;
    end
  end

endmodule
