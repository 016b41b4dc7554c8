// Write-merge unit top-level testbench
module wmu_top_tb;
  import wmu_pkg::*;
  import fakeregfile_faults::stick_cell, fakeregfile_faults::clear_cells, fakeregfile_faults::hold_enables;

  // Request and snoop records
  class request;
    int serial;
    int link;
    bit is_snoop;
    bit [1:0] op;
    bit [3:0] aop;
    bit [1:0] quarter;
    bit [ADDR_W-1:0] addr;
    bit [ID_W-1:0] id;
    bit [DATA_W-1:0] data;
    bit [MASK_W-1:0] mask;
    int sent_cycle = -1;
    int delivered_cycle = -1;
    int generation;
    bit closed;
    bit expect_valid;
    bit [SEQ_W-1:0] expect_seq;
    bit [QUARTER_W-1:0] expect_data;
    bit result_valid;
    bit [SEQ_W-1:0] result_seq;
    bit [QUARTER_W-1:0] result_data;
  endclass

  class line_record;
    bit [ADDR_W-1:0] addr;
    request pending0[$];
    request pending1[$];
    bit snoop_out;
    bit [DATA_W-1:0] snoop_data;
    int min_cover;
    int last_activity;
    int quiet;
    bit program_open;
    bit hold;
    bit [DATA_W-1:0] shadow;
    request snoop_request;
    int snoop_due = -1;
  endclass

  // Sending end of a link (client or home agent). The far end is up while both it and the WMU
  // are, and the WMU's side alone is up for one more cycle after the far end goes inactive.
  class sender;
    string name;
    bit up;
    bit wmu_up;
    bit active_seen;
    int late_credits = 0;
    int credit_pulses = 0;
    bit active_in;
    int credits;
    int announce;
    int percent = 100;
    bit pause;
    request txq[$];
    request awaiting[$];
    int sent;
    int window_sent;
    int last_send = -1;
    int max_gap;
    int first_send_after_up = -1;
    int first_credit_after_up = -1;
    int depth = LINK_DEPTH;
    request config_ready;
  endclass

  // Receiving end of a link (NoC lane, LLC, home agent completions)
  class sink;
    string name;
    bit up;
    bit wmu_up;
    bit active_seen;
    int late_flits = 0;
    int depth = 4;
    int given;
    int occupied;
    int release_at[$];
    bit withhold;
    int delay_min = 1;
    int delay_max = 1;
    bit pulse;
  endclass

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_clock = '0;
  wire scan_clk_p0 = scan_clock[0];
  wire scan_clk_p1 = scan_clock[1];
  wire scan_clk_p2 = scan_clock[2];
  wire scan_clk_p3 = scan_clock[3];
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire tdo;

  logic [1:0] client_active_in = '0;
  logic [1:0] client_valid = '0;
  logic [1:0] client_op [2];
  logic [3:0] client_aop [2];
  logic [1:0] client_quarter [2];
  logic [ADDR_W-1:0] client_addr [2];
  logic [ID_W-1:0] client_id [2];
  logic [DATA_W-1:0] client_data [2];
  logic [MASK_W-1:0] client_mask [2];

  wire cl0_active_in = client_active_in[0];
  wire cl0_active_out;
  wire cl0_valid = client_valid[0];
  wire [1:0] cl0_op = client_op[0];
  wire [3:0] cl0_aop = client_aop[0];
  wire [1:0] cl0_quarter = client_quarter[0];
  wire [ADDR_W-1:0] cl0_addr = client_addr[0];
  wire [ID_W-1:0] cl0_id = client_id[0];
  wire [DATA_W-1:0] cl0_data = client_data[0];
  wire [MASK_W-1:0] cl0_mask = client_mask[0];
  wire cl0_credit;

  wire cl1_active_in = client_active_in[1];
  wire cl1_active_out;
  wire cl1_valid = client_valid[1];
  wire [1:0] cl1_op = client_op[1];
  wire [3:0] cl1_aop = client_aop[1];
  wire [1:0] cl1_quarter = client_quarter[1];
  wire [ADDR_W-1:0] cl1_addr = client_addr[1];
  wire [ID_W-1:0] cl1_id = client_id[1];
  wire [DATA_W-1:0] cl1_data = client_data[1];
  wire [MASK_W-1:0] cl1_mask = client_mask[1];
  wire cl1_credit;

  logic rsp_active_in = 1'b0;
  wire rsp_active_out;
  wire [1:0] rsp_valid;
  wire [1:0] rsp_link;
  wire [2*ID_W-1:0] rsp_id;
  wire [2*SEQ_W-1:0] rsp_seq;
  wire [2*QUARTER_W-1:0] rsp_data;
  logic [1:0] rsp_credit = '0;

  logic snp_active_in = 1'b0;
  wire snp_active_out;
  logic snp_valid = 1'b0;
  logic [ADDR_W-1:0] snp_addr = '0;
  logic [DATA_W-1:0] snp_data = '0;
  wire snp_credit;
  wire snp_cmp_valid;
  wire [ADDR_W-1:0] snp_cmp_addr;
  wire [SEQ_W-1:0] snp_cmp_seq;
  wire snp_cmp_nobuf;
  logic snp_cmp_credit = 1'b0;

  logic wb_active_in = 1'b0;
  wire wb_active_out;
  wire wb_valid;
  wire [ADDR_W-1:0] wb_addr;
  wire [DATA_W-1:0] wb_data;
  logic wb_credit = 1'b0;

  logic [FILL_W-1:0] l2f_w_in = '0;
  logic [FILL_W-1:0] l2f_e_in = '0;
  wire [FILL_W-1:0] l2f_w_out;
  wire [FILL_W-1:0] l2f_e_out;

  wmu_top dut (.*);

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real watchdog_ns;
  bit started;
  int scan_step;
  bit shift_clocks_on;
  int errors;
  int cycle;
  bit [63:0] random_state;

  // Checking state
  bit core_checks;
  bit traffic_on;
  int generation;
  bit generation_hash [$];
  bit [BANKS-1:0] generation_enables [$];
  int serial_count;
  line_record lines [bit [ADDR_W-1:0]];
  bit active_lines [bit [ADDR_W-1:0]];
  request live [int];
  request atomic_by_tag [int];
  request atomics_open [$];
  int next_id [2];
  int completions;
  int nobuf_completions;
  int resnoops;
  int writebacks;
  int results;
  int atomics_checked;
  int held_atomics;
  int aop_checked [16];
  int cas_swapped;
  int shared_merges;
  int partial_merges;
  int configs_applied;
  int config_cycle;
  int config_snoop_gap;
  int last_snoop_credit;
  int rst_low_samples;
  int rst_release_cycle;
  bit [3:0] active_prev;
  int active_rise [4];

  // Link ends
  sender client [2];
  sender snooper;
  sink result_sink [2];
  sink writeback_sink;
  sink completion_sink;
  bit rsp_far_active;
  bit wb_far_active;

  // Snoop policy
  int snoop_quiet_min;
  int snoop_quiet_max;
  int snoop_early_percent;
  int absent_snoop_percent;
  int snoop_stall_limit;
  bit resnoop_after_nobuf;
  int resnoop_delay_min;
  int resnoop_delay_max;

  // Fill bus history
  bit [FILL_W-1:0] fill_west [$];
  bit [FILL_W-1:0] fill_east [$];
  int fill_checked;

  // Bank probes use indices that no other traffic of their runs uses
  localparam int PROBE_INDEX_FIRST = 112;
  int probe_index;
  int probes_checked;

  // Steady-state window
  int window_start;
  int window_end;
  int window_results;
  int share_start;
  int share_end;
  int share_results [BANKS];
  real window_start_ns;
  real window_end_ns;

  // Planned drives for the next cycle
  bit [1:0] plan_valid;
  request plan_request [2];
  bit plan_snoop_valid;
  request plan_snoop;

  // TAP
  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;
  tap_state_t tap_state;
  bit tap_checks;
  bit tap_abort;
  bit tap_ready;
  bit idcode_done;
  logic tdo_after_fall;
  bit trst_since_fall;

  // ---------------------------------------------------------------------------
  // Utilities

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [DATA_W-1:0] random_line();
    bit [DATA_W-1:0] value;
    for (int k = 0; k < DATA_W / 32; k++) value[32*k +: 32] = random32();
    return value;
  endfunction

  function automatic bit [MASK_W-1:0] random_mask();
    return {random32(), random32()} & {random32(), random32()} | {random32(), random32()} & {random32(), random32()};
  endfunction

  function automatic bit [FILL_W-1:0] random_fill();
    bit [FILL_W-1:0] value;
    for (int k = 0; k < FILL_W / 32; k++) value[32*k +: 32] = random32();
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 60) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hash, remap and atomics

  function automatic bit [2:0] hash_of(bit [ADDR_W-1:0] addr, bit select);
    bit [2:0] h;
    if (!select) return addr[2:0];
    h = '0;
    for (int g = 0; g < 13; g++) h ^= addr[3*g +: 3];
    h[0] ^= addr[39];
    return h;
  endfunction

  function automatic int remap(bit [2:0] h, bit [BANKS-1:0] enables);
    int n = $countones(enables);
    int k = int'(h) % n;
    for (int b = 0; b < BANKS; b++) begin
      if (enables[b]) begin
        if (k == 0) return b;
        k--;
      end
    end
    return -1;
  endfunction

  function automatic int bank_of(bit [ADDR_W-1:0] addr, int gen);
    return remap(hash_of(addr, generation_hash[gen]), generation_enables[gen]);
  endfunction

  function automatic int lane_of(int bank);
    return (bank >> 1) & 1;
  endfunction

  // A line address for a hash value and index
  function automatic bit [ADDR_W-1:0] hashed_address(bit [2:0] h, int index, bit select);
    bit [ADDR_W-1:0] addr;
    bit [31:0] upper;
    bit [31:0] lower;
    upper = random32();
    lower = random32();
    addr = {upper[7:0], lower};
    addr[9:3] = index[6:0];
    addr[2:0] = '0;
    if (select) addr[2:0] = h ^ hash_of(addr, 1'b1);
    else addr[2:0] = h;
    return addr;
  endfunction

  // A line address for a bank and index under a hash and enables
  function automatic bit [ADDR_W-1:0] make_address(int bank, int index, bit select, bit [BANKS-1:0] enables);
    bit [2:0] choices [$];
    for (int c = 0; c < 8; c++) if (remap(c[2:0], enables) == bank) choices.push_back(c[2:0]);
    return hashed_address(choices[random_range(0, choices.size() - 1)], index, select);
  endfunction

  function automatic bit [QUARTER_W-1:0] atomic_new(bit [3:0] aop, bit [QUARTER_W-1:0] old, bit [DATA_W-1:0] operands);
    bit [QUARTER_W-1:0] value;
    for (int k = 0; k < 4; k++) begin
      bit [31:0] o;
      bit [31:0] x;
      bit [31:0] c;
      bit [31:0] n;
      o = old[32*k +: 32];
      x = operands[32*k +: 32];
      c = operands[128 + 32*k +: 32];
      case (aop)
        AOP_ADD: n = o + x;
        AOP_AND: n = o & x;
        AOP_OR: n = o | x;
        AOP_XOR: n = o ^ x;
        AOP_SMIN: n = ($signed(o) < $signed(x)) ? o : x;
        AOP_SMAX: n = ($signed(o) > $signed(x)) ? o : x;
        AOP_UMIN: n = (o < x) ? o : x;
        AOP_UMAX: n = (o > x) ? o : x;
        AOP_SWAP: n = x;
        AOP_CAS: n = (o == c) ? x : o;
        default: n = o;
      endcase
      value[32*k +: 32] = n;
    end
    return value;
  endfunction

  // Line contents after a snoop that covered these operations, in this order.
  // An atomic that finds bytes missing must be the last one: the snoop data is merged
  // under it first, as for a held line.
  function automatic bit [DATA_W-1:0] merged_line(request ops [$], bit [DATA_W-1:0] snoop,
                                                 bit commit, output string problem);
    bit [DATA_W-1:0] bytes;
    bit [MASK_W-1:0] valid;
    bytes = '0;
    valid = '0;
    problem = "";
    for (int i = 0; i < ops.size(); i++) begin
      request r;
      bit [QUARTER_W-1:0] old;
      r = ops[i];
      if (r.op == OP_WRITE) begin
        for (int b = 0; b < MASK_W; b++) begin
          if (r.mask[b]) begin
            bytes[8*b +: 8] = r.data[8*b +: 8];
            valid[b] = 1'b1;
          end
        end
      end else begin
        if (valid[16*r.quarter +: 16] != 16'hffff) begin
          if (i != ops.size() - 1)
            problem = $sformatf("atomic %0d of %0d ran with bytes missing", i + 1, ops.size());
          for (int b = 0; b < MASK_W; b++) if (!valid[b]) bytes[8*b +: 8] = snoop[8*b +: 8];
          valid = '1;
          if (commit) held_atomics++;
        end
        old = bytes[QUARTER_W*r.quarter +: QUARTER_W];
        bytes[QUARTER_W*r.quarter +: QUARTER_W] = atomic_new(r.aop, old, r.data);
        if (commit) begin
          r.expect_valid = 1'b1;
          r.expect_seq = SEQ_W'(i + 1);
          r.expect_data = old;
        end
      end
    end
    for (int b = 0; b < MASK_W; b++) if (!valid[b]) bytes[8*b +: 8] = snoop[8*b +: 8];
    return bytes;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard

  function automatic line_record line_of(bit [ADDR_W-1:0] addr);
    if (!lines.exists(addr)) begin
      line_record rec = new();
      rec.addr = addr;
      rec.quiet = random_range(snoop_quiet_min, snoop_quiet_max);
      lines[addr] = rec;
    end
    return lines[addr];
  endfunction

  function automatic void refresh_active(line_record rec);
    if (rec.pending0.size() > 0 || rec.pending1.size() > 0 || rec.snoop_out) active_lines[rec.addr] = 1'b1;
    else if (active_lines.exists(rec.addr)) active_lines.delete(rec.addr);
  endfunction

  task automatic finish_request(request r);
    if (r.closed && (r.op != OP_ATOMIC || r.result_valid) && live.exists(r.serial)) live.delete(r.serial);
  endtask

  task automatic compare_result(request r);
    if (!(r.expect_valid && r.result_valid)) return;
    atomics_checked++;
    aop_checked[r.aop]++;
    if (r.aop == AOP_CAS && atomic_new(r.aop, r.expect_data, r.data) != r.expect_data) cas_swapped++;
    if (r.result_seq !== r.expect_seq || r.result_data !== r.expect_data)
      fail($sformatf("atomic link %0d id %02h line %h aop %0d: result seq %0d data %h, expected seq %0d data %h",
                     r.link, r.id, r.addr, r.aop, r.result_seq, r.result_data, r.expect_seq, r.expect_data));
  endtask

  task automatic mark_delivered(request r);
    r.delivered_cycle = cycle;
    r.generation = generation;
    if (!r.is_snoop && r.op != OP_CONFIG && r.op != OP_RESERVED && lines.exists(r.addr))
      lines[r.addr].last_activity = cycle;
  endtask

  task automatic apply_config(request r);
    bit hash_select;
    bit [BANKS-1:0] enables;
    hash_select = r.data[CFG_HASH_BIT];
    enables = r.data[CFG_ENABLE_LSB +: BANKS];
    if (enables == '0) enables = generation_enables[generation];
    foreach (live[s]) begin
      request other = live[s];
      if (other.delivered_cycle >= 0)
        fail($sformatf("configuration applied while link %0d request %0d (line %h) was still in the WMU",
                       other.link, other.serial, other.addr));
    end
    generation_hash.push_back(hash_select);
    generation_enables.push_back(enables);
    generation++;
    configs_applied++;
    config_cycle = cycle;
    $display("cycle %0d: configuration applied, hash %0d enables %b", cycle, hash_select, enables);
  endtask

  task automatic complete_line(bit [ADDR_W-1:0] addr, bit [SEQ_W-1:0] seq, bit nobuf, bit [DATA_W-1:0] data);
    line_record rec;
    request covered [$];
    int count;
    int take0;
    int take1;
    string problem;
    bit [DATA_W-1:0] expected;
    bit found;
    completions++;
    if (!lines.exists(addr) || !lines[addr].snoop_out) begin
      fail($sformatf("completion for line %h, which has no snoop outstanding", addr));
      return;
    end
    rec = lines[addr];
    rec.snoop_out = 1'b0;
    if (nobuf) begin
      nobuf_completions++;
      if (seq != 0) fail($sformatf("nobuf completion for line %h carries sequence %0d", addr, seq));
      if (rec.min_cover > 0)
        fail($sformatf("nobuf completion for line %h, whose atomic %0d had already run", addr, rec.min_cover));
      if (resnoop_after_nobuf && rec.pending0.size() + rec.pending1.size() > 0) begin
        rec.snoop_due = cycle + random_range(resnoop_delay_min, resnoop_delay_max);
        resnoops++;
      end
      refresh_active(rec);
      return;
    end
    writebacks++;
    count = int'(seq);
    if (count == 0 || count > rec.pending0.size() + rec.pending1.size()) begin
      fail($sformatf("completion for line %h with sequence %0d, but %0d operations were sent",
                     addr, seq, rec.pending0.size() + rec.pending1.size()));
      refresh_active(rec);
      return;
    end
    if (count < rec.min_cover)
      fail($sformatf("completion for line %h with sequence %0d misses atomic %0d that had already run",
                     addr, seq, rec.min_cover));

    // Which operations the snoop covered: a prefix of each link's order
    if (rec.pending1.size() == 0) begin
      take0 = count;
      take1 = 0;
    end else if (rec.pending0.size() == 0) begin
      take0 = 0;
      take1 = count;
    end else begin
      found = 1'b0;
      take0 = (count < rec.pending0.size()) ? count : rec.pending0.size();
      take1 = count - take0;
      for (int a = 0; a <= count && !found; a++) begin
        request ops [$];
        if (a > rec.pending0.size() || count - a > rec.pending1.size()) continue;
        for (int i = 0; i < a; i++) ops.push_back(rec.pending0[i]);
        for (int i = 0; i < count - a; i++) ops.push_back(rec.pending1[i]);
        expected = merged_line(ops, rec.snoop_data, 1'b0, problem);
        if (expected == data) begin
          found = 1'b1;
          take0 = a;
          take1 = count - a;
        end
      end
    end
    if (take0 > 0 && take1 > 0) shared_merges++;
    if (take0 + take1 < rec.pending0.size() + rec.pending1.size()) partial_merges++;
    for (int i = 0; i < take0; i++) covered.push_back(rec.pending0.pop_front());
    for (int i = 0; i < take1; i++) covered.push_back(rec.pending1.pop_front());
    expected = merged_line(covered, rec.snoop_data, 1'b1, problem);
    if (problem != "") fail($sformatf("line %h: %s", addr, problem));
    if (expected != data) begin
      fail($sformatf("writeback of line %h, sequence %0d: data differs", addr, seq));
      for (int b = 0; b < MASK_W; b++)
        if (expected[8*b +: 8] != data[8*b +: 8] && errors <= 25)
          $display("  byte %0d: got %02h expected %02h (snoop data %02h)", b, data[8*b +: 8], expected[8*b +: 8],
                   rec.snoop_data[8*b +: 8]);
    end
    foreach (covered[i]) begin
      covered[i].closed = 1'b1;
      compare_result(covered[i]);
      finish_request(covered[i]);
    end
    refresh_active(rec);
  endtask

  task automatic take_result(int lane);
    bit [ID_W-1:0] id;
    int link;
    int key;
    request r;
    int bank;
    id = rsp_id[ID_W*lane +: ID_W];
    link = int'(rsp_link[lane]);
    key = link * 256 + int'(id);
    results++;
    if (cycle >= window_start && cycle < window_end) window_results++;
    if (!atomic_by_tag.exists(key)) begin
      fail($sformatf("result on lane %0d for link %0d id %02h, which has no atomic outstanding", lane, link, id));
      return;
    end
    r = atomic_by_tag[key];
    atomic_by_tag.delete(key);
    r.result_valid = 1'b1;
    r.result_seq = rsp_seq[SEQ_W*lane +: SEQ_W];
    r.result_data = rsp_data[QUARTER_W*lane +: QUARTER_W];
    if (r.delivered_cycle < 0) begin
      fail($sformatf("result for link %0d id %02h before its request's credit came back", link, id));
      mark_delivered(r);
    end
    bank = bank_of(r.addr, r.generation);
    if (cycle >= share_start && cycle < share_end) share_results[bank]++;
    if (lane_of(bank) != lane)
      fail($sformatf("result for link %0d id %02h (line %h, bank %0d) on lane %0d", link, id, r.addr, bank, lane));
    foreach (atomics_open[i]) begin
      request other;
      other = atomics_open[i];
      if (other != r && other.link == r.link && other.serial < r.serial && other.delivered_cycle >= 0 &&
          bank_of(other.addr, other.generation) == bank)
        fail($sformatf("result for link %0d id %02h overtook id %02h of the same link and bank %0d",
                       link, id, other.id, bank));
    end
    foreach (atomics_open[i]) begin
      if (atomics_open[i] == r) begin
        atomics_open.delete(i);
        break;
      end
    end
    compare_result(r);
    finish_request(r);
  endtask

  // A core reset discards everything held in the WMU, and the sweep frees every line
  task automatic flush_core();
    foreach (active_lines[a]) begin
      lines[a].pending0.delete();
      lines[a].pending1.delete();
      lines[a].snoop_out = 1'b0;
      lines[a].snoop_due = -1;
    end
    active_lines.delete();
    live.delete();
    atomic_by_tag.delete();
    atomics_open.delete();
    for (int k = 0; k < 2; k++) begin
      client[k].awaiting.delete();
      client[k].config_ready = null;
    end
    snooper.awaiting.delete();
    if (generation_hash[generation] != 1'b1 || generation_enables[generation] != '1) begin
      generation_hash.push_back(1'b1);
      generation_enables.push_back('1);
      generation++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sampling, once per cycle at the rising edge of clk

  task automatic sink_take(sink s, string what);
    if (!s.wmu_up) begin
      fail($sformatf("%s sent while its link is down", what));
      return;
    end
    if (!s.up) s.late_flits++;
    if (s.given == 0) fail($sformatf("%s sent without a credit", what));
    else s.given--;
    s.occupied++;
    s.release_at.push_back(cycle + random_range(s.delay_min, s.delay_max));
  endtask

  // Credits map onto flits in the order sent, after the ones announced at link-up. A receiver may
  // return a reserved flit's credit early, which only marks later flits delivered a little early.
  task automatic take_credit(sender s, bit pulse);
    request r;
    if (!pulse) return;
    s.credit_pulses++;
    if (!s.wmu_up) begin
      fail($sformatf("%s credit returned while the link is down", s.name));
      return;
    end

    // The far end has cleared its credits and its flits in flight, so a credit in the last cycle
    // of the WMU's side is dropped
    if (!s.up) begin
      s.late_credits++;
      return;
    end
    s.credits++;
    if (s.first_credit_after_up < 0) s.first_credit_after_up = cycle;
    if (s.announce > 0) begin
      s.announce--;
      return;
    end
    if (s.awaiting.size() == 0) begin
      fail($sformatf("%s holds more credits than the receiver has entries", s.name));
      return;
    end
    r = s.awaiting.pop_front();
    if (r.is_snoop) last_snoop_credit = cycle;
    if (r.op == OP_CONFIG && !r.is_snoop) s.config_ready = r;
    else mark_delivered(r);
  endtask

  task automatic take_config(sender s);
    if (s.config_ready == null) return;
    mark_delivered(s.config_ready);
    apply_config(s.config_ready);
    s.config_ready = null;
  endtask

  task automatic sample_outputs();
    bit [1:0] client_credit;
    client_credit = {cl1_credit, cl0_credit};

    // Nothing moves after the first edge that sees rst_n low
    if (rst_low_samples >= 1) begin
      if (client_credit != 0 || snp_credit || rsp_valid != 0 || wb_valid || snp_cmp_valid)
        fail("a link is active while the core is in reset");
      if (cl0_active_out || cl1_active_out || rsp_active_out || snp_active_out || wb_active_out)
        fail("an active signal is high while the core is in reset");
    end

    // Credits to the bench's senders, configuration packets last
    for (int k = 0; k < 2; k++) take_credit(client[k], client_credit[k]);
    take_credit(snooper, snp_credit);
    for (int k = 0; k < 2; k++) take_config(client[k]);

    // Results
    for (int lane = 0; lane < 2; lane++) begin
      if (rsp_valid[lane]) begin
        sink_take(result_sink[lane], $sformatf("result lane %0d", lane));
        take_result(lane);
      end
    end

    // Writebacks and completions
    if (wb_valid) sink_take(writeback_sink, "writeback");
    if (snp_cmp_valid) sink_take(completion_sink, "completion");
    if (wb_valid && !snp_cmp_valid) fail($sformatf("writeback of line %h without its completion", wb_addr));
    if (snp_cmp_valid && !snp_cmp_nobuf && !wb_valid)
      fail($sformatf("completion for line %h without its writeback", snp_cmp_addr));
    if (snp_cmp_valid && snp_cmp_nobuf && wb_valid)
      fail($sformatf("writeback of line %h beside a nobuf completion", wb_addr));
    if (wb_valid && snp_cmp_valid && wb_addr != snp_cmp_addr)
      fail($sformatf("writeback of line %h paired with the completion for line %h", wb_addr, snp_cmp_addr));
    if (snp_cmp_valid) complete_line(snp_cmp_addr, snp_cmp_seq, snp_cmp_nobuf, wb_data);
    if (config_cycle == cycle) check_config_snoops();
  endtask

  // A snoop that has left the receiver is in a bank or on its way out until its completion is
  // seen. The WMU holds snoops while a packet waits and applies it only once every snoop sent to
  // a bank has completed, so no such snoop may be outstanding when the packet's credit comes.
  task automatic check_config_snoops();
    foreach (active_lines[a]) begin
      request snoop;
      snoop = lines[a].snoop_request;
      if (lines[a].snoop_out && snoop != null && snoop.delivered_cycle >= 0)
        fail($sformatf("configuration applied while the snoop of line %h, in the WMU since cycle %0d, had no completion",
                       a, snoop.delivered_cycle));
    end
    if (cycle - last_snoop_credit < config_snoop_gap) config_snoop_gap = cycle - last_snoop_credit;
  endtask

  // The internal reset ends two or three edges after rst_n rises, and the active signals follow
  // four cycles later. Counted from the first edge that sees rst_n high that is 5 to 7 cycles, and
  // we allow one more either side.
  task automatic check_active();
    bit [3:0] now;
    int delay;
    now = {wb_active_out, snp_active_out, rsp_active_out, cl1_active_out & cl0_active_out};
    if (rst_low_samples > 0) begin
      active_prev = '0;
      return;
    end
    delay = cycle - rst_release_cycle;
    for (int k = 0; k < 4; k++) begin
      if (now[k] && !active_prev[k]) begin
        active_rise[k] = delay;
        if (delay < 4 || delay > 8)
          fail($sformatf("active signal %0d rose %0d cycles after the core reset ended", k, delay));
      end
      if (!now[k] && active_prev[k]) fail($sformatf("active signal %0d fell while rst_n is high", k));
      if (!now[k] && delay == 9) fail($sformatf("active signal %0d still low 9 cycles after the core reset ended", k));
    end
    active_prev = now;
  endtask

  task automatic check_fill();
    fill_west.push_back(l2f_w_in);
    fill_east.push_back(l2f_e_in);
    if (test_mode) begin
      fill_west.delete();
      fill_east.delete();
      return;
    end
    if (fill_west.size() > 5) begin
      void'(fill_west.pop_front());
      void'(fill_east.pop_front());
    end
    if (fill_west.size() == 5) begin
      fill_checked++;
      if (l2f_w_out !== fill_west[0]) fail("l2f_w_out is not l2f_w_in of four cycles earlier");
      if (l2f_e_out !== fill_east[0]) fail("l2f_e_out is not l2f_e_in of four cycles earlier");
    end
  endtask

  // The WMU's side of a link acts on active_in through its port register, so it sees the far end's
  // signal one cycle after the far end does
  task automatic link_state(sender s, bit active_out, bit active_in);
    bit next_up;
    s.wmu_up = active_out & s.active_seen;
    s.active_seen = active_in;
    next_up = s.wmu_up & active_in;
    if (s.up && !next_up) begin
      s.credits = 0;
      foreach (s.awaiting[i]) if (s.awaiting[i].delivered_cycle < 0) mark_delivered(s.awaiting[i]);
      s.awaiting.delete();
    end
    if (!s.up && next_up) begin
      s.announce = s.depth;
      s.first_send_after_up = -1;
      s.first_credit_after_up = -1;
    end
    s.up = next_up;
  endtask

  // The WMU drops the credits that it holds only when its own side goes down
  task automatic sink_state(sink s, bit active_out, bit active_in);
    s.wmu_up = active_out & s.active_seen;
    s.active_seen = active_in;
    if (!s.wmu_up) s.given = 0;
    s.up = s.wmu_up & active_in;
  endtask

  task automatic update_links();
    link_state(client[0], cl0_active_out, client_active_in[0]);
    link_state(client[1], cl1_active_out, client_active_in[1]);
    link_state(snooper, snp_active_out, snp_active_in);
    sink_state(result_sink[0], rsp_active_out, rsp_active_in);
    sink_state(result_sink[1], rsp_active_out, rsp_active_in);
    sink_state(writeback_sink, wb_active_out, wb_active_in);
    sink_state(completion_sink, snp_active_out, snp_active_in);
  endtask

  // ---------------------------------------------------------------------------
  // Planning the next cycle's inputs

  task automatic send_request(sender s, request r);
    int gap;
    s.awaiting.push_back(r);
    s.sent++;
    r.sent_cycle = cycle + 1;
    if (cycle + 1 >= window_start && cycle + 1 < window_end) begin
      s.window_sent++;
      gap = cycle + 1 - s.last_send;
      if (s.last_send >= window_start && gap > s.max_gap) s.max_gap = gap;
    end
    s.last_send = cycle + 1;
    if (s.first_send_after_up < 0) s.first_send_after_up = cycle + 1;
    if (r.op == OP_WRITE || r.op == OP_ATOMIC) begin
      line_record rec;
      rec = line_of(r.addr);
      if (r.op == OP_ATOMIC) begin
        for (int t = 0; t < 256; t++) begin
          r.id = ID_W'(next_id[r.link]);
          next_id[r.link] = (next_id[r.link] + 1) % 256;
          if (!atomic_by_tag.exists(r.link * 256 + int'(r.id))) break;
        end
        atomic_by_tag[r.link * 256 + int'(r.id)] = r;
        atomics_open.push_back(r);
      end
      if (r.link == 0) rec.pending0.push_back(r);
      else rec.pending1.push_back(r);
      rec.last_activity = cycle;
      live[r.serial] = r;
      refresh_active(rec);
    end
  endtask

  task automatic plan_clients();
    for (int k = 0; k < 2; k++) begin
      sender s;
      s = client[k];
      plan_valid[k] = 1'b0;
      if (s.up && s.credits > 0 && s.txq.size() > 0 && !s.pause && chance(s.percent)) begin
        plan_request[k] = s.txq.pop_front();
        s.credits--;
        send_request(s, plan_request[k]);
        plan_valid[k] = 1'b1;
      end
    end
  endtask

  function automatic int cover_of(line_record rec);
    if (rec.pending0.size() > 0 && rec.pending1.size() > 0) return 0;
    if (rec.pending0.size() > 0) begin
      for (int i = rec.pending0.size() - 1; i >= 0; i--)
        if (rec.pending0[i].op == OP_ATOMIC && rec.pending0[i].result_valid) return i + 1;
    end else begin
      for (int i = rec.pending1.size() - 1; i >= 0; i--)
        if (rec.pending1[i].op == OP_ATOMIC && rec.pending1[i].result_valid) return i + 1;
    end
    return 0;
  endfunction

  // The home agent snoops a line that has requests once it has gone quiet. A line with a snoop
  // due, after a nobuf completion or at a set cycle, waits for that cycle instead and then goes
  // first, earliest due first, whether or not its requests have left the receive queues.
  function automatic line_record snoop_candidate();
    line_record due;
    due = null;
    foreach (active_lines[a]) begin
      line_record rec;
      rec = lines[a];
      if (rec.snoop_out || rec.hold || rec.snoop_due < 0 || rec.snoop_due > cycle) continue;
      if (rec.pending0.size() == 0 && rec.pending1.size() == 0) continue;
      if (due == null || rec.snoop_due < due.snoop_due) due = rec;
    end
    if (due != null) return due;
    foreach (active_lines[a]) begin
      line_record rec;
      bit delivered;
      int quiet;
      rec = lines[a];
      if (rec.snoop_out || rec.hold || rec.snoop_due >= 0) continue;
      if (rec.pending0.size() == 0 && rec.pending1.size() == 0) continue;
      delivered = (rec.pending0.size() > 0 && rec.pending0[0].delivered_cycle >= 0) ||
                  (rec.pending1.size() > 0 && rec.pending1[0].delivered_cycle >= 0);
      quiet = cycle - rec.last_activity;
      if (rec.program_open && quiet < snoop_stall_limit) continue;
      if (quiet < rec.quiet) continue;
      if (!delivered && !chance(snoop_early_percent)) continue;
      return rec;
    end
    return null;
  endfunction

  task automatic plan_home_agent();
    request r;
    line_record rec;
    plan_snoop_valid = 1'b0;
    if (!snooper.up || snooper.credits == 0 || snooper.pause) return;
    r = null;
    if (snooper.txq.size() > 0) begin
      if (!line_of(snooper.txq[0].addr).snoop_out) r = snooper.txq.pop_front();
    end else if (traffic_on && chance(absent_snoop_percent)) begin
      r = new();
      r.addr = random_address();
    end else begin
      rec = snoop_candidate();
      if (rec != null) begin
        r = new();
        r.addr = rec.addr;
      end
    end
    if (r == null) return;
    rec = line_of(r.addr);
    if (rec.snoop_out) return;
    r.is_snoop = 1'b1;
    r.serial = serial_count++;
    r.data = random_line();
    rec.snoop_out = 1'b1;
    rec.snoop_due = -1;
    rec.snoop_request = r;
    rec.snoop_data = r.data;
    rec.min_cover = cover_of(rec);
    rec.quiet = random_range(snoop_quiet_min, snoop_quiet_max);
    refresh_active(rec);
    snooper.credits--;
    snooper.sent++;
    snooper.awaiting.push_back(r);
    if (snooper.first_send_after_up < 0) snooper.first_send_after_up = cycle + 1;
    plan_snoop = r;
    plan_snoop_valid = 1'b1;
  endtask

  task automatic plan_sink(sink s);
    for (int i = s.release_at.size() - 1; i >= 0; i--) begin
      if (s.release_at[i] <= cycle) begin
        s.release_at.delete(i);
        s.occupied--;
      end
    end
    s.pulse = s.up && !s.withhold && (s.given + s.occupied < s.depth);
    if (s.pulse) s.given++;
  endtask

  task automatic drive();
    for (int k = 0; k < 2; k++) begin
      client_valid[k] = plan_valid[k];
      if (plan_valid[k]) begin
        client_op[k] = plan_request[k].op;
        client_aop[k] = plan_request[k].aop;
        client_quarter[k] = plan_request[k].quarter;
        client_addr[k] = plan_request[k].addr;
        client_id[k] = plan_request[k].id;
        client_data[k] = plan_request[k].data;
        client_mask[k] = plan_request[k].mask;
      end
    end
    snp_valid = plan_snoop_valid;
    if (plan_snoop_valid) begin
      snp_addr = plan_snoop.addr;
      snp_data = plan_snoop.data;
    end
    rsp_credit = {result_sink[1].pulse, result_sink[0].pulse};
    wb_credit = writeback_sink.pulse;
    snp_cmp_credit = completion_sink.pulse;
    client_active_in = {client[1].active_in, client[0].active_in};
    snp_active_in = snooper.active_in;
    rsp_active_in = rsp_far_active;
    wb_active_in = wb_far_active;
    l2f_w_in = random_fill();
    l2f_e_in = random_fill();
  endtask

  // ---------------------------------------------------------------------------
  // Traffic

  localparam int KIND_SLOTS = 0;
  localparam int KIND_ATOMICS = 1;
  localparam int KIND_RANDOM = 2;

  int traffic_kind;
  bit [1:0] generate_enable;
  int slot_lines;
  int slot_ops;
  bit slot_full_mask;
  bit slot_atomic_last;
  int slot_position [2];
  int slot_count [2];
  bit [ADDR_W-1:0] slot_line [2][8];
  bit [1:0] slot_quarter [2][8];
  int slot_bank [2][4];
  int next_index [BANKS];
  bit [ADDR_W-1:0] pool_addr [$];
  int pool_owner [$];
  int atomic_percent;
  int reserved_percent;
  int zero_mask_percent;
  int full_mask_percent;
  int atomic_bank [2][2];

  function automatic bit [ADDR_W-1:0] random_address();
    bit [31:0] upper;
    upper = random32();
    return {upper[7:0], random32()};
  endfunction

  function automatic request new_request(int link, bit [1:0] op, bit [ADDR_W-1:0] addr);
    request r;
    r = new();
    r.serial = serial_count++;
    r.link = link;
    r.op = op;
    r.addr = addr;
    r.id = ID_W'(random32());
    r.data = random_line();
    r.aop = 4'(random32());
    r.quarter = 2'(random32());
    r.mask = '0;
    return r;
  endfunction

  function automatic request make_write(int link, bit [ADDR_W-1:0] addr, bit [MASK_W-1:0] mask);
    request r;
    line_record rec;
    r = new_request(link, OP_WRITE, addr);
    r.mask = mask;
    rec = line_of(addr);
    for (int b = 0; b < MASK_W; b++) if (mask[b]) rec.shadow[8*b +: 8] = r.data[8*b +: 8];
    return r;
  endfunction

  // Compare values of a compare-and-swap are often taken from what the line should hold, so that some succeed.
  // Min and max operands often differ from it only below a random bit, so that the compare is
  // decided low in the word.
  function automatic request make_atomic(int link, bit [ADDR_W-1:0] addr, bit [3:0] aop, bit [1:0] quarter);
    request r;
    line_record rec;
    r = new_request(link, OP_ATOMIC, addr);
    r.aop = aop;
    r.quarter = quarter;
    rec = line_of(addr);
    if (aop == AOP_CAS && chance(60)) r.data[QUARTER_W +: QUARTER_W] = rec.shadow[QUARTER_W*quarter +: QUARTER_W];
    if (aop >= AOP_SMIN && aop <= AOP_UMAX && chance(60)) begin
      for (int k = 0; k < 4; k++) begin
        bit [31:0] low_bits;
        low_bits = (32'h1 << random_range(0, 31)) - 32'h1;
        r.data[32*k +: 32] = rec.shadow[QUARTER_W*quarter + 32*k +: 32] ^ (random32() & low_bits);
      end
    end
    rec.shadow[QUARTER_W*quarter +: QUARTER_W] = atomic_new(aop, rec.shadow[QUARTER_W*quarter +: QUARTER_W], r.data);
    return r;
  endfunction

  function automatic bit [MASK_W-1:0] quarter_mask(bit [1:0] quarter);
    bit [MASK_W-1:0] mask;
    mask = '0;
    mask[16*quarter +: 16] = 16'hffff;
    return mask;
  endfunction

  function automatic request make_config(int link, bit hash_select, bit [BANKS-1:0] enables);
    request r;
    r = new_request(link, OP_CONFIG, '0);
    r.data = '0;
    r.data[CFG_HASH_BIT] = hash_select;
    r.data[CFG_ENABLE_LSB +: BANKS] = enables;
    return r;
  endfunction

  task automatic add_pool_line(int bank, int index, int owner);
    pool_addr.push_back(make_address(bank, index, generation_hash[generation], generation_enables[generation]));
    pool_owner.push_back(owner);
  endtask

  // Runs of requests to one bank at a time, so that the snoops of a run meet no requests at their bank
  task automatic generate_slots(int k);
    while (client[k].txq.size() < 6) begin
      int j;
      int round;
      request r;
      if (slot_position[k] == 0) begin
        int bank;
        bank = slot_bank[k][slot_count[k] % 4];
        for (int i = 0; i < slot_lines; i++) begin
          slot_line[k][i] = make_address(bank, next_index[bank], generation_hash[generation],
                                         generation_enables[generation]);
          next_index[bank] = (next_index[bank] + 1) % LINES;
          slot_quarter[k][i] = 2'(random32());
          line_of(slot_line[k][i]).program_open = 1'b1;
        end
      end
      j = slot_position[k] % slot_lines;
      round = slot_position[k] / slot_lines;
      if (slot_full_mask) r = make_write(k, slot_line[k][j], '1);
      else if (round == 0) r = make_write(k, slot_line[k][j], random_mask() | quarter_mask(slot_quarter[k][j]));
      else if (round == slot_ops - 1 && slot_atomic_last)
        r = make_atomic(k, slot_line[k][j], 4'(random32()), slot_quarter[k][j]);
      else r = make_write(k, slot_line[k][j], random_mask());
      if (round == slot_ops - 1) line_of(slot_line[k][j]).program_open = 1'b0;
      client[k].txq.push_back(r);
      slot_position[k]++;
      if (slot_position[k] == slot_lines * slot_ops) begin
        slot_position[k] = 0;
        slot_count[k]++;
      end
    end
  endtask

  // Each link alternates between a north and a south bank: four full writes, then 48 atomics
  task automatic generate_atomics(int k);
    while (client[k].txq.size() < 6) begin
      int j;
      int round;
      request r;
      if (slot_position[k] == 0) begin
        for (int i = 0; i < 4; i++) begin
          int bank;
          bank = atomic_bank[k][i % 2];
          slot_line[k][i] = make_address(bank, next_index[bank], generation_hash[generation],
                                         generation_enables[generation]);
          next_index[bank] = (next_index[bank] + 1) % LINES;
          line_of(slot_line[k][i]).program_open = 1'b1;
        end
      end
      j = slot_position[k] % 4;
      round = slot_position[k] / 4;
      if (round == 0) r = make_write(k, slot_line[k][j], '1);
      else r = make_atomic(k, slot_line[k][j], 4'(random32()), 2'(random32()));
      if (round == 12) line_of(slot_line[k][j]).program_open = 1'b0;
      client[k].txq.push_back(r);
      slot_position[k]++;
      if (slot_position[k] == 52) slot_position[k] = 0;
    end
  endtask

  // Requests to a pool of lines; lines of owner 2 take writes to disjoint halves from both links
  task automatic generate_random(int k);
    while (client[k].txq.size() < 4) begin
      int i;
      request r;
      bit [MASK_W-1:0] mask;
      do i = random_range(0, pool_addr.size() - 1);
      while (pool_owner[i] != k && pool_owner[i] != 2);
      if (pool_owner[i] == 2) begin
        mask = random_mask() & (k == 0 ? {32'h0, 32'hffff_ffff} : {32'hffff_ffff, 32'h0});
        mask[32*k + random_range(0, 31)] = 1'b1;
        r = make_write(k, pool_addr[i], mask);
      end else if (chance(atomic_percent)) begin
        r = make_atomic(k, pool_addr[i], 4'(random32()), 2'(random32()));
      end else begin
        if (chance(zero_mask_percent)) mask = '0;
        else if (chance(full_mask_percent)) mask = '1;
        else mask = random_mask();
        r = make_write(k, pool_addr[i], mask);
      end
      if (pool_owner[i] != 2 && chance(reserved_percent)) r.op = OP_RESERVED;
      client[k].txq.push_back(r);
    end
  endtask

  task automatic generate_traffic();
    for (int k = 0; k < 2; k++) begin
      if (!generate_enable[k]) continue;
      case (traffic_kind)
        KIND_SLOTS: generate_slots(k);
        KIND_ATOMICS: generate_atomics(k);
        default: generate_random(k);
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // TAP

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_checks) begin
        if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
          fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge tck) begin
    #1.0;
    tdo_after_fall = tdo;
    trst_since_fall = 1'b0;
  end

  always @(posedge tck) begin
    #1.0;
    if (tap_checks && trst_n && !trst_since_fall && tdo !== tdo_after_fall)
      fail("tdo changed on a rising edge of tck");
  end

  always @(negedge trst_n) trst_since_fall = 1'b1;

  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    data_out = 1'b0;
    if (tap_abort) return;
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    @(negedge tck);
  endtask

  task automatic tap_idle(int count);
    bit out;
    repeat (count) tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_ir(input bit [IR_W-1:0] code);
    bit out;
    bit [IR_W-1:0] captured;
    if (tap_state != RTI && !tap_abort) fail($sformatf("IR scan starts in TAP state %s", tap_state.name()));
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < IR_W; i++) begin
      tap_step(i == IR_W - 1, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (!tap_abort && captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
    bit out;
    data_out = '0;
    if (tap_state != RTI && !tap_abort) fail($sformatf("DR scan starts in TAP state %s", tap_state.name()));
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_start();
    #(97.3);
    trst_n = 1'b1;
    @(negedge tck);
    #2.0;
    tap_checks = 1'b1;
    @(negedge tck);
    tap_idle(1);
    tap_ready = 1'b1;
  endtask

  task automatic wait_tap_ready();
    while (!tap_ready) @(negedge tck);
  endtask

  // Shifting past the register shows its length: tdi must come out 32 shifts later
  task automatic tap_read_idcode();
    bit [127:0] data_in;
    bit [127:0] out;
    data_in = {random32(), random32(), random32(), random32()};
    tap_dr(64, data_in, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE read %h, expected %h", out[31:0], IDCODE));
    if (out[63:32] !== data_in[31:0])
      fail($sformatf("IDCODE register is not 32 bits long: shifted in %h, out after 32 shifts %h",
                     data_in[31:0], out[63:32]));
  endtask

  task automatic tap_check_bypass(bit [IR_W-1:0] code);
    bit [127:0] data_in;
    bit [127:0] out;
    data_in = {random32(), random32(), random32(), random32()};
    tap_ir(code);
    tap_dr(20, data_in, out);
    if (out[0] !== 1'b0 || out[19:1] !== data_in[18:0])
      fail($sformatf("instruction %b does not select a one-bit bypass: in %h out %h", code, data_in[19:0], out[19:0]));
  endtask

  // Five TMS-high clocks reach Test-Logic-Reset from any state
  task automatic tap_reset_by_tms();
    bit out;
    repeat (5) tap_step(1'b1, 1'b0, out);
    if (!tap_abort && tap_state != TLR) fail($sformatf("TAP model in state %s after five TMS-high clocks",
                                                       tap_state.name()));
    tap_idle(1);
  endtask

  // The release comes 5 ns before a falling edge of tck, so that the first rising edge after it
  // already moves the TAP to Run-Test/Idle.
  task automatic tap_reset_pulse();
    tap_abort = 1'b1;
    tms = 1'b1;
    #(3.1);
    trst_n = 1'b0;
    @(negedge tck);
    @(posedge tck);
    #(15.0);
    trst_n = 1'b1;
    @(negedge tck);
    tap_abort = 1'b0;
    tap_idle(1);
  endtask

  // Netlists prefix and escape instance names (u_u_bank_w0 at the top, u_g_macro[2].u_rf.u_macro
  // in a bank netlist), so the pattern leaves the text ahead of each name open
  function automatic string macro_pattern(int bank, int macro);
    return $sformatf("*u_bank_%s%0d.*g_macro[%0d].*", (bank < 4) ? "w" : "e", bank % 4, macro);
  endfunction

  // One stuck cell at a random word and bit
  task automatic stick_macro(int bank, int macro, bit value);
    string pattern;
    int match_count;
    pattern = macro_pattern(bank, macro);
    match_count = fakeregfile_faults::count_matches(pattern);
    if (match_count != 1)
      fail($sformatf("stuck-cell pattern %s matches %0d of %0d SRAM models", pattern, match_count,
                     fakeregfile_faults::macro_path.size()));
    stick_cell(pattern, random_range(0, LINES - 1), random_range(0, 63), value);
  endtask

  task automatic mbist_write(bit value);
    bit [127:0] out;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, {127'b0, value}, out);
  endtask

  // Fail bits read zero until done is seen
  task automatic mbist_status(input int length, output bit done, output bit [BANKS*MACROS-1:0] fails);
    bit [127:0] out;
    tap_dr(length, '0, out);
    done = out[0];
    fails = out[BANKS*MACROS:1];
    if (!done && fails != '0) fail($sformatf("MBIST fail bits %h read before done", fails));
  endtask

  // Length of MBIST_STATUS, with that instruction already selected
  task automatic status_length();
    bit [127:0] data_in;
    bit [127:0] out;
    data_in = {random32(), random32(), random32(), random32()};
    tap_dr(BANKS*MACROS + 1 + 24, data_in, out);
    if (out[BANKS*MACROS + 1 +: 24] !== data_in[23:0])
      fail($sformatf("MBIST_STATUS is not %0d bits long: shifted in %h, out after %0d shifts %h", BANKS*MACROS + 1,
                     data_in[23:0], BANKS*MACROS + 1, out[BANKS*MACROS + 1 +: 24]));
  endtask

  // ---------------------------------------------------------------------------
  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic start_core();
    repeat (2) @(posedge clk);
    core_checks = 1'b1;
    wait_cycles(2);
    for (int k = 0; k < 2; k++) client[k].active_in = 1'b1;
    snooper.active_in = 1'b1;
    rsp_far_active = 1'b1;
    wb_far_active = 1'b1;
    wait_cycles(8);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int length);
    #(period_ns * 0.1 * random_range(0, 5));
    rst_n = 1'b0;
    wait_cycles(length);
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  function automatic bit drained();
    return client[0].txq.size() == 0 && client[1].txq.size() == 0 && snooper.txq.size() == 0 &&
           active_lines.size() == 0 && atomic_by_tag.size() == 0 && live.size() == 0 &&
           client[0].awaiting.size() == 0 && client[1].awaiting.size() == 0 && snooper.awaiting.size() == 0 &&
           client[0].config_ready == null && client[1].config_ready == null;
  endfunction

  // Stop the clients, let the home agent close every line, and check that nothing is left over
  task automatic drain();
    int limit;
    int shown;
    traffic_on = 1'b0;
    for (int k = 0; k < 2; k++) begin
      client[k].pause = 1'b0;
      client[k].percent = 100;
      result_sink[k].withhold = 1'b0;
    end
    snooper.pause = 1'b0;
    writeback_sink.withhold = 1'b0;
    completion_sink.withhold = 1'b0;
    foreach (lines[a]) begin
      lines[a].program_open = 1'b0;
      lines[a].hold = 1'b0;
    end
    limit = cycle + 4000;
    while (cycle < limit && !drained()) wait_cycles(1);
    if (!drained()) begin
      fail($sformatf("not drained: %0d lines open, %0d atomics without result, %0d requests in the WMU",
                     active_lines.size(), atomic_by_tag.size(), live.size()));
      shown = 0;
      foreach (active_lines[a]) begin
        if (shown++ < 8)
          $display("  line %h: %0d + %0d requests, snoop outstanding %0d", a, lines[a].pending0.size(),
                   lines[a].pending1.size(), lines[a].snoop_out);
      end
    end
    wait_cycles(40);
    for (int k = 0; k < 2; k++)
      if (client[k].credits != LINK_DEPTH)
        fail($sformatf("client %0d holds %0d credits after the drain, expected %0d", k, client[k].credits, LINK_DEPTH));
    if (snooper.credits != SNOOP_LINK_DEPTH)
      fail($sformatf("home agent holds %0d snoop credits after the drain, expected %0d", snooper.credits,
                     SNOOP_LINK_DEPTH));
  endtask

  task automatic check_first_access(string what);
    for (int k = 0; k < 2; k++)
      if (client[k].first_send_after_up != client[k].first_credit_after_up + 1)
        fail($sformatf("%s: client %0d first sent in cycle %0d, its first credit came in cycle %0d", what, k,
                       client[k].first_send_after_up, client[k].first_credit_after_up));
    if (snooper.first_send_after_up != snooper.first_credit_after_up + 1)
      fail($sformatf("%s: first snoop sent in cycle %0d, its first credit came in cycle %0d", what,
                     snooper.first_send_after_up, snooper.first_credit_after_up));
  endtask

  // Far ends go inactive in a cycle right after the WMU sent on their link, so that the last
  // cycle of the WMU's side is likely to carry a flit or a credit as well
  localparam int SENT_RESULT = 0;
  localparam int SENT_WRITEBACK = 1;
  localparam int SENT_COMPLETION = 2;
  localparam int SENT_CLIENT1_CREDIT = 3;

  function automatic int sent_count(int link);
    case (link)
      SENT_RESULT: return results;
      SENT_WRITEBACK: return writebacks;
      SENT_COMPLETION: return completions;
      default: return client[1].credit_pulses;
    endcase
  endfunction

  task automatic wait_for_send(int link);
    int previous;
    for (int t = 0; t < 200; t++) begin
      previous = sent_count(link);
      wait_cycles(1);
      if (sent_count(link) != previous) return;
    end
  endtask

  task automatic set_sinks(int depth, int delay_min, int delay_max);
    result_sink[0].depth = depth;
    result_sink[1].depth = depth;
    writeback_sink.depth = depth;
    completion_sink.depth = depth;
    result_sink[0].delay_min = delay_min;
    result_sink[1].delay_min = delay_min;
    writeback_sink.delay_min = delay_min;
    completion_sink.delay_min = delay_min;
    result_sink[0].delay_max = delay_max;
    result_sink[1].delay_max = delay_max;
    writeback_sink.delay_max = delay_max;
    completion_sink.delay_max = delay_max;
  endtask

  task automatic set_snoop_policy(int quiet_min, int quiet_max, int early, int absent);
    snoop_quiet_min = quiet_min;
    snoop_quiet_max = quiet_max;
    snoop_early_percent = early;
    absent_snoop_percent = absent;
  endtask

  // After a nobuf completion the home agent snoops the line again, once the delay has passed,
  // while it still knows of requests that no completion has covered
  task automatic set_resnoop(bit enable, int delay_min, int delay_max);
    resnoop_after_nobuf = enable;
    resnoop_delay_min = delay_min;
    resnoop_delay_max = delay_max;
  endtask

  task automatic random_pool(int count, int shared);
    pool_addr.delete();
    pool_owner.delete();
    for (int i = 0; i < count; i++) add_pool_line(random_range(0, BANKS - 1), random_range(0, PROBE_INDEX_FIRST - 1), i % 2);
    for (int i = 0; i < shared; i++) add_pool_line(random_range(0, BANKS - 1), random_range(0, PROBE_INDEX_FIRST - 1), 2);
  endtask

  task automatic open_window(int start, int length);
    window_start = start;
    window_end = start + length;
    for (int k = 0; k < 2; k++) begin
      client[k].window_sent = 0;
      client[k].max_gap = 0;
    end
    window_results = 0;
  endtask

  task automatic print_window(string name);
    $display("FIGURE %s %0d", name, (client[0].window_sent + client[1].window_sent) * 1000 / (window_end - window_start));
  endtask

  task automatic mark_window_ns();
    wait_until_cycle(window_start);
    window_start_ns = $realtime;
    wait_until_cycle(window_end);
    window_end_ns = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Sustained workload: both links at full rate, four requests per line, one writeback per two cycles
  task automatic test_workload();
    traffic_kind = KIND_SLOTS;
    slot_lines = 4;
    slot_ops = 4;
    slot_full_mask = 1'b0;
    slot_atomic_last = 1'b1;
    set_snoop_policy(8, 12, 0, 0);
    set_sinks(8, 1, 2);
    start_core();
    traffic_on = 1'b1;
    open_window(600, 2000);
    mark_window_ns();
    drain();
    print_window("top_ops_per_kcycle");
    $display("FIGURE steady_start_ns %0d", int'(window_start_ns));
    $display("FIGURE steady_end_ns %0d", int'(window_end_ns));
  endtask

  // Functional peak: full-mask writes on both links, every line snooped after two writes
  task automatic test_peak();
    traffic_kind = KIND_SLOTS;
    slot_lines = 8;
    slot_ops = 2;
    slot_full_mask = 1'b1;
    slot_atomic_last = 1'b0;
    set_snoop_policy(10, 14, 0, 0);
    set_sinks(8, 1, 1);
    start_core();
    traffic_on = 1'b1;
    open_window(500, 1500);
    mark_window_ns();
    drain();
    print_window("peak_ops_per_kcycle");
    $display("FIGURE steady_start_ns %0d", int'(window_start_ns));
    $display("FIGURE steady_end_ns %0d", int'(window_end_ns));
  endtask

  // Scan shift: tester phases a quarter period apart, half of the chain inputs toggling each cycle.
  // Then captures with the tester clocks stopped.
  task automatic test_shift();
    bit [FILL_W-1:0] shifted_west;
    bit [FILL_W-1:0] shifted_east;
    bit [FILL_W-1:0] capture_west;
    bit [FILL_W-1:0] capture_east;
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_clocks_on = 1'b1;
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int phase = p;
        begin
          #(0.5 + phase * 1.0);
          forever begin
            scan_clock[phase] = shift_clocks_on;
            #2.0;
            scan_clock[phase] = 1'b0;
            #2.0;
          end
        end
      join_none
    end
    fork
      forever begin
        @(negedge scan_clock[0]);
        scan_step++;
        for (int c = 0; c < CHAINS; c++) scan_in[c] = ((scan_step + c) >> 1) & 1;
      end
    join_none
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(20);
    window_start_ns = $realtime;
    wait_cycles(500);
    window_end_ns = $realtime;

    // With scan_en high the tester phases are the only clocks, so once they stop the fill bus
    // holds whatever its inputs do
    shift_clocks_on = 1'b0;
    wait_cycles(4);
    shifted_west = l2f_w_out;
    shifted_east = l2f_e_out;
    do capture_west = random_fill();
    while (capture_west == l2f_w_out);
    do capture_east = random_fill();
    while (capture_east == l2f_e_out);
    l2f_w_in = capture_west;
    l2f_e_in = capture_east;
    wait_cycles(16);
    if (l2f_w_out !== shifted_west || l2f_e_out !== shifted_east)
      fail("the fill bus moved in shift with the tester clocks stopped");

    // Every fall of scan_en gives at least one capture clock, so four captures carry a held
    // input through all four registers of each column. The outputs are judged only after that,
    // because the fill bus is never reset.
    for (int capture = 0; capture < 4; capture++) begin
      wait_cycles(4);
      scan_en = 1'b0;
      wait_cycles(8);
      scan_en = 1'b1;
    end
    wait_cycles(4);
    if (l2f_w_out !== capture_west) fail("l2f_w_out did not take l2f_w_in through four captures");
    if (l2f_e_out !== capture_east) fail("l2f_e_out did not take l2f_e_in through four captures");
    $display("FIGURE steady_start_ns %0d", int'(window_start_ns));
    $display("FIGURE steady_end_ns %0d", int'(window_end_ns));
  endtask

  // Atomics on both links every cycle, to north and south banks, so that both result lanes are busy
  task automatic test_atomics();
    traffic_kind = KIND_ATOMICS;
    atomic_bank[0][0] = 0;
    atomic_bank[0][1] = 3;
    atomic_bank[1][0] = 5;
    atomic_bank[1][1] = 6;
    set_snoop_policy(4, 8, 0, 0);
    set_sinks(6, 1, 1);
    start_core();
    traffic_on = 1'b1;
    open_window(500, 1500);
    wait_until_cycle(window_end);
    drain();
    for (int a = 0; a < 16; a++)
      if (aop_checked[a] == 0) fail($sformatf("no atomic with aop %0d was checked", a));
    if (cas_swapped == 0) fail("no compare-and-swap found its compare value");
    $display("compare-and-swap succeeded %0d times of %0d", cas_swapped, aop_checked[AOP_CAS]);
    print_window("atomic_ops_per_kcycle");
    $display("FIGURE top_results_per_kcycle %0d", window_results * 1000 / (window_end - window_start));

    // Lane 1 gets one credit at a time, so its grant goes idle between results. Link 0 keeps
    // bank 2 and link 1 keeps bank 7 offering, and the lane must serve the two in turn.
    for (int k = 0; k < 2; k++) slot_position[k] = 0;
    atomic_bank[0][0] = 2;
    atomic_bank[0][1] = 2;
    atomic_bank[1][0] = 7;
    atomic_bank[1][1] = 7;
    result_sink[1].depth = 1;
    result_sink[1].delay_min = 2;
    result_sink[1].delay_max = 3;
    traffic_on = 1'b1;
    share_start = cycle + 200;
    share_end = share_start + 600;
    wait_until_cycle(share_end);
    drain();
    $display("lane 1 with one credit: %0d results from bank 2, %0d from bank 7", share_results[2], share_results[7]);
    if (share_results[2] + share_results[7] < 60)
      fail($sformatf("lane 1 carried only %0d results in %0d cycles", share_results[2] + share_results[7],
                     share_end - share_start));
    if (share_results[2] - share_results[7] > 4 || share_results[7] - share_results[2] > 4)
      fail($sformatf("lane 1 did not take banks 2 and 7 in turn: %0d and %0d results", share_results[2],
                     share_results[7]));
  endtask

  // Writeback and completion credits withheld while snoops for present and absent lines arrive
  task automatic test_credits();
    traffic_kind = KIND_RANDOM;
    random_pool(48, 4);
    atomic_percent = 25;
    zero_mask_percent = 5;
    full_mask_percent = 15;
    set_snoop_policy(2, 20, 10, 30);
    set_sinks(3, 1, 4);
    for (int k = 0; k < 2; k++) client[k].percent = 60;
    start_core();
    traffic_on = 1'b1;
    wait_until_cycle(300);
    writeback_sink.withhold = 1'b1;
    wait_until_cycle(800);
    writeback_sink.withhold = 1'b0;
    completion_sink.withhold = 1'b1;
    wait_until_cycle(1150);
    writeback_sink.withhold = 1'b1;
    wait_until_cycle(1400);
    completion_sink.withhold = 1'b0;
    wait_until_cycle(1550);
    writeback_sink.withhold = 1'b0;
    result_sink[0].withhold = 1'b1;
    result_sink[1].withhold = 1'b1;
    wait_until_cycle(1750);

    // Each far end goes inactive while a backlog drains through wide sinks
    set_sinks(8, 1, 1);
    result_sink[0].withhold = 1'b0;
    result_sink[1].withhold = 1'b0;
    wait_cycles(3);
    wait_for_send(SENT_RESULT);
    rsp_far_active = 1'b0;
    wait_cycles(25);
    rsp_far_active = 1'b1;
    set_sinks(3, 1, 4);
    wait_until_cycle(1870);
    writeback_sink.withhold = 1'b1;
    wait_until_cycle(1900);
    set_sinks(8, 1, 1);
    writeback_sink.withhold = 1'b0;
    wait_cycles(3);
    wait_for_send(SENT_WRITEBACK);
    wb_far_active = 1'b0;
    wait_cycles(30);
    wb_far_active = 1'b1;
    set_sinks(3, 1, 4);
    wait_until_cycle(2020);
    completion_sink.withhold = 1'b1;
    wait_until_cycle(2050);
    set_sinks(8, 1, 1);
    completion_sink.withhold = 1'b0;
    wait_cycles(3);
    wait_for_send(SENT_COMPLETION);
    snooper.active_in = 1'b0;
    wait_cycles(30);
    snooper.active_in = 1'b1;
    set_sinks(3, 1, 4);
    wait_until_cycle(2300);
    drain();
    $display("FIGURE credits_nobuf_completions %0d", nobuf_completions);
  endtask

  function automatic bit [ADDR_W-1:0] lane_change_address(bit hash_select, bit [BANKS-1:0] enables);
    bit [ADDR_W-1:0] addr;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      addr = random_address();
      if (lane_of(bank_of(addr, generation)) != lane_of(remap(hash_of(addr, hash_select), enables))) break;
    end
    return addr;
  endfunction

  // A configuration packet on one link, with requests queued behind it whose bank moves to the other half
  task automatic change_config(int k, bit hash_select, bit [BANKS-1:0] enables);
    bit [ADDR_W-1:0] moved [3];
    bit [BANKS-1:0] effective;
    int applied;
    bit [ADDR_W-1:0] absent [3];
    line_record held;
    request packet;
    effective = (enables == '0) ? generation_enables[generation] : enables;
    generate_enable[k] = 1'b0;
    wait_cycles(1);
    packet = make_config(k, hash_select, enables);
    client[k].txq.push_back(packet);
    for (int i = 0; i < 3; i++) moved[i] = lane_change_address(hash_select, effective);
    client[k].txq.push_back(make_write(k, moved[0], '1));
    client[k].txq.push_back(make_atomic(k, moved[0], 4'(random32()), 2'(random32())));
    client[k].txq.push_back(make_write(k, moved[1], random_mask()));
    client[k].txq.push_back(make_atomic(k, moved[1], AOP_ADD, 2'(random32())));
    client[k].txq.push_back(make_atomic(k, moved[2], AOP_SWAP, 2'(random32())));
    applied = configs_applied;

    // Once every request ahead of the packet has left its link, the packet waits at the head. Keep
    // one open line from closing for a while then: the packet must wait for it, and snoops must flow.
    for (int t = 0; t < 1000 && configs_applied == applied &&
         !(client[k].awaiting.size() > 0 && client[k].awaiting[0] == packet); t++) wait_cycles(1);
    held = null;
    if (configs_applied == applied) foreach (active_lines[a]) begin
      line_record rec;
      rec = lines[a];
      if (held == null && !rec.snoop_out && rec.pending0.size() + rec.pending1.size() > 0 &&
          ((rec.pending0.size() > 0 && rec.pending0[0].delivered_cycle >= 0) ||
           (rec.pending1.size() > 0 && rec.pending1[0].delivered_cycle >= 0)))
        held = rec;
    end
    for (int i = 0; i < 3; i++) begin
      absent[i] = random_address();
      push_snoop(absent[i]);
    end
    if (held != null) begin
      held.hold = 1'b1;
      wait_cycles(120);
      if (configs_applied != applied) fail($sformatf("configuration applied while line %h was open", held.addr));
      for (int i = 0; i < 3; i++)
        if (!lines.exists(absent[i]) || lines[absent[i]].snoop_out || snooper.txq.size() > 0)
          fail($sformatf("snoop of line %h did not complete while a configuration was waiting", absent[i]));
      held.hold = 1'b0;
    end else begin
      $display("note: no open line to hold at cycle %0d", cycle);
    end
    generate_enable[k] = 1'b1;
    for (int t = 0; t < 3000 && configs_applied == applied; t++) wait_cycles(1);
    if (configs_applied == applied) fail("configuration packet never applied");
  endtask

  // With no other traffic, one open line in one bank must hold back a configuration packet that
  // keeps the hash and the enables. Completions are withheld meanwhile, and snoops of absent lines
  // of the same bank fill its writeback queue and its snoop buffer, so that the bank is still busy
  // with snoops when its line closes. One more absent snoop follows the close by a number of
  // cycles that differs from bank to bank.
  task automatic wait_for_each_bank();
    for (int bank = 0; bank < BANKS; bank++) begin
      bit [ADDR_W-1:0] line;
      int link;
      int applied;
      link = bank % 2;
      line = make_address(bank, random_range(0, PROBE_INDEX_FIRST - 1), generation_hash[generation],
                          generation_enables[generation]);
      line_of(line).hold = 1'b1;
      client[link].txq.push_back(make_write(link, line, random_mask()));
      wait_cycles(bank == 0 ? 200 : 20);
      applied = configs_applied;
      client[link].txq.push_back(make_config(link, generation_hash[generation], '0));
      completion_sink.withhold = 1'b1;
      for (int i = 0; i < 8; i++)
        push_snoop(make_address(bank, random_range(0, PROBE_INDEX_FIRST - 1), generation_hash[generation],
                                generation_enables[generation]));
      wait_cycles(60);
      if (configs_applied != applied)
        fail($sformatf("configuration applied while bank %0d had line %h open", bank, line));
      completion_sink.withhold = 1'b0;
      line_of(line).hold = 1'b0;
      wait_cycles(bank);
      push_snoop(make_address(bank, random_range(0, PROBE_INDEX_FIRST - 1), generation_hash[generation],
                              generation_enables[generation]));
      for (int t = 0; t < 500 && configs_applied == applied; t++) wait_cycles(1);
      if (configs_applied == applied)
        fail($sformatf("configuration did not apply after bank %0d closed line %h", bank, line));
    end
  endtask

  task automatic probe_quietly(int probes);
    generate_enable = 2'b00;
    while (client[0].txq.size() > 0 || client[1].txq.size() > 0) wait_cycles(1);
    wait_cycles(20);
    probe_banks(probes);
    generate_enable = 2'b11;
  endtask

  // Two configuration packets on different links while a held line keeps the WMU busy. The packet
  // that reaches its empty queue first must apply first, and link 0's on a tie. The later packet
  // carries no enables, so the configuration left in force has the enables of the earlier packet and
  // the hash of the later one, which the bank probes then check.
  task automatic config_pair(int first, bit same_cycle, bit hash_select, bit [BANKS-1:0] enables);
    int second;
    int applied;
    bit [ADDR_W-1:0] line;
    request write;
    request packet [2];
    second = 1 - first;

    // Empty client queues
    generate_enable = 2'b00;
    for (int t = 0; t < 2000 && (client[0].txq.size() + client[1].txq.size() +
                                 client[0].awaiting.size() + client[1].awaiting.size() > 0); t++)
      wait_cycles(1);

    // One open line that the home agent leaves alone
    line = random_address();
    line_of(line).hold = 1'b1;
    write = make_write(second, line, random_mask());
    client[second].txq.push_back(write);
    for (int t = 0; t < 500 && write.delivered_cycle < 0; t++) wait_cycles(1);
    if (client[0].awaiting.size() + client[1].awaiting.size() > 0)
      fail("client queues not empty before the configuration pair");

    // Packets, each with a write and an atomic to a fresh line behind it
    applied = configs_applied;
    packet[first] = make_config(first, hash_select, enables);
    packet[second] = make_config(second, !hash_select, '0);
    for (int i = 0; i < 2; i++) begin
      int k;
      bit [ADDR_W-1:0] fresh;
      k = (i == 0) ? first : second;
      fresh = random_address();
      client[k].txq.push_back(packet[k]);
      client[k].txq.push_back(make_write(k, fresh, '1));
      client[k].txq.push_back(make_atomic(k, fresh, AOP_ADD, 2'(random32())));
      if (i == 0 && !same_cycle) wait_cycles(8);
    end
    wait_cycles(40);
    if (configs_applied != applied)
      fail($sformatf("configuration applied while line %h was open", line));

    // Release the line and let both packets apply
    line_of(line).hold = 1'b0;
    for (int t = 0; t < 2000 && configs_applied < applied + 2; t++) wait_cycles(1);
    if (same_cycle && packet[0].sent_cycle != packet[1].sent_cycle)
      fail($sformatf("bench: packets sent in cycles %0d and %0d, expected one cycle",
                     packet[0].sent_cycle, packet[1].sent_cycle));
    if (!same_cycle && packet[first].sent_cycle + 4 > packet[second].sent_cycle)
      fail($sformatf("bench: link %0d packet sent in cycle %0d, link %0d packet in cycle %0d",
                     first, packet[first].sent_cycle, second, packet[second].sent_cycle));
    if (packet[0].delivered_cycle < 0 || packet[1].delivered_cycle < 0)
      fail($sformatf("configuration pair: credits of link 0 and 1 packets in cycles %0d and %0d",
                     packet[0].delivered_cycle, packet[1].delivered_cycle));
    else if (packet[first].delivered_cycle >= packet[second].delivered_cycle)
      fail($sformatf("link %0d packet reached its head first but its credit came in cycle %0d, link %0d's in cycle %0d",
                     first, packet[first].delivered_cycle, second, packet[second].delivered_cycle));
    if (generation_hash[generation] != !hash_select || generation_enables[generation] != enables)
      fail($sformatf("configuration pair left hash %0d enables %b, expected hash %0d enables %b",
                     generation_hash[generation], generation_enables[generation], !hash_select, enables));
    generate_enable = 2'b11;
    probe_quietly(8);
  endtask

  function automatic bit credits_home();
    return client[0].up && client[1].up && snooper.up && client[0].credits == LINK_DEPTH &&
           client[1].credits == LINK_DEPTH && snooper.credits == SNOOP_LINK_DEPTH &&
           result_sink[0].given == result_sink[0].depth && result_sink[1].given == result_sink[1].depth &&
           writeback_sink.given == writeback_sink.depth && completion_sink.given == completion_sink.depth;
  endfunction

  function automatic int open_count(bit [ADDR_W-1:0] addresses [$]);
    int count;
    count = 0;
    foreach (addresses[i]) if (active_lines.exists(addresses[i])) count++;
    return count;
  endfunction

  // Right after a core reset, cl0 sends a packet (hash 0, all banks) in cycle 0, and cl1 and cl0
  // send a write a cycle to fresh lines of every bank, which wait behind the packet in the receive
  // queues. From cycle 30 the home agent snoops each line, and again a fixed delay after each
  // nobuf completion. The bank sweep keeps the packet waiting until about cycle 130. No line is
  // open then and only snoops are in flight, so the packet must apply by cycle 330, which leaves
  // some 200 cycles for the snoops to drain. A packet still waiting then has the snoops stopped,
  // so that the case can finish and the run goes on.
  //
  // With open_cycles set, the banks have finished their sweep and one line opened ahead of the
  // packet keeps it waiting instead, while the home agent leaves that line alone until cycle
  // open_cycles. The bound then counts from that cycle.
  localparam int RESNOOP_START = 30;
  localparam int RESNOOP_APPLY_BOUND = 300;
  localparam int RESNOOP_LINES [3] = '{4, 8, 11};
  localparam int RESNOOP_OPEN_CYCLES = 100;
  localparam int RESNOOP_CASES = 9 * ($size(RESNOOP_LINES) + 1);

  task automatic config_behind_snoops(int line_count, int delay, int open_cycles);
    bit [ADDR_W-1:0] addresses [$];
    request writes [$];
    request packet;
    request blocker;
    string name;
    int start;
    int limit;
    int applied;
    int nobuf_before;

    traffic_on = 1'b0;
    set_resnoop(1'b1, delay, delay);
    core_reset_pulse(12);
    for (int t = 0; t < 200 && !credits_home(); t++) wait_cycles(1);
    name = $sformatf("%0d lines, re-snoop delay %0d", line_count, delay);
    if (!credits_home()) fail($sformatf("%s: credits not home 200 cycles after the core reset", name));

    // Open line ahead of the packet
    if (open_cycles > 0) begin
      name = {name, $sformatf(", a line open until cycle %0d", open_cycles)};
      wait_cycles(150);
      blocker = make_write(0, random_address(), random_mask());
      line_of(blocker.addr).hold = 1'b1;
      client[0].txq.push_back(blocker);
      for (int t = 0; t < 100 && blocker.delivered_cycle < 0; t++) wait_cycles(1);
      wait_cycles(10);
    end

    // Even lines on cl1, odd lines on cl0, each moving to another bank under the packet
    packet = make_config(0, 1'b0, 8'hff);
    client[0].txq.push_back(packet);
    for (int i = 0; i < line_count; i++) begin
      bit [ADDR_W-1:0] line;
      request write;
      do line = make_address(i % BANKS, i, 1'b0, '1);
      while (bank_of(line, generation) == i % BANKS);
      write = make_write(1 - i % 2, line, random_mask());
      client[1 - i % 2].txq.push_back(write);
      addresses.push_back(line);
      writes.push_back(write);
    end
    start = cycle + 2;
    foreach (addresses[i]) line_of(addresses[i]).snoop_due = start + RESNOOP_START - 1;
    applied = configs_applied;
    nobuf_before = nobuf_completions;

    limit = start + ((open_cycles > RESNOOP_START) ? open_cycles : RESNOOP_START) + RESNOOP_APPLY_BOUND;
    while (configs_applied == applied && cycle < limit) begin
      wait_cycles(1);

      // The released line goes first among the home agent's snoops
      if (open_cycles > 0 && cycle == start + open_cycles) begin
        line_of(blocker.addr).hold = 1'b0;
        line_of(blocker.addr).snoop_due = cycle;
      end
    end
    if (packet.sent_cycle != start)
      fail($sformatf("bench: packet sent in cycle %0d, expected %0d", packet.sent_cycle, start));
    foreach (writes[i])
      if (writes[i].sent_cycle != start + i / 2 + i % 2)
        fail($sformatf("bench: write %0d sent in cycle %0d of the case", i, writes[i].sent_cycle - start));
    if (configs_applied == applied) begin
      fail($sformatf("%s: packet not applied by cycle %0d, %0d nobuf completions, lines closed %0d", name,
                     cycle - start, nobuf_completions - nobuf_before, line_count - open_count(addresses)));
      set_resnoop(1'b0, 0, 0);
      foreach (addresses[i]) line_of(addresses[i]).snoop_due = -1;
      for (int t = 0; t < 2000 && configs_applied == applied; t++) wait_cycles(1);
      if (configs_applied == applied) begin
        $display("configuration packet still waiting with the home agent stopped");
        $display("BENCH FAIL");
        $finish;
      end
    end else begin
      $display("%s: packet applied in cycle %0d after %0d nobuf completions", name, config_cycle - start,
               nobuf_completions - nobuf_before);
    end

    // Every line then closes with its write. Only the writes sent after the packet must take the
    // new configuration: cl1's first write reaches its queue head in the same cycle as the packet
    // reaches cl0's, and may leave first.
    for (int t = 0; t < 500 && open_count(addresses) > 0; t++) wait_cycles(1);
    foreach (writes[i]) begin
      if (active_lines.exists(writes[i].addr))
        fail($sformatf("line %h still open %0d cycles after the packet applied", writes[i].addr, cycle - config_cycle));
      else if (writes[i].sent_cycle > packet.sent_cycle && writes[i].generation != generation)
        fail($sformatf("write to line %h left its queue under configuration %0d, not %0d", writes[i].addr,
                       writes[i].generation, generation));
    end
    set_resnoop(1'b0, 0, 0);
  endtask

  task automatic test_config();
    set_snoop_policy(2, 12, 0, 0);
    set_sinks(8, 0, 0);
    start_core();

    // Packet behind held writes whose lines the home agent keeps snooping
    foreach (RESNOOP_LINES[n])
      for (int delay = 0; delay <= 8; delay++) config_behind_snoops(RESNOOP_LINES[n], delay, 0);
    for (int delay = 0; delay <= 8; delay++) config_behind_snoops(11, delay, RESNOOP_OPEN_CYCLES);
    if (configs_applied != RESNOOP_CASES)
      fail($sformatf("%0d configurations applied behind held writes, expected %0d", configs_applied, RESNOOP_CASES));

    // Random traffic, in which the home agent also snoops lines whose requests are still queued
    traffic_kind = KIND_RANDOM;
    random_pool(48, 4);
    atomic_percent = 25;
    zero_mask_percent = 5;
    full_mask_percent = 20;
    set_snoop_policy(2, 12, 10, 5);
    set_resnoop(1'b1, 0, 8);
    resnoops = 0;
    set_sinks(4, 1, 3);
    wait_for_each_bank();
    traffic_on = 1'b1;
    wait_cycles(300);
    change_config(0, 1'b0, 8'b0100_0011);
    probe_quietly(8);
    wait_cycles(300);
    change_config(1, 1'b1, 8'b0000_0000);
    probe_quietly(8);
    wait_cycles(300);
    change_config(0, 1'b1, 8'b1111_1111);
    probe_quietly(8);
    wait_cycles(100);
    config_pair(1, 1'b0, 1'b0, 8'b1010_0110);
    wait_cycles(100);
    config_pair(0, 1'b0, 1'b1, 8'b0011_1100);
    wait_cycles(100);
    config_pair(0, 1'b1, 1'b0, 8'b1111_1111);
    wait_cycles(200);
    drain();
    $display("closest snoop to a configuration: its credit came %0d cycles before the packet's", config_snoop_gap);
    $display("random traffic: %0d snoops again after a nobuf completion", resnoops);
    if (configs_applied != RESNOOP_CASES + BANKS + 9)
      fail($sformatf("%0d configurations applied, expected %0d", configs_applied, RESNOOP_CASES + BANKS + 9));
  endtask

  // Core reset in mid-traffic, then an access in the first cycle that each link allows
  task automatic test_core_reset();
    traffic_kind = KIND_RANDOM;
    random_pool(40, 4);
    atomic_percent = 25;
    zero_mask_percent = 5;
    full_mask_percent = 20;
    set_snoop_policy(2, 16, 5, 10);
    set_sinks(4, 1, 3);
    fork
      tap_start();
    join_none
    start_core();
    traffic_on = 1'b1;
    fork
      begin
        wait_tap_ready();
        wait_until_cycle(450);
        tap_read_idcode();
        idcode_done = 1'b1;
      end
    join_none
    for (int round = 0; round < 2; round++) begin
      bit [ADDR_W-1:0] open0;
      bit [ADDR_W-1:0] open1;
      bit [ADDR_W-1:0] other;
      wait_until_cycle(round == 0 ? 700 : 1500);
      if (round == 1) begin
        writeback_sink.withhold = 1'b1;
        wait_cycles(150);
      end
      open0 = pool_addr[0];
      open1 = pool_addr[1];
      other = pool_addr[2];
      foreach (active_lines[a]) begin
        if (lines[a].pending0.size() > 0 && lines[a].pending1.size() == 0) open0 = a;
        if (lines[a].pending1.size() > 0 && lines[a].pending0.size() == 0) open1 = a;
        if (lines[a].pending0.size() + lines[a].pending1.size() > 0 && a != open0 && a != open1) other = a;
      end
      traffic_on = 1'b0;
      core_reset_pulse(12);
      writeback_sink.withhold = 1'b0;
      for (int k = 0; k < 2; k++) client[k].txq.delete();
      client[0].txq.push_back(make_write(0, open0, quarter_mask(2'd0)));
      client[0].txq.push_back(make_atomic(0, open0, AOP_ADD, 2'd1));
      client[1].txq.push_back(make_atomic(1, open1, AOP_SWAP, 2'd2));
      begin
        request snoop;
        snoop = new();
        snoop.addr = other;
        snooper.txq.push_back(snoop);
      end
      traffic_on = 1'b1;
      wait_cycles(40);
      check_first_access($sformatf("core reset %0d", round + 1));
    end
    wait_until_cycle(2300);
    for (int t = 0; t < 3000 && !idcode_done; t++) wait_cycles(1);
    drain();
    if (!idcode_done) fail("IDCODE read across the core reset did not finish");
  endtask

  // TAP reset in mid-traffic; the core must not notice
  task automatic test_tap_reset();
    bit [127:0] out;
    bit step_out;
    traffic_kind = KIND_RANDOM;
    random_pool(40, 4);
    atomic_percent = 20;
    zero_mask_percent = 5;
    full_mask_percent = 20;
    set_snoop_policy(2, 16, 5, 10);
    set_sinks(4, 1, 3);
    fork
      tap_start();
    join_none
    start_core();
    traffic_on = 1'b1;
    wait_tap_ready();
    tap_read_idcode();
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0110);

    // Reset while idle: IDCODE must be selected again
    tap_reset_pulse();
    tap_read_idcode();

    // Reset in the middle of a scan
    tap_ir(IR_BYPASS);
    fork
      tap_dr(100, '0, out);
      begin
        #(400.0 + 3.7);
        tap_reset_pulse();
      end
    join
    tap_read_idcode();

    // Test-Logic-Reset by TMS alone selects IDCODE too, from Run-Test/Idle and from Shift-DR
    tap_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_read_idcode();
    tap_ir(IR_MBIST_STATUS);
    tap_step(1'b1, 1'b0, step_out);
    repeat (8) tap_step(1'b0, 1'b0, step_out);
    tap_reset_by_tms();
    tap_read_idcode();
    wait_cycles(100);
    drain();
  endtask

  // MBIST through the TAP: stuck cells, core resets after and during a march, a TAP reset during one
  task automatic test_mbist();
    bit done;
    bit [BANKS*MACROS-1:0] fails;
    bit [BANKS*MACROS-1:0] expected;
    int macro;
    int started_at;
    int scan_at;
    traffic_kind = KIND_RANDOM;
    random_pool(32, 2);
    atomic_percent = 25;
    zero_mask_percent = 5;
    full_mask_percent = 20;
    set_snoop_policy(2, 12, 0, 10);
    set_sinks(4, 1, 2);
    fork
      tap_start();
    join_none
    start_core();
    traffic_on = 1'b1;
    wait_tap_ready();
    wait_until_cycle(400);
    drain();

    tap_ir(IR_MBIST_STATUS);
    mbist_status(1, done, fails);
    if (done) fail("MBIST done before any march");

    // March, read to the end
    mbist_write(1'b1);
    started_at = cycle;
    tap_ir(IR_MBIST_STATUS);
    tap_idle(45);
    scan_at = cycle;
    mbist_status(BANKS*MACROS + 1, done, fails);
    if (!done) fail($sformatf("MBIST march not done %0d cycles after its start", scan_at - started_at));
    if (fails != '0) fail($sformatf("MBIST fail bits %h", fails));
    status_length();

    // Second march with one stuck cell in each bank, at a different macro in each. The read in
    // mid-march must still show no fail bit, because they are qualified by done.
    expected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      macro = (2 + 3 * bank) % MACROS;
      stick_macro(bank, macro, bit'(bank % 2));
      if (bank == 0) $display("bank 0 stuck cell in %s", fakeregfile_faults::matching_path(macro_pattern(bank, macro)));
      expected[bank * MACROS + macro] = 1'b1;
    end
    mbist_write(1'b0);
    mbist_write(1'b1);
    started_at = cycle;
    tap_ir(IR_MBIST_STATUS);
    mbist_status(BANKS*MACROS + 1, done, fails);
    if (done) fail($sformatf("MBIST done %0d cycles after its start", cycle - started_at));
    tap_idle(30);
    mbist_status(BANKS*MACROS + 1, done, fails);
    if (!done) fail("MBIST march with stuck cells not done");
    if (fails != expected) fail($sformatf("MBIST fail bits %h with stuck cells, expected %h", fails, expected));
    clear_cells();

    // Walking fault sets
    // March k sticks a cell in every macro whose status position (1 + 10b + m) has bit k set, so
    // each of the 80 fail bits reads 1 in some march and 0 in another, and no two share a pattern.
    for (int k = 0; k < 7; k++) begin
      expected = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int m = 0; m < MACROS; m++) begin
          int position;
          position = 1 + bank * MACROS + m;
          if (position[k]) begin
            stick_macro(bank, m, bit'(random_range(0, 1)));
            expected[bank * MACROS + m] = 1'b1;
          end
        end
      end
      mbist_write(1'b0);
      mbist_write(1'b1);
      tap_ir(IR_MBIST_STATUS);
      tap_idle(45);
      mbist_status(BANKS*MACROS + 1, done, fails);
      if (!done) fail($sformatf("MBIST march %0d of the walking fault sets not done", k));
      if (fails != expected)
        fail($sformatf("MBIST fail bits %h in walking set %0d, expected %h (differing bits %h)", fails, k, expected,
                       fails ^ expected));
      clear_cells();
    end

    // Core reset with the start bit still set: no new march, and traffic works
    wait_cycles(5);
    core_reset_pulse(10);
    tap_idle(55);
    mbist_status(BANKS*MACROS + 1, done, fails);
    if (done) fail("MBIST done after a core reset with no new start");

    // Writing 1 over a set start bit is no change, so no march starts
    mbist_write(1'b1);
    tap_ir(IR_MBIST_STATUS);
    tap_idle(45);
    mbist_status(BANKS*MACROS + 1, done, fails);
    if (done) fail("MBIST march started by writing 1 to MBIST_CTRL while it held 1");
    traffic_on = 1'b1;
    wait_cycles(400);
    drain();

    // Core reset in the middle of a march
    mbist_write(1'b0);
    mbist_write(1'b1);
    wait_cycles(300);
    core_reset_pulse(10);
    tap_ir(IR_MBIST_STATUS);
    tap_idle(50);
    mbist_status(BANKS*MACROS + 1, done, fails);
    if (done) fail("MBIST done after a core reset stopped the march");

    // TAP reset clears the start bit, so the next write starts a march; a TAP reset during it lets it finish
    tap_reset_pulse();
    mbist_write(1'b1);
    started_at = cycle;
    wait_cycles(200);
    tap_reset_pulse();
    tap_ir(IR_MBIST_STATUS);
    tap_idle(40);
    scan_at = cycle;
    mbist_status(BANKS*MACROS + 1, done, fails);
    if (!done) fail($sformatf("MBIST march not done %0d cycles after its start, with a TAP reset on the way",
                              scan_at - started_at));
    if (fails != '0) fail($sformatf("MBIST fail bits %h", fails));

    // A core reset is required before traffic
    wait_cycles(5);
    core_reset_pulse(10);
    traffic_on = 1'b1;
    wait_cycles(400);
    drain();
  endtask

  // Client link k goes down with a full queue whose head waits at its bank for another line. A snoop
  // then closes that line, the queue drains into the bank, and the link comes back up after a delay.
  // Across the delays the link comes up before, between and after the pops, and on each of them
  // the receiver must announce only the entries that are free, however many are still queued.
  localparam int LINK_RETURN_DELAYS = 24;

  task automatic return_while_draining(int k, int delay);
    int bank;
    bit [ADDR_W-1:0] blocker;
    // A queue and not a fixed array: Verilator 5.046 drops a store to a fixed array element when
    // the next statement is an assignment through line_of() of that element.
    bit [ADDR_W-1:0] queued [$];
    bank = (k == 0) ? 2 : 5;
    blocker = make_address(bank, 100, generation_hash[generation], generation_enables[generation]);
    line_of(blocker).hold = 1'b1;
    client[1 - k].txq.push_back(make_write(1 - k, blocker, random_mask()));
    wait_cycles(20);

    // The first request meets the blocker's index, the rest fill the bank and the link queue
    for (int i = 0; i < LINK_DEPTH + 3; i++) begin
      queued.push_back(make_address(bank, 100 + i, generation_hash[generation], generation_enables[generation]));
      line_of(queued[i]).hold = 1'b1;
      client[k].txq.push_back(make_write(k, queued[i], random_mask()));
    end
    wait_cycles(30);
    if (client[k].txq.size() != 0 || client[k].credits != 0)
      fail($sformatf("client %0d: %0d requests unsent and %0d credits left with its queue blocked", k,
                     client[k].txq.size(), client[k].credits));

    client[k].active_in = 1'b0;
    wait_cycles(6);
    push_snoop(blocker);
    wait_cycles(delay);
    client[k].active_in = 1'b1;
    wait_cycles(40);

    // Close every line, then the client must hold exactly one credit for each entry
    line_of(blocker).hold = 1'b0;
    for (int i = 0; i < LINK_DEPTH + 3; i++) line_of(queued[i]).hold = 1'b0;
    for (int t = 0; t < 1000 && active_lines.size() > 0; t++) wait_cycles(1);
    wait_cycles(10);
    if (client[k].credits != LINK_DEPTH)
      fail($sformatf("client %0d holds %0d credits after its link came back %0d cycles after the snoop, expected %0d",
                     k, client[k].credits, delay, LINK_DEPTH));
  endtask

  // Both links to one bank, each bank in turn, then to different banks, then with reserved flits,
  // a client link reset, and each link's return while its queue drains
  task automatic test_links();
    int share0;
    int share1;
    int shared_total;
    traffic_kind = KIND_RANDOM;
    atomic_percent = 0;
    zero_mask_percent = 0;
    full_mask_percent = 20;
    set_snoop_policy(3, 6, 0, 0);
    set_sinks(8, 1, 1);
    start_core();
    wait_until_cycle(220);
    shared_total = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pool_addr.delete();
      pool_owner.delete();
      for (int i = 0; i < 16; i++) add_pool_line(bank, 4 * i + bank % 4, i % 2);
      for (int k = 0; k < 2; k++) client[k].txq.delete();
      traffic_on = 1'b1;
      open_window(cycle + 30, 100);
      wait_until_cycle(window_end);
      share0 = client[0].window_sent;
      share1 = client[1].window_sent;
      shared_total += share0 + share1;
      $display("links to bank %0d: %0d and %0d requests, longest gaps %0d and %0d cycles",
               bank, share0, share1, client[0].max_gap, client[1].max_gap);
      if (share0 - share1 > 8 || share1 - share0 > 8)
        fail($sformatf("links to bank %0d are not served in turn: %0d and %0d requests", bank, share0, share1));
      if (client[0].max_gap > 24 || client[1].max_gap > 24)
        fail($sformatf("a link waited %0d cycles for bank %0d, which it shares", client[0].max_gap > client[1].max_gap ?
                       client[0].max_gap : client[1].max_gap, bank));
    end
    $display("FIGURE same_bank_ops_per_kcycle %0d", shared_total * 1000 / (BANKS * 100));

    traffic_kind = KIND_SLOTS;
    slot_lines = 4;
    slot_ops = 4;
    slot_full_mask = 1'b0;
    slot_atomic_last = 1'b1;
    set_snoop_policy(8, 12, 0, 0);
    for (int k = 0; k < 2; k++) begin
      client[k].txq.delete();
      slot_position[k] = 0;
    end
    open_window(cycle + 200, 600);
    wait_until_cycle(window_end);
    print_window("two_bank_ops_per_kcycle");

    traffic_kind = KIND_RANDOM;
    random_pool(40, 4);
    atomic_percent = 20;
    reserved_percent = 10;
    set_snoop_policy(2, 12, 0, 5);
    wait_cycles(300);
    wait_for_send(SENT_CLIENT1_CREDIT);
    client[1].active_in = 1'b0;
    wait_cycles(20);
    client[1].active_in = 1'b1;
    wait_cycles(380);
    drain();

    for (int k = 0; k < 2; k++)
      for (int delay = 0; delay < LINK_RETURN_DELAYS; delay++) return_while_draining(k, delay);
    drain();
  endtask

  // Few lines, same-index conflicts, atomics on missing bytes, early snoops and slow sinks
  task automatic test_races();
    int north;
    int south;
    traffic_kind = KIND_RANDOM;
    pool_addr.delete();
    pool_owner.delete();
    north = random_range(0, 1) + 4 * random_range(0, 1);
    south = north + 2;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        add_pool_line(north, 8 * i, (i + j) % 2);
        add_pool_line(south, 8 * i + 1, (i + j + 1) % 2);
      end
    end
    add_pool_line(north, 40, 2);
    add_pool_line(south, 41, 2);
    atomic_percent = 35;
    zero_mask_percent = 5;
    full_mask_percent = 25;
    set_snoop_policy(0, 16, 20, 10);
    set_sinks(2, 1, 6);
    for (int k = 0; k < 2; k++) client[k].percent = 70;
    start_core();
    traffic_on = 1'b1;
    wait_until_cycle(2500);
    drain();
  endtask

  task automatic push_snoop(bit [ADDR_W-1:0] addr);
    request snoop;
    snoop = new();
    snoop.addr = addr;
    snooper.txq.push_back(snoop);
  endtask

  function automatic bit [MASK_W-1:0] byte_mask(int first, int count);
    bit [MASK_W-1:0] mask;
    mask = '0;
    for (int b = first; b < first + count; b++) mask[b] = 1'b1;
    return mask;
  endfunction

  // Bank probes. A line held open at one index blocks that index in its bank only, so a write and
  // an atomic to another line at the same index give a result at once exactly when the line's bank
  // has no blocker. Three rounds, one for each bit of the bank number, pin down every probe's bank.
  // Successive probes take successive hash values, so eight probes check the whole remap table.
  task automatic probe_banks(int probes);
    bit [ADDR_W-1:0] blocker [BANKS];
    bit [BANKS-1:0] enables;
    enables = generation_enables[generation];
    for (int k = 0; k < BANK_W; k++) begin
      bit [BANKS-1:0] blocked;
      int index;
      bit [2:0] first_hash;
      first_hash = 3'(random32());
      blocked = '0;
      for (int b = 0; b < BANKS; b++) if (enables[b] && b[k]) blocked[b] = 1'b1;
      if (blocked == '0 || blocked == enables) continue;
      index = probe_index;
      probe_index = (probe_index == LINES - 1) ? PROBE_INDEX_FIRST : probe_index + 1;
      for (int b = 0; b < BANKS; b++) begin
        if (blocked[b]) begin
          blocker[b] = make_address(b, index, generation_hash[generation], enables);
          line_of(blocker[b]).hold = 1'b1;
          client[1].txq.push_back(make_write(1, blocker[b], random_mask()));
        end
      end
      wait_cycles(40);
      for (int j = 0; j < probes; j++) begin
        bit [ADDR_W-1:0] probe;
        int bank;
        request atomic;
        probe = hashed_address(first_hash + 3'(j), index, generation_hash[generation]);
        bank = bank_of(probe, generation);
        line_of(probe).hold = 1'b1;
        client[0].txq.push_back(make_write(0, probe, '1));
        atomic = make_atomic(0, probe, AOP_ADD, 2'(random32()));
        client[0].txq.push_back(atomic);
        wait_cycles(40);
        probes_checked++;
        if (atomic.result_valid && blocked[bank])
          fail($sformatf("probe line %h of bank %0d gave its result, but that bank has a line open at index %0d",
                         probe, bank, index));
        if (!atomic.result_valid && !blocked[bank])
          fail($sformatf("probe line %h of bank %0d gave no result, but that bank has no line open at index %0d",
                         probe, bank, index));
        if (!atomic.result_valid) begin
          line_of(blocker[bank]).hold = 1'b0;
          for (int t = 0; t < 300 && !atomic.result_valid; t++) wait_cycles(1);
          blocker[bank] = probe;
        end else begin
          line_of(probe).hold = 1'b0;
          for (int t = 0; t < 300 && active_lines.exists(probe); t++) wait_cycles(1);
        end
      end
      for (int b = 0; b < BANKS; b++) if (blocked[b]) line_of(blocker[b]).hold = 1'b0;
      wait_cycles(60);
    end
  endtask

  // Directed cases from the protocol models' counterexamples, and a stall behind a waiting request
  task automatic test_sequences();
    bit [ADDR_W-1:0] line_a;
    bit [ADDR_W-1:0] line_b;
    int stall_start;
    int sent_before;
    int wait_count;
    set_snoop_policy(6, 8, 0, 0);
    set_sinks(4, 1, 1);
    writeback_sink.depth = 1;
    start_core();
    wait_until_cycle(200);
    probe_banks(6);

    // Write, gap, write to one line, with gaps of none to three cycles
    for (int gap = 0; gap < 4; gap++) begin
      line_a = make_address(2 + gap, 10 + gap, 1'b1, '1);
      line_of(line_a).hold = 1'b1;
      client[gap % 2].txq.push_back(make_write(gap % 2, line_a, byte_mask(0, 1)));
      wait_cycles(1 + gap);
      client[gap % 2].txq.push_back(make_write(gap % 2, line_a, byte_mask(1, 1)));
      wait_cycles(20);
      push_snoop(line_a);
      wait_cycles(20);
      line_of(line_a).hold = 1'b0;
    end

    // A completion leaves only with its writeback, here while the LLC holds back its credit
    line_a = make_address(5, 20, 1'b1, '1);
    line_of(line_a).hold = 1'b1;
    client[1].txq.push_back(make_write(1, line_a, byte_mask(0, 1)));
    wait_cycles(20);
    wait_count = writebacks;
    push_snoop(line_a);
    while (writebacks == wait_count) wait_cycles(1);
    writeback_sink.withhold = 1'b1;
    client[0].txq.push_back(make_write(0, line_a, byte_mask(0, 1)));
    wait_cycles(20);
    wait_count = completions;
    push_snoop(line_a);
    for (int i = 0; i < 6; i++) push_snoop(random_address());
    wait_cycles(100);
    if (lines[line_a].snoop_out == 1'b0) fail("a completion left while its writeback had no credit");
    $display("cycle %0d: %0d completions while the writeback waited", cycle, completions - wait_count);
    writeback_sink.withhold = 1'b0;
    wait_cycles(30);
    line_of(line_a).hold = 1'b0;
    writeback_sink.depth = 4;

    // An atomic to a line whose index another line has just freed waits for its own snoop
    line_b = make_address(6, 30, 1'b1, '1);
    line_a = make_address(6, 30, 1'b1, '1);
    line_of(line_a).hold = 1'b1;
    line_of(line_b).hold = 1'b1;
    client[0].txq.push_back(make_write(0, line_b, byte_mask(0, 16)));
    wait_cycles(20);
    push_snoop(line_b);
    wait_cycles(20);
    client[0].txq.push_back(make_atomic(0, line_a, AOP_ADD, 2'd0));
    wait_cycles(40);
    if (atomic_by_tag.size() != 1) fail("an atomic ran on a buffer that another line had freed");
    push_snoop(line_a);
    wait_cycles(30);
    line_of(line_a).hold = 1'b0;
    line_of(line_b).hold = 1'b0;

    // A request waiting for another line at its index stops its link, and nothing is lost
    line_b = make_address(1, 50, 1'b1, '1);
    line_a = make_address(1, 50, 1'b1, '1);
    line_of(line_b).hold = 1'b1;
    client[0].txq.push_back(make_write(0, line_b, random_mask()));
    wait_cycles(20);
    client[0].txq.push_back(make_write(0, line_a, random_mask()));
    for (int i = 0; i < 4; i++) client[0].txq.push_back(make_write(0, make_address(1, 60 + i, 1'b1, '1), random_mask()));
    for (int i = 0; i < 8; i++) client[0].txq.push_back(make_write(0, make_address(i % 4 == 1 ? 0 : i % 4, 70 + i, 1'b1, '1), random_mask()));
    for (int i = 0; i < 24; i++) client[1].txq.push_back(make_write(1, make_address(4 + i % 4, 80 + i, 1'b1, '1), random_mask()));
    stall_start = cycle;
    wait_cycles(60);
    sent_before = client[0].sent;
    wait_cycles(60);
    if (client[0].sent != sent_before) fail("link 0 went on past a request that waits at its bank");
    if (client[1].txq.size() != 0) fail("link 1 stopped behind a request of link 0 that waits at another bank");
    line_of(line_b).hold = 1'b0;
    while (client[0].txq.size() > 0 && cycle < stall_start + 1000) wait_cycles(1);
    $display("FIGURE link_stall_cycles %0d", cycle - stall_start);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Clocks, watchdog and the main loop

  initial begin : core_clock
    wait (started);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : test_clock
    wait (started);
    #(13.7);
    forever begin
      tck = 1'b1;
      #20.0;
      tck = 1'b0;
      #20.0;
    end
  end

  // Test mode and shift hold every SRAM enable low
  always @(test_mode or scan_en) hold_enables(test_mode | scan_en);

  initial begin : watchdog
    wait (started);
    #(watchdog_ns);
    $display("watchdog: test %s stopped at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main_loop
    wait (started);
    forever begin
      @(posedge clk);
      cycle++;
      if (core_checks) sample_outputs();
      if (!rst_n) begin
        rst_low_samples++;
      end else begin
        if (rst_low_samples > 0) rst_release_cycle = cycle;
        rst_low_samples = 0;
      end
      if (core_checks) begin
        check_active();
        check_fill();
        if (!rst_n) flush_core();
        update_links();
        for (int k = 0; k < 2; k++) plan_sink(result_sink[k]);
        plan_sink(writeback_sink);
        plan_sink(completion_sink);
        if (traffic_on) generate_traffic();
        plan_clients();
        plan_home_agent();
      end
      @(negedge clk);
      if (core_checks) drive();
    end
  end

  initial begin : run
    errors = 0;
    cycle = 0;
    started = 1'b0;
    core_checks = 1'b0;
    traffic_on = 1'b0;
    serial_count = 0;
    completions = 0;
    nobuf_completions = 0;
    resnoops = 0;
    writebacks = 0;
    results = 0;
    window_results = 0;
    atomics_checked = 0;
    held_atomics = 0;
    cas_swapped = 0;
    for (int a = 0; a < 16; a++) aop_checked[a] = 0;
    shared_merges = 0;
    partial_merges = 0;
    configs_applied = 0;
    config_cycle = -1;
    config_snoop_gap = 1 << 30;
    last_snoop_credit = -(1 << 30);
    fill_checked = 0;
    rst_low_samples = 0;
    rst_release_cycle = 0;
    active_prev = '0;
    for (int k = 0; k < 4; k++) active_rise[k] = -1;
    plan_valid = '0;
    plan_snoop_valid = 1'b0;
    tap_state = TLR;
    tap_checks = 1'b0;
    tap_abort = 1'b0;
    tap_ready = 1'b0;
    idcode_done = 1'b0;
    trst_since_fall = 1'b1;
    scan_step = 0;
    probe_index = PROBE_INDEX_FIRST;
    probes_checked = 0;
    window_start = 1 << 30;
    window_end = 1 << 30;
    share_start = 1 << 30;
    share_end = 1 << 30;
    for (int b = 0; b < BANKS; b++) share_results[b] = 0;
    generation = 0;
    generation_hash.push_back(1'b1);
    generation_enables.push_back('1);
    generate_enable = 2'b11;
    traffic_kind = KIND_RANDOM;
    atomic_percent = 0;
    reserved_percent = 0;
    zero_mask_percent = 0;
    full_mask_percent = 0;
    snoop_stall_limit = 64;
    set_snoop_policy(4, 8, 0, 0);
    set_resnoop(1'b0, 0, 0);
    for (int k = 0; k < 2; k++) begin
      client[k] = new();
      client[k].name = $sformatf("client %0d", k);
      client[k].depth = LINK_DEPTH;
      result_sink[k] = new();
      result_sink[k].name = $sformatf("result lane %0d", k);
      next_id[k] = 0;
      slot_position[k] = 0;
      slot_count[k] = 0;
      client_op[k] = '0;
      client_aop[k] = '0;
      client_quarter[k] = '0;
      client_addr[k] = '0;
      client_id[k] = '0;
      client_data[k] = '0;
      client_mask[k] = '0;
    end
    for (int b = 0; b < BANKS; b++) next_index[b] = 0;
    for (int i = 0; i < 4; i++) begin
      slot_bank[0][i] = i;
      slot_bank[1][i] = 4 + i;
    end
    snooper = new();
    snooper.name = "home agent";
    snooper.depth = SNOOP_LINK_DEPTH;
    writeback_sink = new();
    writeback_sink.name = "writeback";
    completion_sink = new();
    completion_sink.name = "completion";
    rsp_far_active = 1'b0;
    wb_far_active = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'(seed), 32'(seed * 7919)};
    watchdog_ns = (test_name == "mbist") ? 150000.0 : 40000.0;
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    started = 1'b1;

    if (test_name != "core_reset" && test_name != "tap_reset" && test_name != "mbist") begin
      fork
        tap_start();
      join_none
    end
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "shift": test_shift();
      "atomics": test_atomics();
      "credits": test_credits();
      "config": test_config();
      "core_reset": test_core_reset();
      "tap_reset": test_tap_reset();
      "mbist": test_mbist();
      "links": test_links();
      "races": test_races();
      "sequences": test_sequences();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("cycles %0d: requests %0d and %0d, snoops %0d, completions %0d (%0d nobuf), writebacks %0d",
             cycle, client[0].sent, client[1].sent, snooper.sent, completions, nobuf_completions, writebacks);
    $display("results %0d, atomics checked %0d (%0d on held lines), configurations %0d, bank probes %0d",
             results, atomics_checked, held_atomics, configs_applied, probes_checked);
    $display("merges covering both links %0d, merges overtaking requests %0d, fill bus checks %0d",
             shared_merges, partial_merges, fill_checked);
    $display("active signals rose %0d, %0d, %0d and %0d cycles after the last core reset",
             active_rise[0], active_rise[1], active_rise[2], active_rise[3]);
    $display("last cycle of a link: %0d result, %0d writeback and %0d completion flits taken, %0d credits dropped",
             result_sink[0].late_flits + result_sink[1].late_flits, writeback_sink.late_flits,
             completion_sink.late_flits, client[0].late_credits + client[1].late_credits + snooper.late_credits);
    if (fakeregfile_faults::held_reads != 0 || fakeregfile_faults::held_writes != 0)
      fail($sformatf("%0d SRAM reads and %0d writes while test_mode or scan_en was high",
                     fakeregfile_faults::held_reads, fakeregfile_faults::held_writes));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
