// Request ingress buffer of a bank. Requests are written at the tail straight from the ports and
// stay until the lookup stage accepts them, so the head is always the oldest unaccepted request.
// A separate issue pointer runs ahead of the head; when the lookup rejects the head, the request
// issued behind it is squashed and the issue pointer returns to the head. Pointers are one-hot.
module wmu_bank_ingress
  import wmu_pkg::*;
#(
  parameter int DEPTH = INGRESS_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Write from the ports
  input  logic                 write,
  input  logic                 write_atomic,
  input  logic [3:0]           write_aop,
  input  logic [1:0]           write_quarter,
  input  logic [ADDR_W-1:0]    write_addr,
  input  logic [TAG_ID_W-1:0]  write_id,
  input  logic [DATA_W-1:0]    write_data,
  input  logic [MASK_W-1:0]    write_mask,

  // Next request to issue
  output logic                 issue_valid,
  output logic                 issue_atomic,
  output logic [3:0]           issue_aop,
  output logic [1:0]           issue_quarter,
  output logic [ADDR_W-1:0]    issue_addr,
  output logic [TAG_ID_W-1:0]  issue_id,
  output logic [DATA_W-1:0]    issue_data,
  output logic [MASK_W-1:0]    issue_mask,
  input  logic                 issue,

  // Oldest unaccepted request
  output logic                 head_valid,
  output logic                 head_atomic,
  output logic [ADDR_W-1:0]    head_addr,

  // Lookup outcome for the head
  input  logic                 accept,
  input  logic                 reject,

  // Credits
  input  logic                 credit_init,
  output logic                 request_credit,

  output logic                 arrived,
  output logic                 empty
);

  // Entry layout
  localparam int DATA_LSB = 0;
  localparam int MASK_LSB = DATA_LSB + DATA_W;
  localparam int ID_LSB = MASK_LSB + MASK_W;
  localparam int ADDR_LSB = ID_LSB + TAG_ID_W;
  localparam int QUARTER_LSB = ADDR_LSB + ADDR_W;
  localparam int AOP_LSB = QUARTER_LSB + 2;
  localparam int ATOMIC_BIT = AOP_LSB + 4;
  localparam int ENTRY_W = ATOMIC_BIT + 1;

  localparam logic [DEPTH-1:0] FIRST_SLOT = {{(DEPTH - 1){1'b0}}, 1'b1};

  logic [DEPTH-1:0]              tail_slot;
  logic [DEPTH-1:0]              write_slot;
  logic [DEPTH-1:0]              head_slot;
  logic [DEPTH-1:0]              issue_slot;
  logic                          full;
  logic [DEPTH-1:0]              load_slot;
  logic [1:0]                    count;
  logic [1:0]                    pending;
  logic [ENTRY_W-1:0]            write_entry;
  logic [DEPTH-1:0][ENTRY_W-1:0] stored;
  logic [ENTRY_W-1:0]            issue_entry;
  logic [ENTRY_W-1:0]            head_entry;

  // Entries
  // The gate of the tail entry opens whenever that entry is free, whether or not a request comes.
  // The enable is then decoded from registers alone, because a gate sits about 200 ps up the clock
  // tree from its flops and in_valid arrives too late for it.
  assign full = count + {1'b0, arrived} == 2'(DEPTH);
  assign load_slot = full ? '0 : write_slot;

  assign write_entry = {write_atomic, write_aop, write_quarter, write_addr, write_id, write_mask, write_data};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] value;

    wmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (load_slot[entry]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_entry;
    end

    assign stored[entry] = value;
  end

  // Issue and head selection
  // With no request behind it, a pointer rests on the free entry that loads the ports, so the valids
  // qualify the selects and an empty buffer shows zeros to the lookup stage.
  always_comb begin
    issue_entry = '0;
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (issue_slot[entry] & issue_valid) begin
        issue_entry = issue_entry | stored[entry];
      end
      if (head_slot[entry] & head_valid) begin
        head_entry = head_entry | stored[entry];
      end
    end
  end

  assign issue_valid = arrived | (pending != 2'd0);
  assign issue_atomic = issue_entry[ATOMIC_BIT];
  assign issue_aop = issue_entry[AOP_LSB +: 4];
  assign issue_quarter = issue_entry[QUARTER_LSB +: 2];
  assign issue_addr = issue_entry[ADDR_LSB +: ADDR_W];
  assign issue_id = issue_entry[ID_LSB +: TAG_ID_W];
  assign issue_data = issue_entry[DATA_LSB +: DATA_W];
  assign issue_mask = issue_entry[MASK_LSB +: MASK_W];

  assign head_valid = arrived | (count != 2'd0);
  assign head_atomic = head_entry[ATOMIC_BIT];
  assign head_addr = head_entry[ADDR_LSB +: ADDR_W];

  assign empty = ~head_valid;

  // Pointers and counts
  // The write only sets the arrived flag, and the tail and the counts take it a cycle later, to
  // keep in_valid off the adders. The request still issues in the cycle after its write, because
  // the issue and head valids look at the flag directly.
  assign write_slot = arrived ? {tail_slot[DEPTH-2:0], tail_slot[DEPTH-1]} : tail_slot;

  // A reject makes every held request unissued again, which squashes the one issued behind the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_slot <= FIRST_SLOT;
      head_slot <= FIRST_SLOT;
      issue_slot <= FIRST_SLOT;
      arrived <= 1'b0;
      count <= 2'd0;
      pending <= 2'd0;
    end else begin
      tail_slot <= write_slot;
      if (accept) begin
        head_slot <= {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};
      end
      if (reject) begin
        issue_slot <= head_slot;
      end else if (issue) begin
        issue_slot <= {issue_slot[DEPTH-2:0], issue_slot[DEPTH-1]};
      end
      arrived <= write;
      count <= count + {1'b0, arrived} - {1'b0, accept};
      if (reject) begin
        pending <= count + {1'b0, arrived};
      end else begin
        pending <= pending + {1'b0, arrived} - {1'b0, issue};
      end
    end
  end

  // Credit return, one register after the accept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credit <= 1'b0;
    end else begin
      request_credit <= accept | credit_init;
    end
  end

endmodule
