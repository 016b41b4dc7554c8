// Receive queue and credit return of the snoop link
module wmu_snp_rx
  import wmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Snoop link
  input  logic                    link_active,
  input  logic                    active_in,
  input  logic                    valid,
  input  logic [ADDR_W-1:0]       addr,
  input  logic [DATA_W-1:0]       data,
  output logic                    credit,

  // Configuration
  input  logic                    hash_select,
  input  logic [BANKS*BANK_W-1:0] remap,

  // Queue head
  output logic                    head_valid,
  output logic [BANKS-1:0]        head_bank,
  output logic [ADDR_W-1:0]       head_addr,
  output logic [DATA_W-1:0]       head_data,
  input  logic                    pop
);

  localparam int ADDR_LSB = 0;
  localparam int DATA_LSB = ADDR_LSB + ADDR_W;
  localparam int FLIT_W = DATA_LSB + DATA_W;

  logic              link_up;
  logic              seen;
  logic [FLIT_W-1:0] head_flit;
  logic [2:0]        occupancy;

  assign seen = valid & link_up;

  // Queue
  wmu_top_queue #(
    .DEPTH   (SNOOP_LINK_DEPTH),
    .WIDTH   (FLIT_W),
    .ADDR_LSB(ADDR_LSB)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (seen),
    .push_data  ({data, addr}),
    .pop        (pop),
    .hash_select(hash_select),
    .remap      (remap),
    .head_valid (head_valid),
    .head_data  (head_flit),
    .head_bank  (head_bank),
    .occupancy  (occupancy)
  );

  assign head_addr = head_flit[ADDR_LSB +: ADDR_W];
  assign head_data = head_flit[DATA_LSB +: DATA_W];

  // Credits
  wmu_top_rx_credit #(
    .DEPTH(SNOOP_LINK_DEPTH)
  ) u_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_active(link_active),
    .active_in  (active_in),
    .link_up    (link_up),
    .push       (seen),
    .pop        (pop),
    .drop       (1'b0),
    .occupancy  (occupancy),
    .credit     (credit)
  );

endmodule
