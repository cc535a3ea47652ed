-- SIZES
const
  CONNS       : 2;     -- connections 0 and 1 share bank 0, a third would sit in bank 1
  BANKS       : 2;
  BUCKETS     : 2;     -- one wheel level, W modulo BUCKETS
  SQ_DEPTH    : 2;     -- start queue (16 in the design)
  SQ_URGENT   : 2;     -- filing outranks the walker from here (8 in the design)
  OUT_DEPTH   : 2;     -- output queues (16 each)
  SEND_KINDS  : 2;     -- DATA, OPEN (3 adds CLOSE)
  ACK_KINDS   : 2;     -- ACK, ACK_LOSS (an ACK that asks a fast retransmit)
  MAX_OUT     : 1;     -- outstanding packets, standing in for una, next_off and the bitmap
  CWND_MAX    : 2;
  CWND_INIT   : 2;
  RETRY_LIMIT : 1;

  -- Scheme switches. All are true in the design; the negative runs clear
  -- one at a time and expect the checks below to fail.
  BYPASS_EX_1   : true;   -- EX takes EX fields from XR of the event 1 ahead
  MERGE_RD_2    : true;   -- RD merges EX fields from XR of the event 2 ahead
  FORWARD_WB_1  : true;   -- WB takes WB fields from the write history, event 1 ahead
  FORWARD_WB_2  : true;
  FORWARD_WB_3  : true;
  BANK_BUBBLE   : true;   -- intake holds an event that meets another connection's write

-- TYPES
type
  conn_t   : 0..CONNS - 1;
  link_t   : 0..CONNS;            -- CONNS stands for no connection
  bucket_t : 0..BUCKETS - 1;
  offset_t : 1..BUCKETS - 1;
  out_t    : 0..MAX_OUT;
  cwnd_t   : 1..CWND_MAX;
  arrival_t : 0..3 * CONNS;

  kind_t   : enum { DATA, OPEN, CLOSE, ACK, ACK_LOSS, HEAD, POP, FILE };
  timer_t  : enum { IDLE, QUEUED, FILED };
  action_t : enum { KEEP, INIT, GROW, CUT, DROP };

  -- fields written in EX
  ex_fields_t : record
    open    : boolean;
    out     : out_t;
    tstate  : timer_t;
    backoff : 0..RETRY_LIMIT;
  end;

  -- fields written in WB
  wb_fields_t : record
    link : link_t;
    cwnd : cwnd_t;
  end;

  word_t : record
    ex : ex_fields_t;
    wb : wb_fields_t;
  end;

  event_t : record
    valid : boolean;
    kind  : kind_t;
    conn  : conn_t;
  end;

  -- EX result register XR
  result_t : record
    ex       : ex_fields_t;
    push     : boolean;      -- start-queue push in WB
    file     : boolean;      -- bucket write and link write in WB
    unlink   : boolean;      -- the connection leaves the timer lists
    action   : action_t;     -- what WB does to cwnd
    rtx      : boolean;
    cpl      : boolean;
    timeout  : boolean;      -- the deadline had passed (chosen freely)
    target   : bucket_t;
    old_head : link_t;       -- bucket head read in EX
  end;

  history_t : record
    valid : boolean;
    conn  : conn_t;
    word  : word_t;
  end;

-- STATE
var
  slot : 0..2;                          -- slot of the next intake cycle

  ra_event : event_t;
  rd_event : event_t;
  rd_read  : word_t;                    -- macro data sampled at the end of RA
  ex_event : event_t;
  ex_word  : word_t;                    -- RD register
  wb_event : event_t;
  wb_xr    : result_t;
  wb_carry : wb_fields_t;               -- WB fields carried from RD
  history  : array [1..3] of history_t; -- write words of the events 1, 2, 3 ahead of WB

  memory    : array [conn_t] of word_t;
  reference : array [conn_t] of word_t;
  wheel     : array [bucket_t] of link_t;

  walker   : bucket_t;
  walked   : boolean;                   -- head of bucket W taken
  due      : boolean;                   -- now has reached W
  chain    : link_t;
  waiting  : boolean;                   -- a HEAD or POP still owes the chain its next id

  start_queue : array [0..SQ_DEPTH - 1] of conn_t;
  sq_count    : 0..SQ_DEPTH;
  out_count   : 0..OUT_DEPTH;          -- both output queues, drained together

  send_pending : event_t;
  ack_pending  : event_t;

-- EVENT RULES
function bank_of(c : conn_t) : 0..BANKS - 1;
begin
  return (c / 2) % BANKS;
end;

function uses_bank(e : event_t) : boolean;
begin
  return e.valid & e.kind != HEAD;
end;

function same_conn(a : event_t; b : event_t) : boolean;
begin
  return uses_bank(a) & uses_bank(b) & a.conn = b.conn;
end;

function may_write_output(e : event_t) : boolean;
begin
  return e.valid & (e.kind = ACK | e.kind = ACK_LOSS | e.kind = POP);
end;

-- EX fields and decisions of one event
function execute(operand : ex_fields_t; kind : kind_t; timeout : boolean;
                 target : bucket_t; old_head : link_t) : result_t;
var r : result_t;
begin
  r.ex := operand;
  r.push := false;
  r.file := false;
  r.unlink := false;
  r.action := KEEP;
  r.rtx := false;
  r.cpl := false;
  r.timeout := timeout;
  r.target := target;
  r.old_head := old_head;

  switch kind
  case OPEN:
    r.ex.open := true;
    r.ex.out := 0;
    undefine r.ex.backoff;
    r.action := INIT;

  case CLOSE:
    r.ex.open := false;
    r.ex.out := 0;
    undefine r.ex.backoff;
    r.action := DROP;

  case DATA:
    if operand.open & operand.out < MAX_OUT then
      if operand.out = 0 then
        r.ex.backoff := 0;
        if operand.tstate = IDLE then
          r.ex.tstate := QUEUED;
          r.push := true;
        end;
      end;
      r.ex.out := operand.out + 1;
    end;

  case ACK:
    if operand.open & operand.out > 0 then
      r.ex.out := operand.out - 1;
      r.ex.backoff := 0;
      if r.ex.out = 0 then undefine r.ex.backoff; end;
      r.action := GROW;
      r.rtx := true;
      r.cpl := true;
    end;

  case ACK_LOSS:
    if operand.open & operand.out > 0 then
      r.action := CUT;
      r.rtx := true;
    end;

  case POP:
    if !operand.open | operand.out = 0 then
      r.ex.tstate := IDLE;
      r.unlink := true;
    elsif timeout & operand.backoff = RETRY_LIMIT then
      r.ex.open := false;
      r.ex.out := 0;
      undefine r.ex.backoff;
      r.ex.tstate := IDLE;
      r.unlink := true;
      r.action := DROP;
      r.cpl := true;
    else
      if timeout then
        r.ex.backoff := operand.backoff + 1;
        r.action := CUT;
        r.rtx := true;
      end;
      r.file := true;
    end;

  case FILE:
    if operand.tstate = QUEUED then
      r.ex.tstate := FILED;
      r.file := true;
    end;

  case HEAD:
    undefine r.ex;
  end;

  if !r.file & kind != HEAD then undefine r.old_head; end;
  if kind != POP & kind != FILE & kind != HEAD then undefine r.target; end;
  if kind != POP then r.timeout := false; end;
  return r;
end;

-- WB fields of one event
function write_back(operand : wb_fields_t; r : result_t) : wb_fields_t;
var w : wb_fields_t;
begin
  w := operand;
  switch r.action
  case INIT: w.cwnd := CWND_INIT;
  case GROW: w.cwnd := operand.cwnd = CWND_MAX ? CWND_MAX : operand.cwnd + 1;
  case CUT:  w.cwnd := 1;
  case DROP: undefine w.cwnd;
  else
  end;
  if r.file then w.link := r.old_head; end;
  if r.unlink then undefine w.link; end;
  return w;
end;

-- Fields that no rule reads in the present state are undefined: backoff
-- with nothing outstanding, cwnd while closed, link while off the timer
-- lists. Two words agree when they agree in being undefined as well as
-- in value.
function same_word(a : word_t; b : word_t) : boolean;
begin
  if a.ex.open != b.ex.open | a.ex.out != b.ex.out | a.ex.tstate != b.ex.tstate then
    return false;
  end;
  if isundefined(a.ex.backoff) != isundefined(b.ex.backoff) |
     isundefined(a.wb.link) != isundefined(b.wb.link) |
     isundefined(a.wb.cwnd) != isundefined(b.wb.cwnd) then
    return false;
  end;
  if !isundefined(a.ex.backoff) then
    if a.ex.backoff != b.ex.backoff then return false; end;
  end;
  if !isundefined(a.wb.link) then
    if a.wb.link != b.wb.link then return false; end;
  end;
  if !isundefined(a.wb.cwnd) then
    if a.wb.cwnd != b.wb.cwnd then return false; end;
  end;
  return true;
end;

function reference_word(ex : ex_fields_t; wb : wb_fields_t) : word_t;
var w : word_t;
begin
  w.ex := ex;
  w.wb := wb;
  return w;
end;

-- TIMER LISTS
function list_length(start : link_t) : 0..CONNS + 1;
var p : link_t;
    n : 0..CONNS + 1;
begin
  p := start;
  n := 0;
  while p != CONNS & n <= CONNS do
    n := n + 1;
    p := memory[p].wb.link;
  end;
  return n;
end;

function occurrences(start : link_t; c : conn_t) : 0..CONNS + 1;
var p : link_t;
    n : 0..CONNS + 1;
    steps : 0..CONNS + 1;
begin
  p := start;
  n := 0;
  steps := 0;
  while p != CONNS & steps <= CONNS do
    if p = c then n := n + 1; end;
    steps := steps + 1;
    p := memory[p].wb.link;
  end;
  return n;
end;

function on_lists(c : conn_t) : 0..(BUCKETS + 1) * (CONNS + 1);
var n : 0..(BUCKETS + 1) * (CONNS + 1);
begin
  n := occurrences(chain, c);
  for b : bucket_t do n := n + occurrences(wheel[b], c); end;
  return n;
end;

function in_start_queue(c : conn_t) : 0..SQ_DEPTH;
var n : 0..SQ_DEPTH;
begin
  n := 0;
  for i := 0 to SQ_DEPTH - 1 do
    if i < sq_count then
      if start_queue[i] = c then n := n + 1; end;
    end;
  end;
  return n;
end;

-- a FILE between intake and WB has left the start queue but not reached a list
function filing_in_flight(c : conn_t) : boolean;
var e : event_t;
begin
  e := ra_event;
  if e.valid & e.kind = FILE & e.conn = c then return true; end;
  e := rd_event;
  if e.valid & e.kind = FILE & e.conn = c then return true; end;
  e := ex_event;
  if e.valid & e.kind = FILE & e.conn = c then return true; end;
  e := wb_event;
  if e.valid & e.kind = FILE & e.conn = c then return true; end;
  return false;
end;

-- a POP past RD has left the chain but not reached a list
function pop_in_flight(c : conn_t) : boolean;
begin
  return (ex_event.valid & ex_event.kind = POP & ex_event.conn = c) |
         (wb_event.valid & wb_event.kind = POP & wb_event.conn = c);
end;

-- The history word of age n is forwarded to the event in WB (any age),
-- to the event in EX (ages 1 and 2) and to the event in RD (age 1).
function history_needed(h : history_t; age : 1..3) : boolean;
begin
  if !h.valid then return false; end;
  if uses_bank(wb_event) & wb_event.conn = h.conn then return true; end;
  if age <= 2 & uses_bank(ex_event) & ex_event.conn = h.conn then return true; end;
  if age = 1 & uses_bank(rd_event) & rd_event.conn = h.conn then return true; end;
  return false;
end;

-- INTAKE
function in_flight_data() : 0..4;
var n : 0..4;
begin
  n := 0;
  if ra_event.valid & ra_event.kind = DATA then n := n + 1; end;
  if rd_event.valid & rd_event.kind = DATA then n := n + 1; end;
  if ex_event.valid & ex_event.kind = DATA then n := n + 1; end;
  if wb_event.valid & wb_event.kind = DATA then n := n + 1; end;
  return n;
end;

function in_flight_output() : 0..4;
var n : 0..4;
begin
  n := 0;
  if may_write_output(ra_event) then n := n + 1; end;
  if may_write_output(rd_event) then n := n + 1; end;
  if may_write_output(ex_event) then n := n + 1; end;
  if may_write_output(wb_event) then n := n + 1; end;
  return n;
end;

function output_room() : boolean;
begin
  return out_count + in_flight_output() < OUT_DEPTH;
end;

-- bank-port rule: the RA of this event meets the WB of the event now in EX
function port_free(e : event_t) : boolean;
begin
  if !BANK_BUBBLE | !uses_bank(e) | !uses_bank(ex_event) then return true; end;
  return bank_of(e.conn) != bank_of(ex_event.conn) | e.conn = ex_event.conn;
end;

procedure clear_event(var e : event_t);
begin
  e.valid := false;
  undefine e.kind;
  undefine e.conn;
end;

-- START
startstate
begin
  slot := 0;
  clear_event(ra_event);
  clear_event(rd_event);
  clear_event(ex_event);
  clear_event(wb_event);
  undefine rd_read;
  undefine ex_word;
  undefine wb_xr;
  undefine wb_carry;
  for i := 1 to 3 do
    history[i].valid := false;
    undefine history[i].conn;
    undefine history[i].word;
  end;

  for c : conn_t do
    memory[c].ex.open := false;
    memory[c].ex.out := 0;
    memory[c].ex.tstate := IDLE;
    undefine memory[c].ex.backoff;
    undefine memory[c].wb.link;
    undefine memory[c].wb.cwnd;
  end;
  reference := memory;
  for b : bucket_t do wheel[b] := CONNS; end;

  walker := 0;
  walked := false;
  due := false;
  chain := CONNS;
  waiting := false;

  undefine start_queue;
  sq_count := 0;
  out_count := 0;
  clear_event(send_pending);
  clear_event(ack_pending);
end;

-- SOURCES
-- A source offers a new record in its own slot; a record that intake
-- holds back stays pending for the next frame. Arrival 0 is no record,
-- arrival n names kind (n - 1) div CONNS of the source and connection
-- (n - 1) mod CONNS.
function arrival_allowed(arrival : arrival_t) : boolean;
begin
  if arrival = 0 then return true; end;
  if slot = 0 & !send_pending.valid then
    return arrival <= SEND_KINDS * CONNS;
  elsif slot = 1 & !ack_pending.valid then
    return arrival <= ACK_KINDS * CONNS;
  else
    return false;
  end;
end;

function arrival_event(arrival : arrival_t) : event_t;
var e : event_t;
begin
  e.valid := true;
  e.conn := (arrival - 1) % CONNS;
  switch (arrival - 1) / CONNS
  case 0: e.kind := slot = 0 ? DATA : ACK;
  case 1: e.kind := slot = 0 ? OPEN : ACK_LOSS;
  else    e.kind := CLOSE;
  end;
  return e;
end;

rule "output queues present a record"
  out_count > 0
==>
begin
  out_count := out_count - 1;
end;

rule "now reaches the walker's bucket"
  !due
==>
begin
  due := true;
end;

-- ONE CORE_CLK CYCLE
-- The free choices of EX (deadline passed, filing offset) are rule
-- parameters, offered only when the event in EX can use them.
ruleset timeout : boolean; offset : offset_t; arrival : arrival_t do
  rule "core clock"
    ((ex_event.valid & (ex_event.kind = POP | ex_event.kind = FILE)) |
     (!timeout & offset = 1)) &
    arrival_allowed(arrival)
  ==>
  var read_data : word_t;
      rd_register : word_t;
      ex_operand : ex_fields_t;
      xr : result_t;
      target : bucket_t;
      wb_operand : wb_fields_t;
      written : word_t;
      expected : result_t;
      expected_wb : wb_fields_t;
      candidate : event_t;
      admitted : event_t;
      new_chain : link_t;
      chain_set : boolean;
  begin
    chain_set := false;

    -- RA: macro read, or the read is skipped for the event 3 ahead's connection
    undefine read_data;
    if uses_bank(ra_event) then
      if !same_conn(ra_event, wb_event) then
        assert !uses_bank(wb_event) | bank_of(wb_event.conn) != bank_of(ra_event.conn)
          "bank port: read and write of two connections in one cycle";
        read_data := memory[ra_event.conn];
      end;
    end;

    -- RD: bank data, or the event 3 ahead's write word where its read was
    -- skipped, then EX fields of the event 2 ahead
    undefine rd_register;
    if uses_bank(rd_event) then
      if history[1].valid & history[1].conn = rd_event.conn then
        rd_register := history[1].word;
      else
        rd_register := rd_read;
      end;
      if MERGE_RD_2 & same_conn(rd_event, wb_event) then
        rd_register.ex := wb_xr.ex;
      end;
      if rd_event.kind = POP then
        new_chain := rd_register.wb.link;
        chain_set := true;
      end;
    end;

    -- EX: 2:1 bypass of the event 1 ahead
    undefine xr;
    if ex_event.valid then
      if ex_event.kind = HEAD then
        xr := execute(memory[0].ex, HEAD, false, walker, wheel[walker]);
      else
        ex_operand := ex_word.ex;
        if BYPASS_EX_1 & same_conn(ex_event, wb_event) then
          ex_operand := wb_xr.ex;
        end;
        target := (walker + offset) % BUCKETS;
        xr := execute(ex_operand, ex_event.kind, timeout, target, wheel[target]);
      end;
    end;

    -- WB: WB fields from the write history, newest first
    if wb_event.valid then
      assert !(wb_event.kind = HEAD | wb_xr.file) | !(ex_event.valid & (ex_event.kind = HEAD | xr.file))
        "wheel macro read and written in one cycle";

      if wb_event.kind = HEAD then
        wheel[wb_xr.target] := CONNS;
        new_chain := wb_xr.old_head;
        chain_set := true;
        walked := true;
      else
        wb_operand := wb_carry;
        if FORWARD_WB_3 & history[3].valid & history[3].conn = wb_event.conn then
          wb_operand := history[3].word.wb;
        end;
        if FORWARD_WB_2 & history[2].valid & history[2].conn = wb_event.conn then
          wb_operand := history[2].word.wb;
        end;
        if FORWARD_WB_1 & history[1].valid & history[1].conn = wb_event.conn then
          wb_operand := history[1].word.wb;
        end;
        written.ex := wb_xr.ex;
        written.wb := write_back(wb_operand, wb_xr);

        -- sequential reference, applied in admission order
        if wb_event.kind = POP | wb_event.kind = FILE then
          target := wb_xr.target;
        else
          target := 0;
        end;
        expected := execute(reference[wb_event.conn].ex, wb_event.kind, wb_xr.timeout,
                            target, wheel[target]);
        expected_wb := write_back(reference[wb_event.conn].wb, expected);
        assert same_word(written, reference_word(expected.ex, expected_wb))
          "written word differs from the reference";
        assert wb_xr.push = expected.push & wb_xr.file = expected.file &
               wb_xr.unlink = expected.unlink &
               wb_xr.rtx = expected.rtx & wb_xr.cpl = expected.cpl
          "queue or wheel writes differ from the reference";
        reference[wb_event.conn].ex := expected.ex;
        reference[wb_event.conn].wb := expected_wb;

        memory[wb_event.conn] := written;
        if wb_xr.file then
          wheel[wb_xr.target] := wb_event.conn;
        end;
        if wb_xr.push then
          assert sq_count < SQ_DEPTH "start queue overflow";
          start_queue[sq_count] := wb_event.conn;
          sq_count := sq_count + 1;
        end;
        if wb_xr.rtx | wb_xr.cpl then
          assert out_count < OUT_DEPTH "output queue overflow";
          out_count := out_count + 1;
        end;
      end;
    end;

    -- IN: slot pick, queue credit, bank-port rule
    if arrival != 0 & slot = 0 then
      send_pending := arrival_event(arrival);
    elsif arrival != 0 & slot = 1 then
      ack_pending := arrival_event(arrival);
    end;
    clear_event(candidate);
    clear_event(admitted);
    switch slot
    case 0:
      if send_pending.valid &
         (send_pending.kind != DATA | sq_count + in_flight_data() < SQ_DEPTH) then
        candidate := send_pending;
      end;

    case 1:
      if ack_pending.valid & output_room() then
        candidate := ack_pending;
      end;

    case 2:
      if sq_count >= SQ_URGENT then
        candidate.valid := true;
        candidate.kind := FILE;
        candidate.conn := start_queue[0];
      elsif chain != CONNS & !waiting & output_room() then
        candidate.valid := true;
        candidate.kind := POP;
        candidate.conn := chain;
      elsif chain = CONNS & !waiting & !walked & due & output_room() then
        candidate.valid := true;
        candidate.kind := HEAD;
      elsif sq_count > 0 then
        candidate.valid := true;
        candidate.kind := FILE;
        candidate.conn := start_queue[0];
      end;
    end;

    if candidate.valid & port_free(candidate) then
      admitted := candidate;
      switch candidate.kind
      case DATA, OPEN, CLOSE:
        clear_event(send_pending);
      case ACK, ACK_LOSS:
        clear_event(ack_pending);
      case FILE:
        for i := 0 to SQ_DEPTH - 2 do
          if i + 1 < sq_count then
            start_queue[i] := start_queue[i + 1];
          else
            undefine start_queue[i];
          end;
        end;
        undefine start_queue[SQ_DEPTH - 1];
        sq_count := sq_count - 1;
      case HEAD, POP:
        waiting := true;
      end;
    end;

    -- chain register and walker
    if chain_set then
      chain := new_chain;
      waiting := false;
    end;
    if walked & chain = CONNS & !waiting then
      walker := (walker + 1) % BUCKETS;
      walked := false;
      due := false;
    end;

    -- advance the pipeline
    if wb_event.valid & wb_event.kind != HEAD then
      history[3] := history[2];
      history[2] := history[1];
      history[1].valid := true;
      history[1].conn := wb_event.conn;
      history[1].word := written;
    else
      history[3] := history[2];
      history[2] := history[1];
      history[1].valid := false;
      undefine history[1].conn;
      undefine history[1].word;
    end;

    wb_event := ex_event;
    if ex_event.valid then
      wb_xr := xr;
      if ex_event.kind = HEAD then undefine wb_carry; else wb_carry := ex_word.wb; end;
    else
      undefine wb_xr;
      undefine wb_carry;
    end;

    ex_event := rd_event;
    ex_word := rd_register;

    rd_event := ra_event;
    rd_read := read_data;

    ra_event := admitted;
    slot := (slot + 1) % 3;

    -- Drop what no later stage can use: history entries that no event in
    -- flight can still take, and copies that a forward will replace.
    -- Distinct stale copies would multiply the states, and a stage that
    -- takes a dropped copy reads an undefined value and fails.
    for age := 1 to 3 do
      if !history_needed(history[age], age) then
        history[age].valid := false;
        undefine history[age].conn;
        undefine history[age].word;
      end;
    end;

    if uses_bank(rd_event) then
      if (MERGE_RD_2 & same_conn(rd_event, wb_event)) |
         (BYPASS_EX_1 & same_conn(rd_event, ex_event)) then
        undefine rd_read.ex;
      end;
      if rd_event.kind != POP &
         ((FORWARD_WB_1 & same_conn(rd_event, ex_event)) |
          (FORWARD_WB_2 & same_conn(rd_event, wb_event)) |
          (FORWARD_WB_3 & history[1].valid & history[1].conn = rd_event.conn)) then
        undefine rd_read.wb;
      end;
    end;
    if uses_bank(ex_event) then
      if BYPASS_EX_1 & same_conn(ex_event, wb_event) then
        undefine ex_word.ex;
      end;
      if (FORWARD_WB_1 & same_conn(ex_event, wb_event)) |
         (FORWARD_WB_2 & history[1].valid & history[1].conn = ex_event.conn) |
         (FORWARD_WB_3 & history[2].valid & history[2].conn = ex_event.conn) then
        undefine ex_word.wb;
      end;
    end;
    if uses_bank(wb_event) then
      if (FORWARD_WB_1 & history[1].valid & history[1].conn = wb_event.conn) |
         (FORWARD_WB_2 & history[2].valid & history[2].conn = wb_event.conn) |
         (FORWARD_WB_3 & history[3].valid & history[3].conn = wb_event.conn) then
        undefine wb_carry;
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "memory matches the sequential reference"
  forall c : conn_t do same_word(memory[c], reference[c]) end;

invariant "no timer list contains a cycle"
  list_length(chain) <= CONNS &
  forall b : bucket_t do list_length(wheel[b]) <= CONNS end;

invariant "a filed connection is on exactly one list or in the walker's chain"
  forall c : conn_t do
    memory[c].ex.tstate = FILED ->
      (pop_in_flight(c) ? on_lists(c) = 0 : on_lists(c) = 1)
  end;

invariant "a connection that is not filed is on no list"
  forall c : conn_t do
    memory[c].ex.tstate != FILED -> (on_lists(c) = 0 & !pop_in_flight(c))
  end;

invariant "a queued connection is in the start queue once"
  forall c : conn_t do
    memory[c].ex.tstate = QUEUED ->
      in_start_queue(c) + (filing_in_flight(c) ? 1 : 0) = 1
  end;

invariant "only queued connections wait in the start queue"
  forall c : conn_t do
    memory[c].ex.tstate != QUEUED -> (in_start_queue(c) = 0 & !filing_in_flight(c))
  end;

liveness "intake and walker can always catch up"
  !send_pending.valid & !ack_pending.valid & sq_count = 0 & chain = CONNS & !waiting;

cover "timeout, DATA and ACK of one connection in consecutive slots"
  wb_event.valid & wb_event.kind = POP & wb_xr.action = CUT &
  ex_event.valid & ex_event.kind = DATA & ex_event.conn = wb_event.conn &
  rd_event.valid & rd_event.kind = ACK & rd_event.conn = wb_event.conn;

cover "DATA records in consecutive frames on one idle connection"
  wb_event.valid & wb_event.kind = DATA & wb_xr.push &
  ra_event.valid & ra_event.kind = DATA & ra_event.conn = wb_event.conn;

cover "bank-port bubble"
  slot = 1 & send_pending.valid & !ra_event.valid & uses_bank(wb_event) &
  bank_of(wb_event.conn) = bank_of(send_pending.conn) & wb_event.conn != send_pending.conn;

cover "walker chain of two"
  chain != CONNS & memory[chain].wb.link != CONNS & memory[chain].ex.tstate = FILED;
