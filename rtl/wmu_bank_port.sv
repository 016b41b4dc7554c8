// Input mux beside one bank, from the two request buses and the snoop bus
module wmu_bank_port
  import wmu_pkg::*;
(
  input  logic                select_request_0,
  input  logic                select_request_1,
  input  logic                select_snoop,

  // Request buses
  input  logic                request_atomic_0,
  input  logic [3:0]          request_aop_0,
  input  logic [1:0]          request_quarter_0,
  input  logic [ADDR_W-1:0]   request_addr_0,
  input  logic [ID_W-1:0]     request_id_0,
  input  logic [DATA_W-1:0]   request_data_0,
  input  logic [MASK_W-1:0]   request_mask_0,
  input  logic                request_atomic_1,
  input  logic [3:0]          request_aop_1,
  input  logic [1:0]          request_quarter_1,
  input  logic [ADDR_W-1:0]   request_addr_1,
  input  logic [ID_W-1:0]     request_id_1,
  input  logic [DATA_W-1:0]   request_data_1,
  input  logic [MASK_W-1:0]   request_mask_1,

  // Snoop bus
  input  logic [ADDR_W-1:0]   snoop_addr,
  input  logic [DATA_W-1:0]   snoop_data,

  // Bank input
  output logic                in_valid,
  output logic                in_snoop,
  output logic [1:0]          in_op,
  output logic [3:0]          in_aop,
  output logic [1:0]          in_quarter,
  output logic [ADDR_W-1:0]   in_addr,
  output logic [TAG_ID_W-1:0] in_id,
  output logic [DATA_W-1:0]   in_data,
  output logic [MASK_W-1:0]   in_mask
);

  assign in_valid = select_request_0 | select_request_1 | select_snoop;
  assign in_snoop = select_snoop;

  // Only writes and atomics are dispatched, so the opcode is one bit wide on the buses
  assign in_op = {1'b0, (select_request_0 & request_atomic_0) | (select_request_1 & request_atomic_1)};

  assign in_aop = ({4{select_request_0}} & request_aop_0) | ({4{select_request_1}} & request_aop_1);
  assign in_quarter = ({2{select_request_0}} & request_quarter_0) | ({2{select_request_1}} & request_quarter_1);
  assign in_id = {select_request_1, ({ID_W{select_request_0}} & request_id_0) | ({ID_W{select_request_1}} & request_id_1)};
  assign in_mask = ({MASK_W{select_request_0}} & request_mask_0) | ({MASK_W{select_request_1}} & request_mask_1);

  assign in_addr = ({ADDR_W{select_request_0}} & request_addr_0)
                 | ({ADDR_W{select_request_1}} & request_addr_1)
                 | ({ADDR_W{select_snoop}} & snoop_addr);

  assign in_data = ({DATA_W{select_request_0}} & request_data_0)
                 | ({DATA_W{select_request_1}} & request_data_1)
                 | ({DATA_W{select_snoop}} & snoop_data);

endmodule
