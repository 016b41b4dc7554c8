`timescale 1ns/1ps

// Shift a pattern through every chain of a stitched netlist, each chain on its own phase clock
module scan_shift_tb;

  // Chain count, cycles and two phase bits a chain, defined by scan_shift.py
  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;
  localparam logic [2*CHAINS-1:0] PHASES = `PHASES;
  localparam real SHIFT_PERIOD = 4.0;
  localparam real PHASE_STEP = 1.0;
  localparam real CLK_HALF_PERIOD = 0.41665;

  logic [CHAINS-1:0] stimulus [CYCLES+1];
  logic [CHAINS-1:0] observed [CYCLES];
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [3:0]        phase_clk = '0;
  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic              start = 1'b0;
  int                finished = 0;

`ifdef TOP
  wmu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk_p0(phase_clk[0]),
    .scan_clk_p1(phase_clk[1]),
    .scan_clk_p2(phase_clk[2]),
    .scan_clk_p3(phase_clk[3]),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tck        (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (),
    .trst_n     (1'b0)
  );

  // The capture controller synchronizes scan_en on clk, so clk keeps running in shift
  always #CLK_HALF_PERIOD clk = ~clk;
`else
  wmu_bank dut (
    .clk      (phase_clk[0]),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  initial begin
    string file;
    if (!$value$plusargs("stimulus=%s", file)) begin
      $display("SHIFT FAIL no +stimulus file");
      $finish;
    end
    $readmemb(file, stimulus);
    scan_in = stimulus[0];
    repeat (20) #(2 * CLK_HALF_PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (20) #(2 * CLK_HALF_PERIOD);
    start = 1'b1;
  end

  // Each phase drives its chains just after its rising edge and samples them just before the next
  // one. A chain clocked on any other phase then delivers its pattern one cycle early.
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    initial begin
      wait (start);
      #(phase * PHASE_STEP);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        phase_clk[phase] = 1'b1;
        #0.1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (PHASES[2*chain +: 2] == phase) scan_in[chain] = stimulus[cycle + 1][chain];
        end
        #(SHIFT_PERIOD / 2 - 0.1) phase_clk[phase] = 1'b0;
        #(SHIFT_PERIOD / 2 - 0.1);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (PHASES[2*chain +: 2] == phase) observed[cycle][chain] = scan_out[chain];
        end
        #0.1;
      end
      finished++;
    end
  end

  initial begin
    wait (finished == 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) $display("SHIFT %b", observed[cycle]);
    $display("SHIFT END");
    $finish;
  end

endmodule
