// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST data registers. All data registers share
// one 81-bit shift register, into which tdi enters at the length of the selected register.
// The TAP flops reset asynchronously on trst_n and are kept off the scan chains.
module wmu_tap
  import wmu_pkg::*;
(
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,

  output logic                 mbist_ctrl,
  input  logic [MACROS*BANKS:0] mbist_status
);

  localparam int STATUS_W = MACROS * BANKS + 1;
  localparam int IDCODE_W = 32;

  // TAP controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]          state;
  logic [3:0]          state_next;
  logic [IR_W-1:0]     ir_shift;
  logic [IR_W-1:0]     instruction;
  logic [STATUS_W-1:0] dr;
  logic [STATUS_W-1:0] dr_shifted;
  logic                select_idcode;
  logic                select_ctrl;
  logic                select_status;
  logic                select_single;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_W-1:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  assign select_idcode = instruction == IR_IDCODE;
  assign select_ctrl = instruction == IR_MBIST_CTRL;
  assign select_status = instruction == IR_MBIST_STATUS;

  // Data registers
  assign select_single = ~select_idcode & ~select_status;
  assign dr_shifted = {tdi,
                       dr[STATUS_W-1:IDCODE_W+1],
                       select_idcode ? tdi : dr[IDCODE_W],
                       dr[IDCODE_W-1:2],
                       select_single ? tdi : dr[1]};

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr[IDCODE_W-1:0] <= IDCODE;
      end else if (select_status) begin
        dr <= mbist_status;
      end else begin
        dr[0] <= select_ctrl & mbist_ctrl;
      end
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_ctrl <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_ctrl <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_ctrl <= dr[0];
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= ((state == SHIFT_IR) & ir_shift[0]) | ((state == SHIFT_DR) & dr[0]);
    end
  end

endmodule
