-- Write-merge unit: messages between clients, top, one bank, home agent and LLC

const
  LINK_COUNT: 2;
  REQUESTS_PER_LINK: 2;
  LINE_COUNT: 2;
  INDEX_COUNT: 1;
  BYTE_COUNT: 2;
  INGRESS_DEPTH: 3;
  SNOOP_DEPTH: 2;
  WB_QUEUE_DEPTH: 2;
  RESULT_QUEUE_DEPTH: 4;
  WB_CREDITS: 1;
  CMP_CREDITS: 1;

  -- Faulty variants, each expected to fail the checks
  SEND_COMPLETION_EARLY: false;
  KEEP_VALID_ON_REOPEN: false;

  REQUEST_TOTAL: LINK_COUNT * REQUESTS_PER_LINK;
  ATOMIC_BYTE: 0;

type
  Link: 0 .. LINK_COUNT - 1;
  RequestNumber: 0 .. REQUESTS_PER_LINK - 1;
  SentCount: 0 .. REQUESTS_PER_LINK;
  Line: 0 .. LINE_COUNT - 1;
  Index: 0 .. INDEX_COUNT - 1;
  ByteIndex: 0 .. BYTE_COUNT - 1;
  Token: 0 .. REQUEST_TOTAL;
  Count: 0 .. REQUEST_TOTAL;
  OpKind: enum { WRITE, ATOMIC };
  BufferState: enum { FREE, OPEN, HELD };
  Mask: array [ByteIndex] of boolean;
  LineData: array [ByteIndex] of Token;

  Request: record
    link: Link;
    number: RequestNumber;
    op: OpKind;
    line: Line;
    mask: Mask;
  end;

  Buffer: record
    state: BufferState;
    line: Line;
    valid: Mask;
    data: LineData;
    seq: Count;
  end;

  Snoop: record
    line: Line;
    data: LineData;
  end;

  Writeback: record
    nobuf: boolean;
    completion_sent: boolean;
    line: Line;
    seq: Count;
    data: LineData;
  end;

  Result: record
    link: Link;
    number: RequestNumber;
    seq: Count;
    data: Token;
  end;

  Completion: record
    nobuf: boolean;
    line: Line;
    seq: Count;
  end;

  LineFlit: record
    line: Line;
    data: LineData;
  end;

var
  -- Clients and link receivers
  sent: array [Link] of SentCount;
  link_count: array [Link] of SentCount;
  link_queue: array [Link] of array [RequestNumber] of Request;
  atomic_waiting: array [Link] of array [RequestNumber] of boolean;

  -- Bank
  ingress_count: 0 .. INGRESS_DEPTH;
  ingress: array [0 .. INGRESS_DEPTH - 1] of Request;
  snoop_count: 0 .. SNOOP_DEPTH;
  snoop_buffer: array [0 .. SNOOP_DEPTH - 1] of Snoop;
  buffer: array [Index] of Buffer;
  wb_count: 0 .. WB_QUEUE_DEPTH;
  wb_queue: array [0 .. WB_QUEUE_DEPTH - 1] of Writeback;
  result_count: 0 .. RESULT_QUEUE_DEPTH;
  result_queue: array [0 .. RESULT_QUEUE_DEPTH - 1] of Result;

  -- Links to the LLC and the home agent
  wb_credit: 0 .. WB_CREDITS;
  cmp_credit: 0 .. CMP_CREDITS;
  wb_link_count: 0 .. WB_CREDITS;
  wb_link: array [0 .. WB_CREDITS - 1] of LineFlit;
  cmp_link_count: 0 .. CMP_CREDITS;
  cmp_link: array [0 .. CMP_CREDITS - 1] of Completion;

  -- Home agent and LLC
  llc: array [Line] of LineData;
  snoop_outstanding: array [Line] of boolean;
  issued: array [Line] of Count;
  covered: array [Line] of Count;

  -- Reference with every request applied in bank order
  reference: array [Line] of LineData;
  applied: array [Line] of Count;
  next_number: array [Link] of SentCount;


function index_of(line: Line): Index;
begin
  return line % INDEX_COUNT;
end;

function token_of(request: Request): Token;
begin
  return 1 + request.link * REQUESTS_PER_LINK + request.number;
end;

function held_count(): 0 .. INDEX_COUNT;
var count: 0 .. INDEX_COUNT;
begin
  count := 0;
  for index: Index do
    if buffer[index].state = HELD then
      count := count + 1;
    end;
  end;
  return count;
end;

function wb_room(): boolean;
begin
  return wb_count + held_count() < WB_QUEUE_DEPTH;
end;

-- The LLC orders a received writeback ahead of any later read
function llc_read(line: Line): LineData;
var data: LineData;
begin
  data := llc[line];
  for slot: 0 .. WB_CREDITS - 1 do
    if slot < wb_link_count then
      if wb_link[slot].line = line then
        data := wb_link[slot].data;
      end;
    end;
  end;
  return data;
end;

procedure free_buffer(index: Index);
begin
  buffer[index].state := FREE;
  undefine buffer[index].line;
  undefine buffer[index].seq;
  if !KEEP_VALID_ON_REOPEN then
    undefine buffer[index].valid;
    undefine buffer[index].data;
  end;
end;

procedure pop_ingress();
begin
  for slot: 0 .. INGRESS_DEPTH - 1 do
    if slot + 1 < ingress_count then
      ingress[slot] := ingress[slot + 1];
    end;
  end;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
end;

procedure pop_snoop();
begin
  for slot: 0 .. SNOOP_DEPTH - 1 do
    if slot + 1 < snoop_count then
      snoop_buffer[slot] := snoop_buffer[slot + 1];
    end;
  end;
  snoop_count := snoop_count - 1;
  undefine snoop_buffer[snoop_count];
end;

procedure pop_wb();
begin
  for slot: 0 .. WB_QUEUE_DEPTH - 1 do
    if slot + 1 < wb_count then
      wb_queue[slot] := wb_queue[slot + 1];
    end;
  end;
  wb_count := wb_count - 1;
  undefine wb_queue[wb_count];
end;

procedure pop_result();
begin
  for slot: 0 .. RESULT_QUEUE_DEPTH - 1 do
    if slot + 1 < result_count then
      result_queue[slot] := result_queue[slot + 1];
    end;
  end;
  result_count := result_count - 1;
  undefine result_queue[result_count];
end;

procedure push_writeback(nobuf: boolean; line: Line; seq: Count; data: LineData);
begin
  assert wb_count < WB_QUEUE_DEPTH "writeback queue overflow";
  wb_queue[wb_count].nobuf := nobuf;
  wb_queue[wb_count].completion_sent := false;
  wb_queue[wb_count].line := line;
  wb_queue[wb_count].seq := seq;
  wb_queue[wb_count].data := data;
  wb_count := wb_count + 1;
end;

-- A merge covers exactly the requests applied since the buffer opened
procedure close_line(line: Line; seq: Count; data: LineData);
begin
  assert seq = applied[line] "completion sequence differs from the requests applied";
  assert data = reference[line] "merged line differs from the reference";
  applied[line] := 0;
end;

procedure apply_reference(request: Request);
begin
  assert request.number = next_number[request.link] "requests of one link applied out of order";
  next_number[request.link] := next_number[request.link] + 1;
  applied[request.line] := applied[request.line] + 1;
  if request.op = WRITE then
    for byte: ByteIndex do
      if request.mask[byte] then
        reference[request.line][byte] := token_of(request);
      end;
    end;
  else
    reference[request.line][ATOMIC_BYTE] := token_of(request);
  end;
end;

procedure run_atomic(index: Index; request: Request);
begin
  assert result_count < RESULT_QUEUE_DEPTH "result queue overflow";
  assert buffer[index].data[ATOMIC_BYTE] = reference[request.line][ATOMIC_BYTE] "atomic read a stale quarter";
  result_queue[result_count].link := request.link;
  result_queue[result_count].number := request.number;
  result_queue[result_count].seq := buffer[index].seq + 1;
  result_queue[result_count].data := buffer[index].data[ATOMIC_BYTE];
  result_count := result_count + 1;
  buffer[index].data[ATOMIC_BYTE] := token_of(request);
  buffer[index].seq := buffer[index].seq + 1;
  apply_reference(request);
end;

procedure open_buffer(index: Index; line: Line);
begin
  cover "buffer reopened after another line closed"
    exists other: Line do
      other != line & index_of(other) = index & applied[other] = 0
      & exists byte: ByteIndex do reference[other][byte] != 0 end
    end;
  buffer[index].state := OPEN;
  buffer[index].line := line;
  buffer[index].seq := 0;
  if KEEP_VALID_ON_REOPEN & !isundefined(buffer[index].valid[0]) then
    return;
  end;
  for byte: ByteIndex do
    buffer[index].valid[byte] := false;
    buffer[index].data[byte] := 0;
  end;
end;


startstate "reset"
begin
  for link: Link do
    sent[link] := 0;
    link_count[link] := 0;
    undefine link_queue[link];
    next_number[link] := 0;
    for number: RequestNumber do
      atomic_waiting[link][number] := false;
    end;
  end;

  ingress_count := 0;
  undefine ingress;
  snoop_count := 0;
  undefine snoop_buffer;
  for index: Index do
    buffer[index].state := FREE;
    undefine buffer[index].line;
    undefine buffer[index].seq;
    undefine buffer[index].valid;
    undefine buffer[index].data;
  end;
  wb_count := 0;
  undefine wb_queue;
  result_count := 0;
  undefine result_queue;

  wb_credit := WB_CREDITS;
  cmp_credit := CMP_CREDITS;
  wb_link_count := 0;
  undefine wb_link;
  cmp_link_count := 0;
  undefine cmp_link;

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


-- Client sends a write or an atomic
ruleset link: Link; line: Line; op: OpKind; byte: ByteIndex do
  rule "client sends"
    sent[link] < REQUESTS_PER_LINK & (op = WRITE | byte = ATOMIC_BYTE)
  ==>
  var request: Request;
  begin
    request.link := link;
    request.number := sent[link];
    request.op := op;
    request.line := line;
    for other: ByteIndex do
      request.mask[other] := op = WRITE & other = byte;
    end;
    link_queue[link][link_count[link]] := request;
    link_count[link] := link_count[link] + 1;
    sent[link] := sent[link] + 1;
    issued[line] := issued[line] + 1;
    if op = ATOMIC then
      atomic_waiting[link][request.number] := true;
    end;
  end;
end;


-- Top dispatch, in order within a link
ruleset link: Link do
  rule "top dispatches request"
    link_count[link] > 0 & ingress_count < INGRESS_DEPTH
  ==>
  begin
    ingress[ingress_count] := link_queue[link][0];
    ingress_count := ingress_count + 1;
    for slot: 0 .. REQUESTS_PER_LINK - 1 do
      if slot + 1 < link_count[link] then
        link_queue[link][slot] := link_queue[link][slot + 1];
      end;
    end;
    link_count[link] := link_count[link] - 1;
    undefine link_queue[link][link_count[link]];
  end;
end;


-- Home agent snoops a line that has requests not yet covered
ruleset line: Line do
  rule "home agent snoops"
    !snoop_outstanding[line] & issued[line] > covered[line] & snoop_count < SNOOP_DEPTH
  ==>
  begin
    snoop_buffer[snoop_count].line := line;
    snoop_buffer[snoop_count].data := llc_read(line);
    snoop_count := snoop_count + 1;
    snoop_outstanding[line] := true;
  end;
end;


-- Bank lookup of a snoop, ahead of any request
rule "bank looks up snoop"
  snoop_count > 0 & wb_room()
==>
var snoop: Snoop;
var index: Index;
var merged: LineData;
begin
  snoop := snoop_buffer[0];
  pop_snoop();
  index := index_of(snoop.line);
  alias entry: buffer[index] do

  if entry.state = HELD & entry.line = snoop.line then
    error "snoop for a held line";
  end;

  if entry.state = OPEN & entry.line = snoop.line then
    for byte: ByteIndex do
      if entry.valid[byte] then
        merged[byte] := entry.data[byte];
      else
        merged[byte] := snoop.data[byte];
      end;
    end;

    if ingress_count > 0 & ingress[0].op = ATOMIC & ingress[0].line = snoop.line then
      cover "line held for the head atomic" true;
      entry.state := HELD;
      entry.data := merged;
      for byte: ByteIndex do
        entry.valid[byte] := true;
      end;
    else
      close_line(snoop.line, entry.seq, merged);
      push_writeback(false, snoop.line, entry.seq, merged);
      free_buffer(index);
    end;
  else
    assert applied[snoop.line] = 0 "no buffer reported for a line with applied requests";
    cover "snoop overtakes a waiting request for its line"
      exists slot: 0 .. INGRESS_DEPTH - 1 do slot < ingress_count & ingress[slot].line = snoop.line end;
    for byte: ByteIndex do
      merged[byte] := 0;
    end;
    push_writeback(true, snoop.line, 0, merged);
  end;

  end;
end;


-- Bank lookup of the ingress head, when no snoop can issue
rule "bank looks up request"
  ingress_count > 0 & !(snoop_count > 0 & wb_room())
  & (ingress[0].op = WRITE | result_count < RESULT_QUEUE_DEPTH)
==>
var request: Request;
var index: Index;
begin
  request := ingress[0];
  index := index_of(request.line);
  alias entry: buffer[index] do

  if entry.state = FREE then
    open_buffer(index, request.line);
    if request.op = ATOMIC then
      return;
    end;
  end;

  if entry.line != request.line then
    cover "request waits for another line" true;
    return;
  end;

  if request.op = WRITE then
    if entry.state = HELD then
      error "write to a held line";
    end;
    for byte: ByteIndex do
      if request.mask[byte] then
        entry.data[byte] := token_of(request);
        entry.valid[byte] := true;
      end;
    end;
    entry.seq := entry.seq + 1;
    apply_reference(request);
    pop_ingress();
    return;
  end;

  if !entry.valid[ATOMIC_BYTE] then
    return;
  end;

  run_atomic(index, request);
  pop_ingress();
  if entry.state = HELD then
    cover "atomic runs on its held line" true;
    close_line(request.line, entry.seq, entry.data);
    push_writeback(false, request.line, entry.seq, entry.data);
    free_buffer(index);
  end;

  end;
end;


-- Top sends a writeback with its completion, or a completion alone
rule "top sends writeback and completion"
  wb_count > 0 & !wb_queue[0].completion_sent & cmp_credit > 0
  & (wb_queue[0].nobuf | wb_credit > 0 | SEND_COMPLETION_EARLY)
==>
begin
  alias head: wb_queue[0] do
  cmp_link[cmp_link_count].nobuf := head.nobuf;
  cmp_link[cmp_link_count].line := head.line;
  cmp_link[cmp_link_count].seq := head.seq;
  cmp_link_count := cmp_link_count + 1;
  cmp_credit := cmp_credit - 1;

  if head.nobuf then
    pop_wb();
  elsif wb_credit > 0 then
    assert snoop_outstanding[head.line] "writeback without a snoop";
    wb_link[wb_link_count].line := head.line;
    wb_link[wb_link_count].data := head.data;
    wb_link_count := wb_link_count + 1;
    wb_credit := wb_credit - 1;
    pop_wb();
  else
    head.completion_sent := true;
  end;
  end;
end;

rule "top sends writeback after its completion"
  wb_count > 0 & wb_queue[0].completion_sent & wb_credit > 0
==>
begin
  wb_link[wb_link_count].line := wb_queue[0].line;
  wb_link[wb_link_count].data := wb_queue[0].data;
  wb_link_count := wb_link_count + 1;
  wb_credit := wb_credit - 1;
  pop_wb();
end;

rule "top sends result"
  result_count > 0
==>
begin
  alias head: result_queue[0] do
  if !atomic_waiting[head.link][head.number] then
    error "result for no waiting atomic";
  end;
  atomic_waiting[head.link][head.number] := false;
  end;
  pop_result();
end;


-- LLC takes a writeback and returns the credit
rule "llc takes writeback"
  wb_link_count > 0
==>
begin
  llc[wb_link[0].line] := wb_link[0].data;
  for slot: 0 .. WB_CREDITS - 1 do
    if slot + 1 < wb_link_count then
      wb_link[slot] := wb_link[slot + 1];
    end;
  end;
  wb_link_count := wb_link_count - 1;
  undefine wb_link[wb_link_count];
  wb_credit := wb_credit + 1;
end;


-- Home agent takes a completion and returns the credit
rule "home agent takes completion"
  cmp_link_count > 0
==>
begin
  alias completion: cmp_link[0] do
  if !snoop_outstanding[completion.line] then
    error "completion for no outstanding snoop";
  end;
  snoop_outstanding[completion.line] := false;
  if !completion.nobuf then
    covered[completion.line] := covered[completion.line] + completion.seq;
    assert covered[completion.line] <= issued[completion.line] "merge covered more requests than were sent";
  end;
  end;

  for slot: 0 .. CMP_CREDITS - 1 do
    if slot + 1 < cmp_link_count then
      cmp_link[slot] := cmp_link[slot + 1];
    end;
  end;
  cmp_link_count := cmp_link_count - 1;
  undefine cmp_link[cmp_link_count];
  cmp_credit := cmp_credit + 1;
end;


-- Checks
function finished(): boolean;
begin
  return forall link: Link do sent[link] = REQUESTS_PER_LINK & link_count[link] = 0 end
    & ingress_count = 0 & snoop_count = 0 & wb_count = 0 & result_count = 0
    & wb_link_count = 0 & cmp_link_count = 0
    & forall index: Index do buffer[index].state = FREE end
    & forall line: Line do !snoop_outstanding[line] & covered[line] = issued[line] end;
end;

invariant "open buffer holds reference bytes"
  forall index: Index do
    buffer[index].state != FREE ->
      forall byte: ByteIndex do
        buffer[index].valid[byte] -> buffer[index].data[byte] = reference[buffer[index].line][byte]
      end
  end;

invariant "held line waits for the head atomic"
  forall index: Index do
    buffer[index].state = HELD ->
      (ingress_count > 0 & ingress[0].op = ATOMIC & ingress[0].line = buffer[index].line
       & snoop_outstanding[buffer[index].line])
  end;

invariant "one writeback in flight per line"
  forall line: Line do
    (exists slot: 0 .. WB_QUEUE_DEPTH - 1 do slot < wb_count & !wb_queue[slot].nobuf & wb_queue[slot].line = line end)
      -> snoop_outstanding[line]
  end;

invariant "llc holds every written byte when finished"
  finished() -> forall line: Line do llc[line] = reference[line] end;

cover "completion waits for its writeback credit"
  wb_count > 0 & !wb_queue[0].nobuf & cmp_credit > 0 & wb_credit = 0;

liveness "every request completes"
  finished();
