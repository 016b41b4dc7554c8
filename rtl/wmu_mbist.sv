// March C- engine with masked-write steps, run on all ten macros of a bank at once. It starts on a
// rising edge of mbist_start and walks each element over the 128 words, reading a word in one cycle
// and writing it in the next. An idle cycle between elements keeps a read away from a write to its
// own word. Read data is compared in the cycle after the read, into a sticky fail bit per macro.
module wmu_mbist
  import wmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,

  input  logic [MACROS-1:0][63:0] read_data,

  output logic                   active,
  output logic                   read_enable,
  output logic [INDEX_W-1:0]     read_addr,
  output logic                   write_enable,
  output logic [INDEX_W-1:0]     write_addr,
  output logic [63:0]            write_data,
  output logic [63:0]            write_mask,

  output logic                   done,
  output logic [MACROS-1:0]      fail
);

  // Elements, in order
  // 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up,
  // 6 w1 under 5555 up, 7 r5555 up, 8 w1 under AAAA up, 9 r1 up
  localparam logic [3:0] LAST_ELEMENT = 4'd9;
  localparam logic [63:0] ALTERNATE = 64'h5555_5555_5555_5555;

  logic               start_history;
  logic               running;
  logic               gap;
  logic [3:0]         element;
  logic [INDEX_W-1:0] address;
  logic               issuing;
  logic               step_valid;
  logic [3:0]         step_element;
  logic [INDEX_W-1:0] step_addr;
  logic               step_last;
  logic               step_writes;
  logic               step_write_value;
  logic [1:0]         step_mask_half;
  logic [63:0]        issue_mask;
  logic               element_end;
  logic [3:0]         next_element;

  // Element properties
  function automatic logic element_reads(input logic [3:0] code);
    case (code)
      4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd7, 4'd9: element_reads = 1'b1;
      default: element_reads = 1'b0;
    endcase
  endfunction

  function automatic logic element_writes(input logic [3:0] code);
    case (code)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd6, 4'd8: element_writes = 1'b1;
      default: element_writes = 1'b0;
    endcase
  endfunction

  function automatic logic element_descends(input logic [3:0] code);
    element_descends = (code == 4'd3) | (code == 4'd4);
  endfunction

  function automatic logic [63:0] element_expected(input logic [3:0] code);
    case (code)
      4'd2, 4'd4, 4'd9: element_expected = '1;
      4'd7: element_expected = ALTERNATE;
      default: element_expected = '0;
    endcase
  endfunction

  function automatic logic element_write_value(input logic [3:0] code);
    case (code)
      4'd1, 4'd3, 4'd6, 4'd8: element_write_value = 1'b1;
      default: element_write_value = 1'b0;
    endcase
  endfunction

  function automatic logic [63:0] element_write_mask(input logic [3:0] code);
    case (code)
      4'd6: element_write_mask = ALTERNATE;
      4'd8: element_write_mask = ~ALTERNATE;
      default: element_write_mask = '1;
    endcase
  endfunction

  // Address sequence
  assign issuing = running & ~gap;
  assign element_end = element_descends(element) ? (address == '0) : (address == '1);
  assign next_element = element + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_history <= 1'b1;
      running <= 1'b0;
      gap <= 1'b0;
      element <= 4'd0;
      address <= '0;
    end else begin
      start_history <= start;
      if (start & ~start_history) begin
        running <= 1'b1;
        gap <= 1'b0;
        element <= 4'd0;
        address <= '0;
      end else if (gap) begin
        gap <= 1'b0;
      end else if (running) begin
        if (element_end) begin
          gap <= 1'b1;
          running <= element != LAST_ELEMENT;
          element <= next_element;
          address <= element_descends(next_element) ? '1 : '0;
        end else if (element_descends(element)) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // Read in the issue cycle, write and compare one cycle later
  assign issue_mask = element_write_mask(element);

  // The write controls load decoded with the step, so the fan-out to the macros' data and mask pins
  // starts at a flop (half 0 takes the 5555 bits, half 1 the AAAA bits).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_last <= 1'b0;
      step_element <= 4'd0;
      step_addr <= '0;
      step_writes <= 1'b0;
      step_write_value <= 1'b0;
      step_mask_half <= 2'b00;
    end else begin
      step_valid <= issuing;
      step_last <= issuing & element_end & (element == LAST_ELEMENT);
      step_element <= element;
      step_addr <= address;
      step_writes <= issuing & element_writes(element);
      step_write_value <= element_write_value(element);
      step_mask_half <= issue_mask[1:0];
    end
  end

  assign active = running | step_valid;
  assign read_enable = issuing & element_reads(element);
  assign read_addr = address;
  assign write_enable = step_writes;
  assign write_addr = step_addr;
  assign write_data = {64{step_write_value}};
  assign write_mask = {32{step_mask_half[1], step_mask_half[0]}};

  // Result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else if (start & ~start_history) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (step_last) begin
        done <= 1'b1;
      end
      for (int macro = 0; macro < MACROS; macro++) begin
        if (step_valid & element_reads(step_element) & (read_data[macro] != element_expected(step_element))) begin
          fail[macro] <= 1'b1;
        end
      end
    end
  end

endmodule
