`timescale 1ns/1ps

// Top from an unknown start: core and TAP reset, link start-up, a little traffic and an IDCODE read
module fourstate_top_tb;

  localparam real HALF_PERIOD = 0.41665;
  localparam real TCK_HALF_PERIOD = 20.0;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int FAR_END_CREDITS = 4;

  // Client links
  logic         cl0_active_in = 1'b0;
  logic         cl0_active_out;
  logic         cl0_valid = 1'b0;
  logic [1:0]   cl0_op = '0;
  logic [3:0]   cl0_aop = '0;
  logic [1:0]   cl0_quarter = '0;
  logic [39:0]  cl0_addr = '0;
  logic [7:0]   cl0_id = '0;
  logic [511:0] cl0_data = '0;
  logic [63:0]  cl0_mask = '0;
  logic         cl0_credit;
  logic         cl1_active_in = 1'b0;
  logic         cl1_active_out;
  logic         cl1_valid = 1'b0;
  logic [1:0]   cl1_op = '0;
  logic [3:0]   cl1_aop = '0;
  logic [1:0]   cl1_quarter = '0;
  logic [39:0]  cl1_addr = '0;
  logic [7:0]   cl1_id = '0;
  logic [511:0] cl1_data = '0;
  logic [63:0]  cl1_mask = '0;
  logic         cl1_credit;

  // Result, snoop and writeback links
  logic         rsp_active_in = 1'b0;
  logic         rsp_active_out;
  logic [1:0]   rsp_valid;
  logic [1:0]   rsp_link;
  logic [15:0]  rsp_id;
  logic [31:0]  rsp_seq;
  logic [255:0] rsp_data;
  logic [1:0]   rsp_credit = '0;
  logic         snp_active_in = 1'b0;
  logic         snp_active_out;
  logic         snp_valid = 1'b0;
  logic [39:0]  snp_addr = '0;
  logic [511:0] snp_data = '0;
  logic         snp_credit;
  logic         snp_cmp_valid;
  logic [39:0]  snp_cmp_addr;
  logic [15:0]  snp_cmp_seq;
  logic         snp_cmp_nobuf;
  logic         snp_cmp_credit = 1'b0;
  logic         wb_active_in = 1'b0;
  logic         wb_active_out;
  logic         wb_valid;
  logic [39:0]  wb_addr;
  logic [511:0] wb_data;
  logic         wb_credit = 1'b0;

  // Fill bus, clocks, reset and test
  logic [287:0] l2f_w_in = '0;
  logic [287:0] l2f_w_out;
  logic [287:0] l2f_e_in = '0;
  logic [287:0] l2f_e_out;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_clk_p0 = 1'b0;
  logic         scan_clk_p1 = 1'b0;
  logic         scan_clk_p2 = 1'b0;
  logic         scan_clk_p3 = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b0;

  wmu_top dut (.*);

  always #HALF_PERIOD clk = ~clk;
  always #TCK_HALF_PERIOD tck = ~tck;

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
      known("cl0_active_out", cl0_active_out);
      known("cl0_credit", cl0_credit);
      known("cl1_active_out", cl1_active_out);
      known("cl1_credit", cl1_credit);
      known("rsp_active_out", rsp_active_out);
      known("rsp_valid", rsp_valid);
      known("snp_active_out", snp_active_out);
      known("snp_credit", snp_credit);
      known("snp_cmp_valid", snp_cmp_valid);
      known("wb_active_out", wb_active_out);
      known("wb_valid", wb_valid);
      known("tdo", tdo);
      known("scan_out", scan_out);
      for (int lane = 0; lane < 2; lane++) begin
        if (rsp_valid[lane] === 1'b1) begin
          known($sformatf("rsp_link[%0d]", lane), rsp_link[lane]);
          known($sformatf("rsp_id lane %0d", lane), rsp_id[8*lane +: 8]);
          known($sformatf("rsp_seq lane %0d", lane), rsp_seq[16*lane +: 16]);
          known($sformatf("rsp_data lane %0d", lane), rsp_data[128*lane +: 128]);
        end
      end
      if (snp_cmp_valid === 1'b1) begin
        known("snp_cmp_addr", snp_cmp_addr);
        known("snp_cmp_seq", snp_cmp_seq);
        known("snp_cmp_nobuf", snp_cmp_nobuf);
      end
      if (wb_valid === 1'b1) begin
        known("wb_addr", wb_addr);
        known("wb_data", wb_data);
      end
      if (unknown != 0) begin
        $display("FOURSTATE FAIL %0d unknown outputs at cycle %0d", unknown, cycle);
        $finish;
      end
    end
  end

  // Credits that the WMU returns, and the far ends of its own senders
  int client_credits [2] = '{0, 0};
  int snoop_credits = 0;
  int results = 0;
  int writebacks = 0;
  int completions = 0;
  int far_end_credits = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cl0_credit === 1'b1) client_credits[0] <= client_credits[0] + 1;
    if (cl1_credit === 1'b1) client_credits[1] <= client_credits[1] + 1;
    if (snp_credit === 1'b1) snoop_credits <= snoop_credits + 1;
    if (rsp_valid[0] === 1'b1 || rsp_valid[1] === 1'b1) results <= results + 1;
    if (wb_valid === 1'b1) writebacks <= writebacks + 1;
    if (snp_cmp_valid === 1'b1) completions <= completions + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("FOURSTATE FAIL time-out after %0d cycles (results %0d, writebacks %0d, completions %0d)",
               cycle, results, writebacks, completions);
      $finish;
    end
  end

  // Each taken flit returns its credit a cycle later, after the opening credits
  always @(negedge clk) begin
    if (rsp_active_out === 1'b1 && far_end_credits < FAR_END_CREDITS) begin
      rsp_credit <= 2'b11;
      wb_credit <= 1'b1;
      snp_cmp_credit <= 1'b1;
      far_end_credits <= far_end_credits + 1;
    end else begin
      rsp_credit <= rsp_valid & 2'b11;
      wb_credit <= wb_valid === 1'b1;
      snp_cmp_credit <= snp_cmp_valid === 1'b1;
    end
  end

  task automatic send_request(input int link, input logic [1:0] op, input logic [3:0] aop, input logic [1:0] quarter,
                              input logic [39:0] addr, input logic [63:0] mask);
    wait (client_credits[link] > 0);
    @(negedge clk);
    client_credits[link]--;
    if (link == 0) begin
      {cl0_valid, cl0_op, cl0_aop, cl0_quarter, cl0_addr, cl0_id} = {1'b1, op, aop, quarter, addr, addr[7:0]};
      cl0_data = {16{addr[31:0] ^ 32'h5A5A_C3C3}};
      cl0_mask = mask;
    end else begin
      {cl1_valid, cl1_op, cl1_aop, cl1_quarter, cl1_addr, cl1_id} = {1'b1, op, aop, quarter, addr, addr[7:0]};
      cl1_data = {16{addr[31:0] ^ 32'h3C3C_A5A5}};
      cl1_mask = mask;
    end
    @(negedge clk);
    cl0_valid = 1'b0;
    cl1_valid = 1'b0;
  endtask

  task automatic send_snoop(input logic [39:0] addr);
    wait (snoop_credits > 0);
    @(negedge clk);
    snoop_credits--;
    snp_valid = 1'b1;
    snp_addr = addr;
    snp_data = {16{~addr[31:0]}};
    @(negedge clk);
    snp_valid = 1'b0;
  endtask

  // IDCODE read: Test-Logic-Reset, Run-Test/Idle, then 32 bits out of Shift-DR
  task automatic read_idcode();
    @(negedge tck) tms = 1'b0;
    @(negedge tck) tms = 1'b1;
    @(negedge tck) tms = 1'b0;
    @(negedge tck) tms = 1'b0;
    repeat (31) @(negedge tck);
    @(negedge tck) tms = 1'b1;
    @(negedge tck) tms = 1'b1;
    @(negedge tck) tms = 1'b0;
  endtask

  localparam logic [39:0] LINE_A = 40'h00_1234_0028;
  localparam logic [39:0] LINE_B = 40'h00_0777_0038;
  localparam logic [39:0] LINE_D = 40'h00_0042_0048;

  initial begin
    #50 trst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    {cl0_active_in, cl1_active_in, rsp_active_in, snp_active_in, wb_active_in} = '1;

    fork
      read_idcode();
      begin
        send_request(0, 2'd0, 4'd0, 2'd0, LINE_A, 64'h0000_0000_0000_FFFF);
        send_request(0, 2'd1, 4'd0, 2'd0, LINE_A, '0);
        send_request(1, 2'd0, 4'd0, 2'd0, LINE_D, 64'hFF00_0000_0000_0000);
        wait (results == 1);
        send_snoop(LINE_A);
        send_snoop(LINE_B);
        wait (writebacks == 1 && completions == 2);
      end
    join
    repeat (20) @(negedge clk);
    $display("FOURSTATE PASS %0d cycles, %0d results, %0d writebacks, %0d completions",
             cycle, results, writebacks, completions);
    $finish;
  end

endmodule
