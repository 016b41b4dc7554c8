// Receive queue and credit return of one client request link. A flit is taken into a port
// register and enters the queue in the next cycle. Reserved flits are dropped there and their
// credit is returned at once. A configuration packet is queued like a request and stays at the
// head until it applies.
module wmu_link_rx
  import wmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Client link
  input  logic                    link_enable,
  input  logic                    active_in,
  output logic                    active_out,
  input  logic                    valid,
  input  logic [1:0]              op,
  input  logic [3:0]              aop,
  input  logic [1:0]              quarter,
  input  logic [ADDR_W-1:0]       addr,
  input  logic [ID_W-1:0]         id,
  input  logic [DATA_W-1:0]       data,
  input  logic [MASK_W-1:0]       mask,
  output logic                    credit,

  // Configuration
  input  logic                    hash_select,
  input  logic [BANKS*BANK_W-1:0] remap,

  // Queue head, its target for the slices and for the near and far request pop copies, and its
  // fields for each half of the die (0 north, 1 south)
  output logic                    head_config,
  output logic [BANKS-1:0]        head_target,
  output logic [BANKS-1:0]        pop_target,
  output logic [BANKS-1:0]        far_pop_target,
  output logic [1:0]              head_atomic,
  output logic [1:0][3:0]         head_aop,
  output logic [1:0][1:0]         head_quarter,
  output logic [1:0][ADDR_W-1:0]  head_addr,
  output logic [1:0][ID_W-1:0]    head_id,
  output logic [1:0][DATA_W-1:0]  head_data,
  output logic [1:0][MASK_W-1:0]  head_mask,
  input  logic                    dispatch_pop,
  input  logic                    dispatch_far_pop,
  input  logic                    config_pop
);

  // Flit layout in the queue
  localparam int OP_LSB = 0;
  localparam int AOP_LSB = OP_LSB + 2;
  localparam int QUARTER_LSB = AOP_LSB + 4;
  localparam int ADDR_LSB = QUARTER_LSB + 2;
  localparam int ID_LSB = ADDR_LSB + ADDR_W;
  localparam int DATA_LSB = ID_LSB + ID_W;
  localparam int MASK_LSB = DATA_LSB + DATA_W;
  localparam int FLIT_W = MASK_LSB + MASK_W;

  logic                         link_up;
  logic                         port_active;
  logic                         port_valid;
  logic [FLIT_W-1:0]            port_flit;
  logic                         push;
  logic                         drop;
  logic                         pop;
  logic                         head_valid;
  logic [FLIT_W-1:0]            head_flit;
  logic [FLIT_W-1:0]            south_flit;
  logic [1:0][FLIT_W-1:0]       half_flit;
  logic [1:0]                   head_op;
  logic [2:0]                   occupancy;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_active <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      port_active <= active_in;
      port_valid <= valid & link_up;
    end
  end

  always_ff @(posedge clk) begin
    port_flit <= {mask, data, id, addr, quarter, aop, op};
  end

  // Entry
  assign drop = port_valid & (port_flit[OP_LSB +: 2] == OP_RESERVED);
  assign push = port_valid & ~drop;

  // Queue
  assign pop = dispatch_pop | config_pop;

  // The queue sits at the north end, so its far head serves the south half
  wmu_top_queue #(
    .DEPTH     (LINK_DEPTH),
    .WIDTH     (FLIT_W),
    .ADDR_LSB  (ADDR_LSB),
    .HAS_CONFIG(1'b1),
    .CONFIG_BIT(OP_LSB + 1),
    .FAR_BANKS (SOUTH_BANKS)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (port_flit),
    .pop           (dispatch_pop),
    .far_pop       (dispatch_far_pop),
    .early_pop     (config_pop),
    .hash_select   (hash_select),
    .remap         (remap),
    .head_valid    (head_valid),
    .head_data     (head_flit),
    .far_head_data (south_flit),
    .head_target   (head_target),
    .pop_target    (pop_target),
    .far_pop_target(far_pop_target),
    .occupancy     (occupancy)
  );

  assign half_flit[0] = head_flit;
  assign half_flit[1] = south_flit;

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign head_atomic[half] = half_flit[half][OP_LSB];
    assign head_aop[half] = half_flit[half][AOP_LSB +: 4];
    assign head_quarter[half] = half_flit[half][QUARTER_LSB +: 2];
    assign head_addr[half] = half_flit[half][ADDR_LSB +: ADDR_W];
    assign head_id[half] = half_flit[half][ID_LSB +: ID_W];
    assign head_data[half] = half_flit[half][DATA_LSB +: DATA_W];
    assign head_mask[half] = half_flit[half][MASK_LSB +: MASK_W];
  end

  assign head_op = head_flit[OP_LSB +: 2];

  // Reserved flits never enter, so bit 1 alone marks a configuration packet, which the queue
  // keeps out of the head target
  assign head_config = head_valid & head_op[1];

  // Credits
  wmu_top_rx_credit #(
    .DEPTH(LINK_DEPTH)
  ) u_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_enable(link_enable),
    .active_seen(port_active),
    .active_out (active_out),
    .link_up    (link_up),
    .push       (push),
    .pop        (pop),
    .drop       (drop),
    .occupancy  (occupancy),
    .credit     (credit)
  );

endmodule
