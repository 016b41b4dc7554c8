// Output stage of a bank: the result register, the result queue and the writeback-and-completion
// queue. An atomic reserves a result slot and a snoop a writeback slot when it issues, and the slot
// counts as used until the top takes the flit, so a push always finds room and no stage after issue
// stalls. The writeback data comes from the merge stage's W register.
module wmu_bank_out
  import wmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Result reservation and capture
  input  logic                 rsp_reserve,
  input  logic                 rsp_release,
  output logic                 rsp_room,
  input  logic                 rsp_capture,
  input  logic [TAG_ID_W-1:0]  rsp_capture_id,
  input  logic [SEQ_W-1:0]     rsp_capture_seq,
  input  logic [QUARTER_W-1:0] rsp_capture_data,

  // Writeback reservation and push
  input  logic                 wb_reserve,
  output logic                 wb_room,
  input  logic                 wb_push,
  input  logic                 wb_push_nobuf,
  input  logic [ADDR_W-1:0]    wb_push_addr,
  input  logic [SEQ_W-1:0]     wb_push_seq,
  input  logic [DATA_W-1:0]    wb_push_data,

  // Result port
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [TAG_ID_W-1:0]  rsp_id,
  output logic [SEQ_W-1:0]     rsp_seq,
  output logic [QUARTER_W-1:0] rsp_data,

  // Writeback and completion port
  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic                 wb_nobuf,
  output logic [ADDR_W-1:0]    wb_addr,
  output logic [SEQ_W-1:0]     wb_seq,
  output logic [DATA_W-1:0]    wb_data,

  output logic                 empty
);

  localparam int RESULT_W = TAG_ID_W + SEQ_W + QUARTER_W;
  localparam int WRITEBACK_W = 1 + ADDR_W + SEQ_W + DATA_W;

  logic                   result_valid;
  logic [TAG_ID_W-1:0]    result_id;
  logic [SEQ_W-1:0]       result_seq;
  logic [QUARTER_W-1:0]   result_data;
  logic                   rsp_pop;
  logic                   wb_pop;
  logic [2:0]             rsp_used;
  logic [1:0]             wb_used;
  logic [DATA_W-1:0]      wb_line;
  logic [RESULT_W-1:0]    rsp_head;
  logic [WRITEBACK_W-1:0] wb_head;

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= rsp_capture;
    end
  end

  always_ff @(posedge clk) begin
    result_id <= rsp_capture_id;
    result_seq <= rsp_capture_seq;
    result_data <= rsp_capture_data;
  end

  // Reservations
  assign rsp_pop = rsp_valid & rsp_ready;
  assign wb_pop = wb_valid & wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_used <= 3'd0;
      wb_used <= 2'd0;
    end else begin
      rsp_used <= rsp_used + {2'd0, rsp_reserve} - {2'd0, rsp_release} - {2'd0, rsp_pop};
      wb_used <= wb_used + {1'b0, wb_reserve} - {1'b0, wb_pop};
    end
  end

  // The slot that the top takes in this cycle counts as free, so that four slots carry one atomic per
  // cycle from issue to port. This puts rsp_ready on the issue decision, but not on the macro enables.
  assign rsp_room = (rsp_used < 3'(RESULT_DEPTH)) | rsp_pop;
  assign wb_room = wb_used < 2'(WRITEBACK_DEPTH);
  assign empty = (rsp_used == 3'd0) & (wb_used == 2'd0);

  // Result queue
  wmu_bank_queue #(
    .DEPTH(RESULT_DEPTH),
    .WIDTH(RESULT_W)
  ) u_result_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (result_valid),
    .push_data ({result_id, result_seq, result_data}),
    .pop       (rsp_pop),
    .head_valid(rsp_valid),
    .head_data (rsp_head)
  );

  assign rsp_id = rsp_head[SEQ_W + QUARTER_W +: TAG_ID_W];
  assign rsp_seq = rsp_head[QUARTER_W +: SEQ_W];
  assign rsp_data = rsp_head[QUARTER_W-1:0];

  // Writeback queue
  // A completion without a buffer carries a zero line.
  assign wb_line = wb_push_nobuf ? '0 : wb_push_data;

  wmu_bank_queue #(
    .DEPTH(WRITEBACK_DEPTH),
    .WIDTH(WRITEBACK_W)
  ) u_writeback_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (wb_push),
    .push_data ({wb_push_nobuf, wb_push_addr, wb_push_seq, wb_line}),
    .pop       (wb_pop),
    .head_valid(wb_valid),
    .head_data (wb_head)
  );

  assign wb_nobuf = wb_head[WRITEBACK_W-1];
  assign wb_addr = wb_head[SEQ_W + DATA_W +: ADDR_W];
  assign wb_seq = wb_head[DATA_W +: SEQ_W];
  assign wb_data = wb_head[DATA_W-1:0];

endmodule
