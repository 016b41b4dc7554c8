// Receive queue of one link. Flits enter a ring from the receiver's port register and move on
// into two head slots, each with a far copy for the far half of the die, so the dispatcher and the
// buses down the spine start from flops. A one-hot select names the slot that holds the head, and
// a pop only swaps its bits, while the slot it left is refilled from the ring a cycle later on an
// enable from registers. The head's target is hashed again in every cycle, so a new configuration
// reaches a waiting head one cycle after it applies. The far slots' select and the target bits of
// the far banks take a pop of their own, from a dispatch copy beside the far head.
module wmu_top_queue
  import wmu_pkg::*;
#(
  parameter int DEPTH = LINK_DEPTH,
  parameter int WIDTH = ADDR_W,
  parameter int ADDR_LSB = 0,
  parameter bit HAS_CONFIG = 1'b0,
  parameter int CONFIG_BIT = 0,
  parameter int POP_COPIES = 1,
  parameter int FAR_POP_COPIES = 1,
  parameter logic [BANKS-1:0] FAR_BANKS = '0,
  parameter int GATE_WIDTH = 64
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 push,
  input  logic [WIDTH-1:0]                     push_data,
  input  logic                                 pop,
  input  logic                                 far_pop,
  input  logic                                 early_pop,

  input  logic                                 hash_select,
  input  logic [BANKS*BANK_W-1:0]              remap,

  output logic                                 head_valid,
  output logic [WIDTH-1:0]                     head_data,
  output logic [WIDTH-1:0]                     far_head_data,
  output logic [BANKS-1:0]                     head_target,
  output logic [POP_COPIES-1:0][BANKS-1:0]     pop_target,
  output logic [FAR_POP_COPIES-1:0][BANKS-1:0] far_pop_target,
  output logic [2:0]                           occupancy
);

  localparam int SLOTS = 2;
  localparam int RING = DEPTH - SLOTS;
  localparam int GROUPS = (WIDTH + GATE_WIDTH - 1) / GATE_WIDTH;
  localparam logic [RING-1:0] FIRST_SLOT = {{(RING - 1){1'b0}}, 1'b1};

  logic [RING-1:0]             write_slot;
  logic [RING-1:0]             read_slot;
  logic [RING-1:0]             next_slot;
  logic [2:0]                  buffered;
  logic                        ring_busy;
  logic                        ring_read;
  logic [RING-1:0][WIDTH-1:0]  ring;
  logic [WIDTH-1:0]            ring_out;
  logic                        second_valid;
  logic [SLOTS-1:0]            select;
  (* keep *)
  logic [SLOTS-1:0]            far_select;
  logic                        fill;
  logic [SLOTS-1:0]            slot_load;
  logic                        head_valid_next;
  logic                        second_valid_next;
  logic [SLOTS-1:0]            select_next;
  logic [SLOTS-1:0]            far_select_next;
  logic [BANKS-1:0]            target_next;
  logic [BANKS-1:0]            far_target_next;
  logic [BANKS-1:0]            ring_bank;
  logic [SLOTS-1:0][BANKS-1:0] slot_bank;
  logic [BANKS-1:0]            head_bank;
  logic [BANKS-1:0]            second_bank;
  logic                        ring_config;
  logic [SLOTS-1:0]            slot_config;
  logic                        head_config;
  logic                        second_config;
  /* verilator lint_off MULTIDRIVEN */
  logic [SLOTS-1:0][WIDTH-1:0] head_inverted;
  logic [SLOTS-1:0][WIDTH-1:0] far_inverted;
  /* verilator lint_on MULTIDRIVEN */

  // Next values after a pop and while the head stays
  (* keep *) logic             popped_valid;
  (* keep *) logic             stay_valid;
  (* keep *) logic             stay_second;
  (* keep *) logic [SLOTS-1:0] stay_select;
  (* keep *) logic [SLOTS-1:0] far_stay_select;
  (* keep *) logic [BANKS-1:0] held_target;
  (* keep *) logic [BANKS-1:0] popped_target;
  (* keep *) logic [BANKS-1:0] stay_target;

  // Ring
  // The ring feeds the slots whenever one is free, and fill names the slot that takes the next
  // flit. Neither depends on the pop, so the ring's count, its read slot and every clock gate
  // enable of the queue come from registers alone.
  assign ring_busy = buffered != 3'd0;
  assign ring_read = ring_busy & ~(head_valid & second_valid);
  assign next_slot = {read_slot[RING-2:0], read_slot[RING-1]};
  assign slot_load[0] = ring_read & ~fill;
  assign slot_load[1] = ring_read & fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered <= 3'd0;
      write_slot <= FIRST_SLOT;
      read_slot <= FIRST_SLOT;
      fill <= 1'b0;
    end else begin
      buffered <= buffered + {2'b00, push} - {2'b00, ring_read};
      if (push) begin
        write_slot <= {write_slot[RING-2:0], write_slot[RING-1]};
      end
      if (ring_read) begin
        read_slot <= next_slot;
        fill <= ~fill;
      end
    end
  end

  // Head state
  // An early pop comes from registers (a configuration packet that applies), so it is folded into
  // the values for a staying head. The slot left by a pop is never loaded in the same cycle, which
  // would put the pop on its clock gate, so the second slot is always empty after a pop.
  assign popped_valid = second_valid | ring_busy;
  assign stay_valid = early_pop ? popped_valid : head_valid | ring_busy;
  assign stay_second = ~early_pop & (second_valid | (head_valid & ring_busy));
  assign stay_select = early_pop ? {select[0], select[1]} : select;
  assign far_stay_select = early_pop ? {far_select[0], far_select[1]} : far_select;

  // The pop's selects are AND-OR terms, so that the pop stays in the last gate
  assign head_valid_next = (pop & popped_valid) | (~pop & stay_valid);
  assign second_valid_next = ~pop & stay_second;
  assign select_next = ({SLOTS{pop}} & {select[0], select[1]}) | ({SLOTS{~pop}} & stay_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      select <= 2'b01;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      select <= select_next;
    end
  end

  assign occupancy = buffered + {2'b00, head_valid} + {2'b00, second_valid};

  // Ring entries
  // Each gate group writes its own slice of the entry and slot registers, which keeps the flops'
  // names (the placement scripts find the rings and far heads by them).
  /* verilator lint_off MULTIDRIVEN */
  for (genvar entry = 0; entry < RING; entry++) begin : g_entry
    logic [WIDTH-1:0] value;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int LSB = group * GATE_WIDTH;
      localparam int BITS = (WIDTH - LSB < GATE_WIDTH) ? WIDTH - LSB : GATE_WIDTH;

      logic group_clk;

      wmu_clock_gate u_gate (
        .clk      (clk),
        .enable   (push & write_slot[entry]),
        .scan_en  (scan_en),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        value[LSB +: BITS] <= push_data[LSB +: BITS];
      end
    end

    assign ring[entry] = value;
  end
  /* verilator lint_on MULTIDRIVEN */

  always_comb begin
    ring_out = '0;
    for (int entry = 0; entry < RING; entry++) begin
      ring_out = ring_out | ({WIDTH{read_slot[entry]}} & ring[entry]);
    end
  end

  // Head slots
  // Slots are stored inverted. The kit's flops have only an inverted output, so the slot mux
  // then drives the head buses at their true value. The far slots load with the near ones and
  // feed only the port muxes of the far half of the die, so the flit crosses the spine before a
  // register, in a whole cycle, and not after one, inside the banks' 600 ps input budget. Every
  // group of every slot has its own clock gate, which keeps the gates low in the clock tree.
  /* verilator lint_off MULTIDRIVEN */
  for (genvar group = 0; group < GROUPS; group++) begin : g_head
    localparam int LSB = group * GATE_WIDTH;
    localparam int BITS = (WIDTH - LSB < GATE_WIDTH) ? WIDTH - LSB : GATE_WIDTH;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic head_clk;
      logic far_clk;

      wmu_clock_gate u_head_gate (
        .clk      (clk),
        .enable   (slot_load[slot]),
        .scan_en  (scan_en),
        .gated_clk(head_clk)
      );

      always_ff @(posedge head_clk) begin
        head_inverted[slot][LSB +: BITS] <= ~ring_out[LSB +: BITS];
      end

      wmu_clock_gate u_far_gate (
        .clk      (clk),
        .enable   (slot_load[slot]),
        .scan_en  (scan_en),
        .gated_clk(far_clk)
      );

      // Kept, or synthesis would merge it with the near slot
      (* keep *)
      always_ff @(posedge far_clk) begin
        far_inverted[slot][LSB +: BITS] <= ~ring_out[LSB +: BITS];
      end
    end
  end
  /* verilator lint_on MULTIDRIVEN */

  // Slot muxes
  // The far mux has its own select register beside it, kept apart from the near one and swapped
  // by the far pop. Both are one-hot, so each bit of a mux is a single AND-OR cell on the slots'
  // inverted outputs.
  assign far_select_next = ({SLOTS{far_pop}} & {far_select[0], far_select[1]}) | ({SLOTS{~far_pop}} & far_stay_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_select <= 2'b01;
    end else begin
      far_select <= far_select_next;
    end
  end

  assign head_data = ({WIDTH{select[0]}} & ~head_inverted[0]) | ({WIDTH{select[1]}} & ~head_inverted[1]);
  assign far_head_data = ({WIDTH{far_select[0]}} & ~far_inverted[0]) | ({WIDTH{far_select[1]}} & ~far_inverted[1]);

  // Head target, one-hot and zero for an empty head or a configuration packet. The ring output
  // and both slots are hashed from registers, so the pop only picks between two targets.
  wmu_hash u_ring_hash (
    .addr       (ring_out[ADDR_LSB +: ADDR_W]),
    .hash_select(hash_select),
    .remap      (remap),
    .bank       (ring_bank)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_hash
    wmu_hash u_hash (
      .addr       (~head_inverted[slot][ADDR_LSB +: ADDR_W]),
      .hash_select(hash_select),
      .remap      (remap),
      .bank       (slot_bank[slot])
    );
  end

  if (HAS_CONFIG) begin : g_config
    assign ring_config = ring_out[CONFIG_BIT];
    assign slot_config[0] = ~head_inverted[0][CONFIG_BIT];
    assign slot_config[1] = ~head_inverted[1][CONFIG_BIT];
  end else begin : g_no_config
    assign ring_config = 1'b0;
    assign slot_config = '0;
  end

  assign head_bank = select[1] ? slot_bank[1] : slot_bank[0];
  assign second_bank = select[1] ? slot_bank[0] : slot_bank[1];
  assign head_config = select[1] ? slot_config[1] : slot_config[0];
  assign second_config = select[1] ? slot_config[0] : slot_config[1];

  assign held_target = ({BANKS{head_valid & ~head_config}} & head_bank)
                     | ({BANKS{~head_valid & ring_busy & ~ring_config}} & ring_bank);
  assign popped_target = ({BANKS{second_valid & ~second_config}} & second_bank)
                       | ({BANKS{~second_valid & ring_busy & ~ring_config}} & ring_bank);
  assign stay_target = early_pop ? popped_target : held_target;
  assign target_next = ({BANKS{pop}} & popped_target) | ({BANKS{~pop}} & stay_target);
  assign far_target_next = ({BANKS{far_pop}} & popped_target) | ({BANKS{~far_pop}} & stay_target);

  // Kept as well, or synthesis folds it into a pop copy's target and the slices read that one.
  // The far banks' slices take their bits from the far pop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_target <= '0;
    end else begin
      head_target <= (FAR_BANKS & far_target_next) | (~FAR_BANKS & target_next);
    end
  end

  // Pop copy targets
  // Each pop copy of the dispatcher gets its own target register, which can sit beside it. One
  // register shared with the slices along the spine was placed between the two, and the pop
  // crossed that wire twice in one cycle. Kept for the same reason as the far slots.
  for (genvar copy = 0; copy < POP_COPIES; copy++) begin : g_pop_target
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pop_target[copy] <= '0;
      end else begin
        pop_target[copy] <= target_next;
      end
    end
  end

  for (genvar copy = 0; copy < FAR_POP_COPIES; copy++) begin : g_far_pop_target
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        far_pop_target[copy] <= '0;
      end else begin
        far_pop_target[copy] <= far_target_next;
      end
    end
  end

`ifdef WMU_QUEUE_PROOF
  // Protocol
  // The credits never let a flit into a full queue, and nothing pops an empty head. Both pops
  // come from equal copies of the dispatch state, which proof-dispatch shows.
  always_comb begin
    assume (!(push && occupancy == 3'(DEPTH)));
    assume (!((pop || early_pop) && !head_valid));
    assume (far_pop == pop);
  end

  // Checked from the first reset on, and the reference from then until scan_en rises, because a
  // shift overwrites every flit
  logic reset_seen;
  logic tracking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      tracking <= 1'b1;
    end else if (scan_en) begin
      tracking <= 1'b0;
    end
  end

  // Slot state
  // A slot holds a flit when it is the head and the head is valid, or the other and the second is.
  logic [SLOTS-1:0] slot_valid;

  assign slot_valid[0] = select[1] ? second_valid : head_valid;
  assign slot_valid[1] = select[1] ? head_valid : second_valid;

  always_comb begin
    assert (reset_seen || !tracking);
    if (reset_seen) begin
      assert (!second_valid || head_valid);
      assert (select == 2'b01 || select == 2'b10);
      assert (fill == (select[1] ^ head_valid ^ second_valid));
      assert (buffered <= 3'(RING));
    end
  end

  // Copies against the originals
  always_comb begin
    if (reset_seen) begin
      assert (far_select == select);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[slot]) begin
          assert (far_inverted[slot] == head_inverted[slot]);
        end
      end
    end
  end

  for (genvar copy = 0; copy < POP_COPIES; copy++) begin : g_proof
    always_comb begin
      assert (pop_target[copy] == head_target);
    end
  end

  for (genvar copy = 0; copy < FAR_POP_COPIES; copy++) begin : g_far_proof
    always_comb begin
      assert (far_pop_target[copy] == head_target);
    end
  end

  // The pop's picks against the plain expressions, with either pop counting as a pop
  logic             any_pop;
  logic [SLOTS-1:0] plain_slot_valid;
  logic             plain_select;
  logic [WIDTH-1:0] plain_head;
  logic [BANKS-1:0] plain_bank;
  logic [BANKS-1:0] plain_target;

  assign any_pop = pop | early_pop;
  assign plain_select = select[1] ^ any_pop;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      plain_slot_valid[slot] = slot_load[slot] || (slot_valid[slot] && !(any_pop && select[slot]));
    end
  end

  assign plain_head = slot_load[plain_select] ? ring_out : ~head_inverted[plain_select];

  wmu_hash u_plain_hash (
    .addr       (plain_head[ADDR_LSB +: ADDR_W]),
    .hash_select(hash_select),
    .remap      (remap),
    .bank       (plain_bank)
  );

  assign plain_target = (plain_slot_valid[plain_select] && !(HAS_CONFIG && plain_head[CONFIG_BIT])) ? plain_bank : '0;

  always_comb begin
    if (reset_seen) begin
      assert (select_next == (plain_select ? 2'b10 : 2'b01));
      assert (far_select_next == (plain_select ? 2'b10 : 2'b01));
      assert (head_valid_next == plain_slot_valid[plain_select]);
      assert (second_valid_next == plain_slot_valid[!plain_select]);
      assert (target_next == plain_target);
      assert (far_target_next == plain_target);
    end
  end

  // Every gate group against one register per entry and slot on the free-running clock. A gate
  // also opens for scan_en, so the plain registers load with it too.
  logic [RING-1:0][WIDTH-1:0]  plain_ring;
  logic [SLOTS-1:0][WIDTH-1:0] plain_slot;
  logic [SLOTS-1:0][WIDTH-1:0] plain_far;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RING; entry++) begin
      if ((push && write_slot[entry]) || scan_en) begin
        plain_ring[entry] <= push_data;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_load[slot] || scan_en) begin
        plain_slot[slot] <= ~ring_out;
        plain_far[slot] <= ~ring_out;
      end
    end
  end

  always_comb begin
    assert (ring == plain_ring);
    assert (head_inverted == plain_slot);
    assert (far_inverted == plain_far);
  end

  // Reference queue
  // A plain queue of the same depth with one head register, which loads from a shifting ring
  // after a pop or while empty, and a target register hashed from the next head
  logic [DEPTH-2:0][WIDTH-1:0] reference_ring;
  logic [2:0]                  reference_buffered;
  logic                        reference_valid;
  logic [WIDTH-1:0]            reference_head;
  logic [BANKS-1:0]            reference_target;
  logic                        reference_load;
  logic                        reference_valid_next;
  logic [WIDTH-1:0]            reference_head_next;
  logic [BANKS-1:0]            reference_bank;

  assign reference_load = (any_pop || !reference_valid) && reference_buffered != 3'd0;
  assign reference_valid_next = (reference_valid && !any_pop) || reference_buffered != 3'd0;
  assign reference_head_next = reference_load ? reference_ring[0] : reference_head;

  wmu_hash u_reference_hash (
    .addr       (reference_head_next[ADDR_LSB +: ADDR_W]),
    .hash_select(hash_select),
    .remap      (remap),
    .bank       (reference_bank)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_buffered <= 3'd0;
      reference_valid <= 1'b0;
      reference_target <= '0;
    end else begin
      reference_valid <= reference_valid_next;
      reference_head <= reference_head_next;
      if (reference_valid_next && !(HAS_CONFIG && reference_head_next[CONFIG_BIT])) begin
        reference_target <= reference_bank;
      end else begin
        reference_target <= '0;
      end
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        if (reference_load && entry < DEPTH - 2) begin
          reference_ring[entry] <= reference_ring[entry + 1];
        end
        if (push && 32'(entry) == 32'(reference_buffered) - 32'(reference_load)) begin
          reference_ring[entry] <= push_data;
        end
      end
      reference_buffered <= reference_buffered + 3'(push) - 3'(reference_load);
    end
  end

  // The queue's flits in order behind the head, against the reference ring
  logic [$clog2(RING)-1:0]     read_index;
  logic [DEPTH-2:0][WIDTH-1:0] waiting;
  logic [RING-1:0]             expected_write;

  always_comb begin
    read_index = '0;
    for (int entry = 0; entry < RING; entry++) begin
      if (read_slot[entry]) begin
        read_index = read_index | $clog2(RING)'(entry);
      end
    end
    waiting = '0;
    if (second_valid) begin
      waiting[0] = ~head_inverted[select[0]];
    end
    for (int entry = 0; entry < RING; entry++) begin
      waiting[entry + 32'(second_valid)] = ring[(32'(read_index) + entry) % RING];
    end
    expected_write = '0;
    for (int entry = 0; entry < RING; entry++) begin
      if (read_slot[entry]) begin
        expected_write[(entry + 32'(buffered)) % RING] = 1'b1;
      end
    end
  end

  always_comb begin
    if (tracking) begin
      assert (read_slot != 0 && (read_slot & (read_slot - 1)) == 0);
      assert (write_slot == expected_write);
      assert (head_valid == reference_valid);
      assert (occupancy == reference_buffered + 3'(reference_valid));
      assert (head_target == reference_target);
      if (head_valid) begin
        assert (head_data == reference_head);
        assert (far_head_data == reference_head);
      end
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        if (32'(entry) < 32'(reference_buffered)) begin
          assert (waiting[entry] == reference_ring[entry]);
        end
      end
    end
  end
`endif

endmodule
