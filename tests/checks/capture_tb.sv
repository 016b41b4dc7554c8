`timescale 1ns/1ps

// Capture pulses at the five clock controllers of the top, with the phase clocks parked low
module capture_tb;

  localparam real HALF_PERIOD = 0.41665;
  localparam int BRANCHES = 5;
  localparam int CAPTURES = 2;
  localparam int SHIFT_CYCLES = 12;
  localparam int CAPTURE_WINDOW = 30;
  localparam int MAX_EDGES = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;

  wmu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk_p0(1'b0),
    .scan_clk_p1(1'b0),
    .scan_clk_p2(1'b0),
    .scan_clk_p3(1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (),
    .trst_n     (trst_n)
  );

  always #HALF_PERIOD clk = ~clk;

  // Controller outputs, g0 to g3 and the top's own branch
  wire [BRANCHES-1:0] branch;
`ifdef FLAT_NETLIST
  assign branch = {dut.\u_clk_ctl_top.u_merge .Y, dut.\u_clk_ctl_g3.u_merge .Y, dut.\u_clk_ctl_g2.u_merge .Y,
                   dut.\u_clk_ctl_g1.u_merge .Y, dut.\u_clk_ctl_g0.u_merge .Y};
`else
  assign branch = {dut.u_clk_ctl_top.clk_out, dut.u_clk_ctl_g3.clk_out, dut.u_clk_ctl_g2.clk_out,
                   dut.u_clk_ctl_g1.clk_out, dut.u_clk_ctl_g0.clk_out};
`endif
  string branch_name [BRANCHES] = '{"g0", "g1", "g2", "g3", "top"};

  // Edges seen while watching
  bit      watching = 1'b0;
  int      errors = 0;
  int      rises [BRANCHES];
  realtime rise_time [BRANCHES][MAX_EDGES];
  realtime fall_time [BRANCHES][MAX_EDGES];
  realtime clk_rise;
  realtime clk_fall;

  always @(posedge clk) clk_rise = $realtime;
  always @(negedge clk) clk_fall = $realtime;

  task automatic error(input string text);
    $display("%0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  for (genvar index = 0; index < BRANCHES; index++) begin : g_watch
    always @(branch[index]) begin
      if (watching) begin
        #0;
        if ($isunknown(branch[index])) begin
          error($sformatf("branch %s is unknown", branch_name[index]));
        end else if (branch[index] && rises[index] < MAX_EDGES) begin
          rise_time[index][rises[index]] = $realtime;
          rises[index]++;
          if (!scan_en && clk_rise != $realtime) error($sformatf("branch %s rises off a clk edge", branch_name[index]));
        end else if (!branch[index] && rises[index] > 0) begin
          fall_time[index][rises[index] - 1] = $realtime;
          if (clk_fall != $realtime) error($sformatf("branch %s falls off a clk edge", branch_name[index]));
        end
      end
    end
  end

  task automatic expect_rises(input int expected, input string when);
    for (int index = 0; index < BRANCHES; index++) begin
      if (rises[index] != expected) begin
        error($sformatf("branch %s has %0d pulses %s (expected %0d)", branch_name[index], rises[index], when, expected));
      end
    end
  endtask

  initial begin
    // Functional mode clears the capture controller
    repeat (8) @(negedge clk);
    trst_n = 1'b1;

    for (int capture = 0; capture < CAPTURES; capture++) begin
      // Shift with the phase clocks parked: nothing may reach the branches
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (4) @(negedge clk);
      watching = 1'b1;
      repeat (SHIFT_CYCLES) @(negedge clk);
      expect_rises(2 * capture, "while scan_en is high");

      // Capture: scan_en falls between edges, two pulses follow
      #(HALF_PERIOD / 2) scan_en = 1'b0;
      repeat (CAPTURE_WINDOW) @(negedge clk);
      expect_rises(2 * capture + 2, "after scan_en fell");
      watching = 1'b0;
    end

    // Same edges on every branch
    for (int index = 1; index < BRANCHES; index++) begin
      for (int pulse = 0; pulse < rises[0] && pulse < rises[index]; pulse++) begin
        if (rise_time[index][pulse] != rise_time[0][pulse] || fall_time[index][pulse] != fall_time[0][pulse]) begin
          error($sformatf("pulse %0d of branch %s (%0.3f ns) is not on the edge of g0 (%0.3f ns)", pulse,
                          branch_name[index], rise_time[index][pulse], rise_time[0][pulse]));
        end
      end
    end

    if (errors == 0) $display("CAPTURE PASS 2 pulses per capture on all %0d branches, %0d captures", BRANCHES, CAPTURES);
    else $display("CAPTURE FAIL %0d errors", errors);
    $finish;
  end

endmodule
