// Behavioural model of the fakeregfile_128x64 register-file macro

// Stuck-at cells for MBIST tests. A bench calls stick_cell() with a pattern for the macro instance
// path ('*' matches any run of characters), a word and a bit, and clear_cells() to remove every fault.
package fakeregfile_faults;

  string       fault_path [$];
  int          fault_word [$];
  int          fault_bit [$];
  bit          fault_value [$];
  int unsigned version = 0;

  // Accesses while the bench holds test_mode or scan_en high, when every enable must be low
  bit          enables_held = 1'b0;
  int unsigned held_reads = 0;
  int unsigned held_writes = 0;

  function automatic void hold_enables(input bit held);
    enables_held = held;
  endfunction

  function automatic void count_access(input bit is_write);
    if (enables_held && is_write) held_writes++;
    if (enables_held && !is_write) held_reads++;
  endfunction

  // Every model instance, by its path as plain_path() gives it
  string       macro_path [$];

  function automatic void add_macro(input string path);
    macro_path.push_back(path);
  endfunction

  function automatic void stick_cell(input string path, input int word, input int bit_index, input bit value);
    fault_path.push_back(path);
    fault_word.push_back(word);
    fault_bit.push_back(bit_index);
    fault_value.push_back(value);
    version++;
  endfunction

  function automatic void clear_cells();
    fault_path.delete();
    fault_word.delete();
    fault_bit.delete();
    fault_value.delete();
    version++;
  endfunction

  // Netlists escape instance names, so backslashes and spaces are dropped before the match
  function automatic string plain_path(input string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") plain = {plain, path.substr(i, i)};
    end
    return plain;
  endfunction

  function automatic bit path_matches(input string pattern, input string path);
    int p;
    int s;
    int star;
    int resume;
    p = 0;
    s = 0;
    star = -1;
    resume = 0;
    while (s < path.len()) begin
      if (p < pattern.len() && pattern[p] == "*") begin
        star = p;
        resume = s;
        p++;
      end else if (p < pattern.len() && pattern[p] == path[s]) begin
        p++;
        s++;
      end else if (star >= 0) begin
        p = star + 1;
        resume++;
        s = resume;
      end else begin
        return 1'b0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*") p++;
    return p == pattern.len();
  endfunction

  // A pattern that matches no macro sticks nothing, so benches count its matches first
  function automatic int count_matches(input string pattern);
    int count;
    count = 0;
    for (int i = 0; i < macro_path.size(); i++) begin
      if (path_matches(pattern, macro_path[i])) count++;
    end
    return count;
  endfunction

  function automatic string matching_path(input string pattern);
    for (int i = 0; i < macro_path.size(); i++) begin
      if (path_matches(pattern, macro_path[i])) return macro_path[i];
    end
    return "";
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import fakeregfile_faults::count_access, fakeregfile_faults::add_macro;

  logic [63:0] memory [128];

  // Faults of this instance
  string       instance_path;
  int unsigned fault_version;
  int          stuck_word [$];
  logic [63:0] stuck_mask [$];
  logic [63:0] stuck_value [$];

  task automatic load_faults();
    logic [63:0] mask;
    stuck_word.delete();
    stuck_mask.delete();
    stuck_value.delete();
    for (int i = 0; i < fakeregfile_faults::fault_path.size(); i++) begin
      if (fakeregfile_faults::path_matches(fakeregfile_faults::fault_path[i], instance_path)) begin
        mask = 64'd1 << fakeregfile_faults::fault_bit[i];
        stuck_word.push_back(fakeregfile_faults::fault_word[i]);
        stuck_mask.push_back(mask);
        stuck_value.push_back(fakeregfile_faults::fault_value[i] ? mask : 64'd0);
      end
    end
    fault_version = fakeregfile_faults::version;
  endtask

  function automatic logic [63:0] stored_word(input logic [6:0] address);
    logic [63:0] word;
    word = memory[address];
    for (int i = 0; i < stuck_word.size(); i++) begin
      if (stuck_word[i] == int'(address)) word = (word & ~stuck_mask[i]) | stuck_value[i];
    end
    return word;
  endfunction

  initial begin
    instance_path = fakeregfile_faults::plain_path($sformatf("%m"));
    add_macro(instance_path);
    load_faults();
  end

  // Read port
  // A read on the same edge as a write to its word returns the old word, as the
  // Liberty has no arc from the write port to rdata_out.
  always @(posedge rclk) begin
    if (fault_version != fakeregfile_faults::version) load_faults();
    if (ren_in === 1'b1) count_access(1'b0);
    if (ren_in) begin
      rdata_out <= stored_word(raddr_in);
    end
  end

  // Write port with bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1) count_access(1'b1);
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
