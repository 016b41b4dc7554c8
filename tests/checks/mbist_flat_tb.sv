`timescale 1ns/1ps

// March on all 80 macros, started and read back through the TAP
module mbist_flat_tb;

  localparam real HALF_PERIOD = 0.41665;
  localparam real TCK_HALF_PERIOD = 20.0;
  localparam int BANKS = 8;
  localparam int MACROS = 10;
  localparam int STATUS_W = BANKS * MACROS + 1;
  localparam int POLLS = 30;
  localparam int MARCH_CYCLES = 2000;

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

  // TAP steps: drive on the falling edge of tck, read tdo at the rising edge
  logic tdo_sample;

  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_sample = tdo;
  endtask

  task automatic shift_ir(input logic [3:0] code);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) step(bit_index == 3, code[bit_index]);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [STATUS_W-1:0] data_in, output logic [STATUS_W-1:0] data_out);
    data_out = '0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1, data_in[bit_index]);
      data_out[bit_index] = tdo_sample;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  logic [STATUS_W-1:0] status;
  int                  failures;

  initial begin
    #100 trst_n = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(negedge clk);

    // Idle, then Run-Test/Idle
    step(1'b0, 1'b0);

    // No result before a march
    shift_ir(4'b1001);
    shift_dr(STATUS_W, '0, status);
    if (status !== '0) begin
      $display("MBIST FAIL status before the march is %h, expected zero", status);
      $finish;
    end

    // Start: MBIST_CTRL from 0 to 1
    shift_ir(4'b1000);
    shift_dr(1, '1, status);

    // Poll MBIST_STATUS until done, from the end of a march of 2,000 cycles
    shift_ir(4'b1001);
    repeat (MARCH_CYCLES) @(negedge clk);
    for (int poll = 0; poll < POLLS; poll++) begin
      shift_dr(STATUS_W, '0, status);
      if (status[0] === 1'b1) begin
        failures = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
          for (int macro = 0; macro < MACROS; macro++) begin
            if (status[1 + MACROS * bank + macro] !== 1'b0) begin
              $display("bank %0d macro %0d: fail bit %b", bank, macro, status[1 + MACROS * bank + macro]);
              failures++;
            end
          end
        end
        if (failures == 0) $display("MBIST PASS done after %0d status reads, no fail bit in %0d macros", poll + 1, BANKS * MACROS);
        else $display("MBIST FAIL %0d of %0d macros failed", failures, BANKS * MACROS);
        $finish;
      end
    end
    $display("MBIST FAIL done not seen in %0d status reads (last %h)", POLLS, status);
    $finish;
  end

endmodule
