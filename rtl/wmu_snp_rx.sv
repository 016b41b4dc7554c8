// Port registers, receive queue and credit return of the snoop link
module wmu_snp_rx
  import wmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Snoop link
  input  logic                    link_enable,
  input  logic                    active_in,
  output logic                    active_seen,
  output logic                    active_out,
  input  logic                    valid,
  input  logic [ADDR_W-1:0]       addr,
  input  logic [DATA_W-1:0]       data,
  output logic                    credit,

  // Configuration
  input  logic                    hash_select,
  input  logic [BANKS*BANK_W-1:0] remap,

  // Queue head, its target for the slices and for each pop copy, and its data for each half
  // of the die (0 north, 1 south). The south's copies take the near pop and the north's the far.
  output logic [BANKS-1:0]        head_target,
  output logic [BANKS-1:0]        pop_target,
  output logic [BANKS-1:0]        far_pop_target,
  output logic [BANKS-1:0]        request_pop_target,
  output logic [BANKS-1:0]        request_far_pop_target,
  output logic [1:0][ADDR_W-1:0]  head_addr,
  output logic [1:0][DATA_W-1:0]  head_data,
  input  logic                    pop,
  input  logic                    far_pop
);

  localparam int ADDR_LSB = 0;
  localparam int DATA_LSB = ADDR_LSB + ADDR_W;
  localparam int FLIT_W = DATA_LSB + DATA_W;

  logic              link_up;
  logic              port_valid;
  logic [FLIT_W-1:0] port_flit;
  logic [FLIT_W-1:0] head_flit;
  logic [FLIT_W-1:0] north_flit;
  logic [2:0]        occupancy;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_seen <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      active_seen <= active_in;
      port_valid <= valid & link_up;
    end
  end

  always_ff @(posedge clk) begin
    port_flit <= {data, addr};
  end

  // Queue
  // The queue sits at the south end, so its far head serves the north half
  wmu_top_queue #(
    .DEPTH         (SNOOP_LINK_DEPTH),
    .WIDTH         (FLIT_W),
    .ADDR_LSB      (ADDR_LSB),
    .POP_COPIES    (2),
    .FAR_POP_COPIES(2),
    .FAR_BANKS     (~SOUTH_BANKS)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (port_valid),
    .push_data     (port_flit),
    .pop           (pop),
    .far_pop       (far_pop),
    .early_pop     (1'b0),
    .hash_select   (hash_select),
    .remap         (remap),
    .head_valid    (),
    .head_data     (head_flit),
    .far_head_data (north_flit),
    .head_target   (head_target),
    .pop_target    ({request_far_pop_target, pop_target}),
    .far_pop_target({request_pop_target, far_pop_target}),
    .occupancy     (occupancy)
  );

  assign head_addr[0] = north_flit[ADDR_LSB +: ADDR_W];
  assign head_data[0] = north_flit[DATA_LSB +: DATA_W];
  assign head_addr[1] = head_flit[ADDR_LSB +: ADDR_W];
  assign head_data[1] = head_flit[DATA_LSB +: DATA_W];

  // Credits
  wmu_top_rx_credit #(
    .DEPTH(SNOOP_LINK_DEPTH)
  ) u_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_enable(link_enable),
    .active_seen(active_seen),
    .active_out (active_out),
    .link_up    (link_up),
    .push       (port_valid),
    .pop        (pop),
    .drop       (1'b0),
    .occupancy  (occupancy),
    .credit     (credit)
  );

endmodule
