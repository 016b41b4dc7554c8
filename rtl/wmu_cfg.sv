// Hash select and bank remap table, and the sequence that applies a configuration packet.
// A packet at a link head stops request dispatch from both links until the WMU is empty. While
// it waits, snoops are held until every snoop sent to a bank has left as a completion; the packet
// then applies if the WMU is empty, or snoops flow for a few cycles so that open lines can close,
// and the hold starts again. The holds leave as next-state values, and every dispatch slice and
// pop copy registers its own.
module wmu_cfg
  import wmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Configuration packets at the link heads
  input  logic [1:0]              head_config,
  input  logic                    head_hash_0,
  input  logic [BANKS-1:0]        head_enable_0,
  input  logic                    head_hash_1,
  input  logic [BANKS-1:0]        head_enable_1,
  output logic [1:0]              config_pop,

  // Emptiness
  input  logic [BANKS-1:0]        bank_idle,
  input  logic                    credits_full,
  input  logic                    results_empty,
  input  logic                    writebacks_empty,
  input  logic                    snoop_sent,
  input  logic                    snoop_completed,

  // Configuration in force
  output logic                    hash_select,
  output logic [BANKS*BANK_W-1:0] remap,
  output logic                    hold_requests_next,
  output logic                    hold_snoops_next
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    OPEN,
    APPLY,
    SETTLE
  } state_t;

  // A bank's idle output reaches the empty register a few cycles after the bank's last
  // completion has left the top, so a hold judges only after eight cycles with no snoop inside.
  localparam int QUIET_CYCLES = 8;
  localparam int OPEN_CYCLES = 8;
  localparam int COUNT_W = 3;
  localparam int FLIGHT_W = 7;

  // Left in its own encoding. Yosys would recode it and keep the old register beside the new
  // one, because the next state leaves the module.
  (* fsm_encoding = "none" *)
  state_t                  state;
  state_t                  state_next;
  logic                    source;
  logic                    empty;
  logic                    sent;
  logic                    completed;
  logic [FLIGHT_W-1:0]     in_flight;
  logic [COUNT_W-1:0]      phase_count;
  logic                    phase_done;
  logic                    new_hash;
  logic [BANKS-1:0]        new_enable;
  logic [BANKS*BANK_W-1:0] new_remap;

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (head_config != 2'b00) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (phase_done) begin
          state_next = empty ? APPLY : OPEN;
        end
      end
      OPEN: begin
        if (phase_done) begin
          state_next = HOLD;
        end
      end
      APPLY: begin
        state_next = SETTLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      source <= 1'b0;
      empty <= 1'b0;
      sent <= 1'b0;
      completed <= 1'b0;
      in_flight <= '0;
      phase_count <= '0;
    end else begin
      state <= state_next;
      // A request sent in the cycle the packet was taken shows in the credit counters one
      // cycle later, so emptiness is sampled only once the wait has begun.
      empty <= (state == HOLD) & (&bank_idle) & credits_full & results_empty & writebacks_empty;
      sent <= snoop_sent;
      completed <= snoop_completed;
      in_flight <= in_flight + FLIGHT_W'(sent) - FLIGHT_W'(completed);

      // Quiet cycles in a hold, or cycles of an open phase
      if (state_next != state || (state == HOLD && (sent || in_flight != '0))) begin
        phase_count <= '0;
      end else if (!phase_done) begin
        phase_count <= phase_count + 1'b1;
      end

      if (state == IDLE && head_config != 2'b00) begin
        source <= ~head_config[0];
      end
    end
  end

  assign phase_done = phase_count == COUNT_W'((state == HOLD ? QUIET_CYCLES : OPEN_CYCLES) - 1);

  // Every dispatch slice and pop copy resets its own hold registers in the same cycle as state
  assign hold_requests_next = state_next != IDLE;
  assign hold_snoops_next = (state_next == HOLD) | (state_next == APPLY) | (state_next == SETTLE);
  assign config_pop = {(state == APPLY) & source, (state == APPLY) & ~source};

  // Remap table of the packet, or the table in force when no bank is enabled
  assign new_hash = source ? head_hash_1 : head_hash_0;
  assign new_enable = source ? head_enable_1 : head_enable_0;

  always_comb begin
    logic [BANK_W:0] enabled;
    logic [BANK_W:0] rank;
    logic [BANK_W:0] slot;

    enabled = '0;
    rank = '0;
    slot = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      enabled = enabled + {{BANK_W{1'b0}}, new_enable[bank]};
    end

    new_remap = remap;
    if (enabled != '0) begin
      for (int hash = 0; hash < BANKS; hash++) begin
        slot = (BANK_W + 1)'(hash) % enabled;
        rank = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (new_enable[bank] && rank == slot) begin
            new_remap[hash*BANK_W +: BANK_W] = BANK_W'(bank);
          end
          rank = rank + {{BANK_W{1'b0}}, new_enable[bank]};
        end
      end
    end
  end

  // Configuration registers, reset to hash 1 over all eight banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_select <= 1'b1;
      for (int hash = 0; hash < BANKS; hash++) begin
        remap[hash*BANK_W +: BANK_W] <= BANK_W'(hash);
      end
    end else if (state == APPLY) begin
      hash_select <= new_hash;
      remap <= new_remap;
    end
  end

endmodule
