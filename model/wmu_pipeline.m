-- Write-merge unit: bank pipeline I, L, M, W, one rule per clock cycle

const
  INGRESS_DEPTH: 3;
  SNOOP_DEPTH: 2;
  RESULT_QUEUE_DEPTH: 4;
  WB_QUEUE_DEPTH: 2;
  REQUEST_TOTAL: 3;
  LINE_COUNT: 3;
  INDEX_COUNT: 2;
  BYTE_COUNT: 2;
  ATOMIC_BYTE: 0;

  -- Set false to remove the compare of L against W
  W_FORWARD: true;

  -- Power-up contents of the data and valid macros
  GARBAGE: REQUEST_TOTAL + 1;

type
  Line: 0 .. LINE_COUNT - 1;
  Index: 0 .. INDEX_COUNT - 1;
  ByteIndex: 0 .. BYTE_COUNT - 1;
  Token: 0 .. GARBAGE;
  Count: 0 .. REQUEST_TOTAL;
  RequestNumber: 0 .. REQUEST_TOTAL - 1;
  OpKind: enum { WRITE, ATOMIC };
  TagState: enum { FREE, OPEN, HELD };
  Input: enum { NOTHING, REQUEST, SNOOP };
  Mask: array [ByteIndex] of boolean;
  LineData: array [ByteIndex] of Token;

  Request: record
    number: RequestNumber;
    op: OpKind;
    line: Line;
    mask: Mask;
  end;

  -- Tag word, with line and seq undefined while the entry is free
  TagWord: record
    state: TagState;
    line: Line;
    seq: Count;
  end;

  LineWord: record
    tag: TagWord;
    valid: Mask;
    data: LineData;
  end;

  Snoop: record
    line: Line;
    data: LineData;
  end;

  Result: record
    number: RequestNumber;
    seq: Count;
    data: Token;
  end;

  Writeback: record
    nobuf: boolean;
    line: Line;
    seq: Count;
    data: LineData;
  end;

var
  -- SRAM macros
  sram: array [Index] of LineWord;

  -- Ingress buffer, oldest unaccepted request in entry 0
  ingress_count: 0 .. INGRESS_DEPTH;
  ingress: array [0 .. INGRESS_DEPTH - 1] of Request;

  -- Snoop buffer
  snoop_count: 0 .. SNOOP_DEPTH;
  snoop_buffer: array [0 .. SNOOP_DEPTH - 1] of Snoop;

  -- L register with the SRAM word latched at the end of I
  l_valid: boolean;
  l_snoop: boolean;
  l_snoop_op: Snoop;
  l_request: Request;
  l_rdata: LineWord;

  -- M register
  m_write: boolean;
  m_index: Index;
  m_line: LineWord;
  m_data_mask: Mask;
  m_push_result: boolean;
  m_result: Result;
  m_push_writeback: boolean;
  m_writeback: Writeback;

  -- W register
  w_write: boolean;
  w_index: Index;
  w_line: LineWord;

  -- Output queues with their reservations
  result_count: 0 .. RESULT_QUEUE_DEPTH;
  result_reserved: 0 .. RESULT_QUEUE_DEPTH;
  result_queue: array [0 .. RESULT_QUEUE_DEPTH - 1] of Result;
  wb_count: 0 .. WB_QUEUE_DEPTH;
  wb_reserved: 0 .. WB_QUEUE_DEPTH;
  wb_queue: array [0 .. WB_QUEUE_DEPTH - 1] of Writeback;

  -- Credit return registers and the top's credit counters
  req_credit_pulse: boolean;
  snp_credit_pulse: boolean;
  top_req_credits: 0 .. INGRESS_DEPTH;
  top_snp_credits: 0 .. SNOOP_DEPTH;

  -- Home agent and LLC
  sent: Count;
  llc: array [Line] of LineData;
  snoop_outstanding: array [Line] of boolean;
  issued: array [Line] of Count;
  covered: array [Line] of Count;

  -- Reference with every request applied at its accept
  reference: array [Line] of LineData;
  applied: array [Line] of Count;
  next_number: Count;


function index_of(line: Line): Index;
begin
  return line % INDEX_COUNT;
end;

function token_of(number: RequestNumber): Token;
begin
  return number + 1;
end;

procedure copy_line(var target: LineWord; source: LineWord);
begin
  target.tag.state := source.tag.state;
  if source.tag.state = FREE then
    undefine target.tag.line;
    undefine target.tag.seq;
  else
    target.tag.line := source.tag.line;
    target.tag.seq := source.tag.seq;
  end;
  target.valid := source.valid;
  target.data := source.data;
end;

procedure write_sram(index: Index; line: LineWord; data_mask: Mask);
begin
  copy_line(sram[index], line);
  for byte: ByteIndex do
    if data_mask[byte] then
      sram[index].data[byte] := line.data[byte];
    end;
  end;
end;

-- The line each index holds once M has written
function current_line(index: Index): LineWord;
var line: LineWord;
begin
  copy_line(line, sram[index]);
  if m_write & m_index = index then
    copy_line(line, m_line);
    for byte: ByteIndex do
      if !m_data_mask[byte] then
        line.data[byte] := sram[index].data[byte];
      end;
    end;
  end;
  return line;
end;

procedure close_line(line: Line; seq: Count; data: LineData);
begin
  assert seq = applied[line] "completion sequence differs from the requests applied";
  assert data = reference[line] "merged line differs from the reference";
  applied[line] := 0;
end;

procedure apply_reference(request: Request);
begin
  assert request.number = next_number "requests accepted out of order";
  next_number := next_number + 1;
  applied[request.line] := applied[request.line] + 1;
  if request.op = WRITE then
    for byte: ByteIndex do
      if request.mask[byte] then
        reference[request.line][byte] := token_of(request.number);
      end;
    end;
  else
    reference[request.line][ATOMIC_BYTE] := token_of(request.number);
  end;
end;

procedure clear_m_outputs(var push_result: boolean; var result: Result;
                          var push_writeback: boolean; var writeback: Writeback);
begin
  push_result := false;
  undefine result;
  push_writeback := false;
  undefine writeback;
end;


startstate "after the reset sweep"
begin
  for index: Index do
    sram[index].tag.state := FREE;
    undefine sram[index].tag.line;
    undefine sram[index].tag.seq;
    for byte: ByteIndex do
      sram[index].valid[byte] := true;
      sram[index].data[byte] := GARBAGE;
    end;
  end;

  ingress_count := 0;
  undefine ingress;
  snoop_count := 0;
  undefine snoop_buffer;

  l_valid := false;
  undefine l_snoop;
  undefine l_snoop_op;
  undefine l_request;
  undefine l_rdata;

  m_write := false;
  undefine m_index;
  undefine m_line;
  undefine m_data_mask;
  m_push_result := false;
  undefine m_result;
  m_push_writeback := false;
  undefine m_writeback;

  w_write := false;
  undefine w_index;
  undefine w_line;

  result_count := 0;
  result_reserved := 0;
  undefine result_queue;
  wb_count := 0;
  wb_reserved := 0;
  undefine wb_queue;

  req_credit_pulse := false;
  snp_credit_pulse := false;
  top_req_credits := INGRESS_DEPTH;
  top_snp_credits := SNOOP_DEPTH;

  sent := 0;
  next_number := 0;
  for line: Line do
    for byte: ByteIndex do
      llc[line][byte] := 0;
      reference[line][byte] := 0;
    end;
    snoop_outstanding[line] := false;
    issued[line] := 0;
    covered[line] := 0;
    applied[line] := 0;
  end;
end;


ruleset input: Input; line: Line; op: OpKind; byte: ByteIndex;
        rsp_ready: boolean; wb_ready: boolean do
rule "clock"
  (input = NOTHING & line = 0 & op = WRITE & byte = 0)
  | (input = REQUEST & sent < REQUEST_TOTAL & (top_req_credits > 0 | req_credit_pulse)
     & (op = WRITE | byte = ATOMIC_BYTE))
  | (input = SNOOP & op = WRITE & byte = 0 & (top_snp_credits > 0 | snp_credit_pulse)
     & !snoop_outstanding[line] & issued[line] > covered[line])
==>
var old: LineWord;
var index: Index;
var hit: boolean;
var accept: boolean;
var reject: boolean;
var head: Request;
var merged: LineData;

var next_write: boolean;
var next_index: Index;
var next_line: LineWord;
var next_data_mask: Mask;
var next_push_result: boolean;
var next_result: Result;
var next_push_writeback: boolean;
var next_writeback: Writeback;

var pick_snoop: boolean;
var pick_request: boolean;
var pick_position: 0 .. INGRESS_DEPTH;
var pick_atomic: boolean;
var picked: Request;
var next_rdata: LineWord;
var snoop: Snoop;
var request: Request;
begin
  accept := false;
  reject := false;
  next_write := false;
  clear_m_outputs(next_push_result, next_result, next_push_writeback, next_writeback);

  -- L forward mux, M first
  if l_valid then
    if l_snoop then
      index := index_of(l_snoop_op.line);
    else
      assert ingress_count > 0 & l_request = ingress[0] "request in L is not the ingress head";
      head := l_request;
      index := index_of(head.line);
    end;

    if m_write & m_index = index then
      copy_line(old, m_line);
      cover "forward from M" true;
    elsif W_FORWARD & w_write & w_index = index then
      copy_line(old, w_line);
      cover "forward from W" true;
    else
      copy_line(old, l_rdata);
    end;

    -- A free entry reads as no valid byte
    if old.tag.state = FREE then
      cover "free entry with stale valid bits"
        exists byte: ByteIndex do old.valid[byte] end;
      for byte: ByteIndex do
        old.valid[byte] := false;
      end;
      hit := false;
    else
      hit := old.tag.line = (l_snoop ? l_snoop_op.line : head.line);
    end;

    next_index := index;
    copy_line(next_line, old);
    for byte: ByteIndex do
      next_data_mask[byte] := false;
    end;

    if l_snoop then
      -- Snoop lookup
      alias snoop_line: l_snoop_op.line do
      if hit & old.tag.state = HELD then
        error "snoop for a held line";
      end;

      if hit then
        for byte: ByteIndex do
          if old.valid[byte] then
            merged[byte] := old.data[byte];
          else
            merged[byte] := l_snoop_op.data[byte];
          end;
        end;

        if ingress_count > 0 & ingress[0].op = ATOMIC & ingress[0].line = snoop_line then
          -- Hold the line and keep its writeback slot
          cover "line held for the head atomic" true;
          next_write := true;
          next_line.tag.state := HELD;
          for byte: ByteIndex do
            next_data_mask[byte] := !old.valid[byte];
            next_line.valid[byte] := true;
          end;
          next_line.data := merged;
        else
          close_line(snoop_line, old.tag.seq, merged);
          next_write := true;
          next_line.tag.state := FREE;
          undefine next_line.tag.line;
          undefine next_line.tag.seq;
          next_push_writeback := true;
          next_writeback.nobuf := false;
          next_writeback.line := snoop_line;
          next_writeback.seq := old.tag.seq;
          next_writeback.data := merged;
        end;
      else
        assert applied[snoop_line] = 0 "no buffer reported for a line with accepted requests";
        cover "snoop overtakes a waiting request for its line"
          exists slot: 0 .. INGRESS_DEPTH - 1 do slot < ingress_count & ingress[slot].line = snoop_line end;
        next_push_writeback := true;
        next_writeback.nobuf := true;
        next_writeback.line := snoop_line;
        next_writeback.seq := 0;
        for byte: ByteIndex do
          next_writeback.data[byte] := 0;
        end;
      end;
      end;

    elsif head.op = WRITE then
      -- Write lookup
      if old.tag.state = FREE | hit then
        if hit & old.tag.state = HELD then
          error "write to a held line";
        end;
        accept := true;
        next_write := true;
        if old.tag.state = FREE then
          next_line.tag.state := OPEN;
          next_line.tag.line := head.line;
          next_line.tag.seq := 1;
        else
          next_line.tag.seq := old.tag.seq + 1;
        end;
        for byte: ByteIndex do
          if head.mask[byte] then
            next_line.data[byte] := token_of(head.number);
            next_line.valid[byte] := true;
            next_data_mask[byte] := true;
          end;
        end;
        apply_reference(head);
      else
        reject := true;
      end;

    else
      -- Atomic lookup
      if old.tag.state = FREE then
        cover "atomic opens a free entry" true;
        reject := true;
        next_write := true;
        next_line.tag.state := OPEN;
        next_line.tag.line := head.line;
        next_line.tag.seq := 0;
      elsif hit & old.valid[ATOMIC_BYTE] then
        accept := true;
        assert old.data[ATOMIC_BYTE] = reference[head.line][ATOMIC_BYTE] "atomic read a stale quarter";
        next_push_result := true;
        next_result.number := head.number;
        next_result.seq := old.tag.seq + 1;
        next_result.data := old.data[ATOMIC_BYTE];
        apply_reference(head);

        next_write := true;
        next_line.tag.seq := old.tag.seq + 1;
        next_line.data[ATOMIC_BYTE] := token_of(head.number);
        next_data_mask[ATOMIC_BYTE] := true;
        if old.tag.state = HELD then
          cover "atomic runs on its held line" true;
          close_line(head.line, next_line.tag.seq, next_line.data);
          next_push_writeback := true;
          next_writeback.nobuf := false;
          next_writeback.line := head.line;
          next_writeback.seq := next_line.tag.seq;
          next_writeback.data := next_line.data;
          next_line.tag.state := FREE;
          undefine next_line.tag.line;
          undefine next_line.tag.seq;
        end;
      else
        reject := true;
      end;
    end;

    if reject then
      cover "request rejected" true;
    end;
  end;

  if !next_write then
    undefine next_index;
    undefine next_line;
    undefine next_data_mask;
  end;

  -- I picks a snoop first
  pick_snoop := snoop_count > 0 & wb_count + wb_reserved < WB_QUEUE_DEPTH;
  pick_request := false;
  pick_position := (l_valid & !l_snoop) ? 1 : 0;
  if !pick_snoop & pick_position < ingress_count then
    pick_request := ingress[pick_position].op = WRITE
      | result_count + result_reserved < RESULT_QUEUE_DEPTH;
  end;
  if pick_request & reject then
    cover "issue squashed behind a reject" true;
    pick_request := false;
  end;
  pick_atomic := pick_request & ingress[pick_position].op = ATOMIC;
  if pick_request then
    picked := ingress[pick_position];
  end;
  if snoop_count > 0 & !pick_snoop then
    cover "snoop waits for writeback room" true;
  end;

  -- SRAM read latched at the end of I, before this edge's write
  if pick_snoop then
    copy_line(next_rdata, sram[index_of(snoop_buffer[0].line)]);
  elsif pick_request then
    copy_line(next_rdata, sram[index_of(ingress[pick_position].line)]);
  else
    undefine next_rdata;
  end;

  -- Output ports
  if result_count > 0 & rsp_ready then
    for slot: 0 .. RESULT_QUEUE_DEPTH - 1 do
      if slot + 1 < result_count then
        result_queue[slot] := result_queue[slot + 1];
      end;
    end;
    result_count := result_count - 1;
    undefine result_queue[result_count];
  end;

  if wb_count > 0 & wb_ready then
    alias flit: wb_queue[0] do
    if !snoop_outstanding[flit.line] then
      error "completion for no outstanding snoop";
    end;
    snoop_outstanding[flit.line] := false;
    if !flit.nobuf then
      llc[flit.line] := flit.data;
      covered[flit.line] := covered[flit.line] + flit.seq;
      assert covered[flit.line] <= issued[flit.line] "merge covered more requests than were sent";
    end;
    end;
    for slot: 0 .. WB_QUEUE_DEPTH - 1 do
      if slot + 1 < wb_count then
        wb_queue[slot] := wb_queue[slot + 1];
      end;
    end;
    wb_count := wb_count - 1;
    undefine wb_queue[wb_count];
  end;

  -- M writes the SRAM and the queues
  if m_write then
    write_sram(m_index, m_line, m_data_mask);
  end;
  if m_push_result then
    assert result_count < RESULT_QUEUE_DEPTH "result queue overflow";
    result_queue[result_count] := m_result;
    result_count := result_count + 1;
    result_reserved := result_reserved - 1;
  end;
  if m_push_writeback then
    assert wb_count < WB_QUEUE_DEPTH "writeback queue overflow";
    wb_queue[wb_count] := m_writeback;
    wb_count := wb_count + 1;
    wb_reserved := wb_reserved - 1;
  end;

  -- W takes the line M wrote
  w_write := m_write;
  if m_write then
    w_index := m_index;
    copy_line(w_line, m_line);
  else
    undefine w_index;
    undefine w_line;
  end;

  -- M takes the decision of L
  m_write := next_write;
  if next_write then
    m_index := next_index;
    copy_line(m_line, next_line);
    m_data_mask := next_data_mask;
  else
    undefine m_index;
    undefine m_line;
    undefine m_data_mask;
  end;
  m_push_result := next_push_result;
  if next_push_result then
    m_result := next_result;
  else
    undefine m_result;
    if l_valid & !l_snoop & head.op = ATOMIC then
      result_reserved := result_reserved - 1;
    end;
  end;
  m_push_writeback := next_push_writeback;
  if next_push_writeback then
    m_writeback := next_writeback;
  else
    undefine m_writeback;
  end;

  -- Ingress frees the head at accept
  if accept then
    for slot: 0 .. INGRESS_DEPTH - 1 do
      if slot + 1 < ingress_count then
        ingress[slot] := ingress[slot + 1];
      end;
    end;
    ingress_count := ingress_count - 1;
    undefine ingress[ingress_count];
  end;

  -- L takes the op chosen in I
  l_valid := pick_snoop | pick_request;
  if pick_snoop then
    l_snoop := true;
    l_snoop_op := snoop_buffer[0];
    undefine l_request;
    for slot: 0 .. SNOOP_DEPTH - 1 do
      if slot + 1 < snoop_count then
        snoop_buffer[slot] := snoop_buffer[slot + 1];
      end;
    end;
    snoop_count := snoop_count - 1;
    undefine snoop_buffer[snoop_count];
    wb_reserved := wb_reserved + 1;
  elsif pick_request then
    l_snoop := false;
    undefine l_snoop_op;
    l_request := picked;
    if pick_atomic then
      result_reserved := result_reserved + 1;
    end;
  else
    undefine l_snoop;
    undefine l_snoop_op;
    undefine l_request;
  end;
  if l_valid then
    copy_line(l_rdata, next_rdata);
  else
    undefine l_rdata;
  end;

  -- Top may use a credit in the cycle it returns
  if req_credit_pulse then
    top_req_credits := top_req_credits + 1;
  end;
  if snp_credit_pulse then
    top_snp_credits := top_snp_credits + 1;
  end;
  req_credit_pulse := accept;
  snp_credit_pulse := pick_snoop;

  if input = REQUEST then
    request.number := sent;
    request.op := op;
    request.line := line;
    for other: ByteIndex do
      request.mask[other] := op = WRITE & other = byte;
    end;
    assert ingress_count < INGRESS_DEPTH "ingress overflow";
    ingress[ingress_count] := request;
    ingress_count := ingress_count + 1;
    top_req_credits := top_req_credits - 1;
    sent := sent + 1;
    issued[line] := issued[line] + 1;
  elsif input = SNOOP then
    snoop.line := line;
    snoop.data := llc[line];
    assert snoop_count < SNOOP_DEPTH "snoop buffer overflow";
    snoop_buffer[snoop_count] := snoop;
    snoop_count := snoop_count + 1;
    top_snp_credits := top_snp_credits - 1;
    snoop_outstanding[line] := true;
  end;
end;
end;


-- Checks
function finished(): boolean;
begin
  return sent = REQUEST_TOTAL & ingress_count = 0 & snoop_count = 0 & !l_valid
    & !m_write & !m_push_result & !m_push_writeback
    & result_count = 0 & wb_count = 0
    & forall index: Index do sram[index].tag.state = FREE end
    & forall line: Line do !snoop_outstanding[line] & covered[line] = issued[line] end;
end;

function entry_agrees(line: Line): boolean;
var current: LineWord;
begin
  current := current_line(index_of(line));
  if applied[line] = 0 then
    return true;
  end;
  if current.tag.state = FREE then
    return false;
  end;
  if current.tag.line != line | current.tag.seq != applied[line] then
    return false;
  end;
  for byte: ByteIndex do
    if current.valid[byte] & current.data[byte] != reference[line][byte] then
      return false;
    end;
  end;
  return true;
end;

function held_entry_agrees(index: Index): boolean;
var current: LineWord;
begin
  current := current_line(index);
  if current.tag.state != HELD then
    return true;
  end;
  return ingress_count > 0 & ingress[0].op = ATOMIC & ingress[0].line = current.tag.line;
end;

invariant "open entry holds the reference bytes and count"
  forall line: Line do entry_agrees(line) end;

invariant "held line waits for the head atomic"
  forall index: Index do held_entry_agrees(index) end;

invariant "reservations cover the queues"
  result_count + result_reserved <= RESULT_QUEUE_DEPTH
  & wb_count + wb_reserved <= WB_QUEUE_DEPTH;

invariant "llc holds every written byte when finished"
  finished() -> forall line: Line do llc[line] = reference[line] end;

liveness "every request completes"
  finished();
