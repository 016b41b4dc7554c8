// Core reset synchronizer, the registered resets of the partitions and the top, and link start.
// The two synchronizer flops clear asynchronously and are kept off the scan chains.
module wmu_rst_sync
  import wmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             top_clk,
  input  logic [BANKS-1:0] bank_clk,
  output logic             core_rst_n,
  output logic             top_rst_n,
  output logic [BANKS-1:0] bank_rst_n,

  output logic             link_enable
);

  logic       first_stage;
  logic       released;
  logic [1:0] start_count;

  // Assert at once, release on clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      released <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      released <= first_stage;
    end
  end

  // The tester drives the reset directly in test mode
  assign core_rst_n = test_mode ? rst_n : released;

  // One register per partition on its own branch, one for the top. Two banks of a phase group
  // share a clock net, so the partition registers are kept apart from synthesis. The dispatch
  // slices load their own reset registers from core_rst_n on the top's branch, so the top's
  // register is kept as well.
  (* keep *)
  always_ff @(posedge top_clk) begin
    top_rst_n <= core_rst_n;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic partition_rst_n;

    (* keep *)
    always_ff @(posedge bank_clk[bank]) begin
      partition_rst_n <= core_rst_n;
    end

    assign bank_rst_n[bank] = partition_rst_n;
  end

  // Link start. Each link port registers link_enable into its own active output, so we raise it
  // one cycle early to keep the active outputs in the fourth cycle after the top's reset ends.
  // The synchronizer output clears it as soon as rst_n falls.
  always_ff @(posedge top_clk) begin
    if (!top_rst_n) begin
      start_count <= 2'd0;
    end else if (start_count != 2'd3) begin
      start_count <= start_count + 2'd1;
    end
  end

  assign link_enable = start_count[1] & core_rst_n;

endmodule
