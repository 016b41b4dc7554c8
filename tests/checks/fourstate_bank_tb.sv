`timescale 1ns/1ps

// Bank from an unknown start: reset, then a few operations on SRAM words that were never written
module fourstate_bank_tb;

  localparam real HALF_PERIOD = 0.41665;
  localparam int WATCHDOG_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_snoop = 1'b0;
  logic [1:0]   in_op = '0;
  logic [3:0]   in_aop = '0;
  logic [1:0]   in_quarter = '0;
  logic [39:0]  in_addr = '0;
  logic [8:0]   in_id = '0;
  logic [511:0] in_data = '0;
  logic [63:0]  in_mask = '0;
  logic         in_req_credit;
  logic         in_snp_credit;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [8:0]   rsp_id;
  logic [15:0]  rsp_seq;
  logic [127:0] rsp_data;
  logic         wb_valid;
  logic         wb_ready = 1'b1;
  logic         wb_nobuf;
  logic [39:0]  wb_addr;
  logic [15:0]  wb_seq;
  logic [511:0] wb_data;
  logic         idle;
  logic [287:0] l2f_in = '0;
  logic [287:0] l2f_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [9:0]   mbist_fail;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  wmu_bank dut (.*);

  always #HALF_PERIOD clk = ~clk;

  // Unknown outputs
  int  cycle = 0;
  bit  checking = 1'b0;
  int  unknown = 0;

  task automatic known(input string name, input logic [511:0] value);
    if ($isunknown(value)) begin
      $display("cycle %0d: %s is unknown (%h)", cycle, name, value);
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      known("in_req_credit", in_req_credit);
      known("in_snp_credit", in_snp_credit);
      known("rsp_valid", rsp_valid);
      known("wb_valid", wb_valid);
      known("idle", idle);
      known("mbist_done", mbist_done);
      known("mbist_fail", mbist_fail);
      known("scan_out", scan_out);
      if (rsp_valid === 1'b1) begin
        known("rsp_id", rsp_id);
        known("rsp_seq", rsp_seq);
        known("rsp_data", rsp_data);
      end
      if (wb_valid === 1'b1) begin
        known("wb_nobuf", wb_nobuf);
        known("wb_addr", wb_addr);
        known("wb_seq", wb_seq);
        known("wb_data", wb_data);
      end
      if (unknown != 0) begin
        $display("FOURSTATE FAIL %0d unknown outputs at cycle %0d", unknown, cycle);
        $finish;
      end
    end
  end

  // Credits and responses
  int request_credits = 0;
  int snoop_credits = 0;
  int results = 0;
  int writebacks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_req_credit === 1'b1) request_credits <= request_credits + 1;
    if (in_snp_credit === 1'b1) snoop_credits <= snoop_credits + 1;
    if (rsp_valid === 1'b1 && rsp_ready) results <= results + 1;
    if (wb_valid === 1'b1 && wb_ready) writebacks <= writebacks + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("FOURSTATE FAIL time-out after %0d cycles (results %0d, writebacks %0d)", cycle, results, writebacks);
      $finish;
    end
  end

  task automatic send(input bit snoop, input logic [1:0] op, input logic [3:0] aop, input logic [1:0] quarter,
                      input logic [39:0] addr, input logic [63:0] mask);
    if (snoop) wait (snoop_credits > 0);
    else wait (request_credits > 0);
    @(negedge clk);
    if (snoop) snoop_credits--;
    else request_credits--;
    in_valid = 1'b1;
    in_snoop = snoop;
    in_op = op;
    in_aop = aop;
    in_quarter = quarter;
    in_addr = addr;
    in_id = addr[8:0];
    in_data = {16{addr[31:0] ^ 32'h5A5A_C3C3}};
    in_mask = mask;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // Lines at indexes 5, 7 and 9 (index = address bits 9:3)
  localparam logic [39:0] LINE_A = 40'h00_1234_0028;
  localparam logic [39:0] LINE_B = 40'h00_0777_0038;
  localparam logic [39:0] LINE_C = 40'h00_0042_0048;

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // A write, an atomic on its bytes and one that waits for the snoop
    send(1'b0, 2'd0, 4'd0, 2'd0, LINE_A, 64'h0000_0000_0000_FFFF);
    send(1'b0, 2'd1, 4'd0, 2'd0, LINE_A, '0);
    send(1'b0, 2'd1, 4'd8, 2'd2, LINE_A, '0);
    repeat (12) @(negedge clk);
    send(1'b1, 2'd0, 4'd0, 2'd0, LINE_A, '0);

    // A snoop with no buffer, and an empty write that is snooped
    send(1'b1, 2'd0, 4'd0, 2'd0, LINE_B, '0);
    send(1'b0, 2'd0, 4'd0, 2'd0, LINE_C, '0);
    repeat (12) @(negedge clk);
    send(1'b1, 2'd0, 4'd0, 2'd0, LINE_C, '0);

    wait (results == 2 && writebacks == 3 && idle === 1'b1);
    repeat (20) @(negedge clk);
    $display("FOURSTATE PASS %0d cycles, %0d results, %0d writebacks", cycle, results, writebacks);
    $finish;
  end

endmodule
