// 128x64 register-file macro with its MBIST port and test-mode enable gating
module wmu_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  input  logic        mbist_active,
  input  logic        mbist_read_enable,
  input  logic [6:0]  mbist_read_addr,
  input  logic        mbist_write_enable,
  input  logic [6:0]  mbist_write_addr,
  input  logic [63:0] mbist_write_data,
  input  logic [63:0] mbist_write_mask
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic        enables_allowed;

  // MBIST mux
  assign enables_allowed = ~scan_en & ~test_mode;
  assign macro_read_enable = (mbist_active ? mbist_read_enable : read_enable) & enables_allowed;
  assign macro_read_addr = mbist_active ? mbist_read_addr : read_addr;
  assign macro_write_enable = (mbist_active ? mbist_write_enable : write_enable) & enables_allowed;
  assign macro_write_addr = mbist_active ? mbist_write_addr : write_addr;
  assign macro_write_data = mbist_active ? mbist_write_data : write_data;
  assign macro_write_mask = mbist_active ? mbist_write_mask : write_mask;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (macro_read_enable),
    .raddr_in (macro_read_addr),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (macro_write_enable),
    .waddr_in (macro_write_addr),
    .wdata_in (macro_write_data),
    .wmask_in (macro_write_mask)
  );

endmodule
