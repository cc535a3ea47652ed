-- SIZES
const
  WINDOW       : 4;      -- PSNs tracked from una (64 in the design)
  FLOW         : 6;      -- the scheduler sends PSN 0 to FLOW - 1
  PSN_SPACE    : 16;     -- PSN modulus (2^24 in the design)
  INIT_CWND    : 3;
  RETRY_LIMIT  : 1;
  LOSS_LIMIT   : 1;      -- packets and ACKs lost over the whole run
  NET_SLOTS    : 2;      -- packets or ACKs on the wire, each way
  SEND_DEPTH   : 2;      -- send records between the scheduler and EX
  RTX_DEPTH    : 2;      -- retransmit queue (16 in the design)

  -- The scheduler reads the credit as a limit PSN, una + next_off + credit
  -- at the event. False reads it as a count of new PSNs from the record's
  -- arrival on, which the negative run expects to fail.
  CREDIT_AS_LIMIT : true;

  -- Credit capped by the window as well as by cwnd. The negative run
  -- clears it and expects the window check to fail.
  CREDIT_WINDOW_CAP : true;

-- TYPES
type
  psn_t    : 0..FLOW;
  limit_t  : 0..FLOW + 2 * WINDOW;
  offset_t : 0..WINDOW;
  index_t  : 0..WINDOW - 1;
  flight_t : 0..NET_SLOTS;
  bitmap_t : array [index_t] of boolean;
  packet_t : 0..FLOW - 1;
  slot_t   : scalarset(NET_SLOTS);

  timer_t  : enum { IDLE, QUEUED, FILED };
  send_kind_t : enum { DATA, OPEN, CLOSE };
  rtx_kind_t  : enum { FAST, TIMEOUT, CREDIT };

  send_record_t : record
    kind  : send_kind_t;
    psn   : psn_t;
    fresh : boolean;     -- first transmission of this PSN
  end;

  rtx_record_t : record
    kind   : rtx_kind_t;
    psn    : psn_t;
    credit : offset_t;
    limit  : limit_t;
  end;

  ack_t : record
    valid : boolean;
    cum   : psn_t;
    sack  : bitmap_t;    -- bit j: PSN cum + 1 + j received
  end;

  engine_t : record
    open     : boolean;
    una      : psn_t;
    next_off : offset_t;
    bitmap   : bitmap_t;
    cwnd     : 0..WINDOW;
    ssthresh : 0..WINDOW;
    ca_count : 0..2 * WINDOW - 1;   -- 7 bits against a window of 64
    rtx_mark : offset_t;
    backoff  : 0..7;
    tstate   : timer_t;
  end;

-- STATE
var
  engine : engine_t;

  send_queue : array [0..SEND_DEPTH - 1] of send_record_t;
  send_count : 0..SEND_DEPTH;
  rtx_queue  : array [0..RTX_DEPTH - 1] of rtx_record_t;
  rtx_count  : 0..RTX_DEPTH;

  snd_nxt     : psn_t;
  allowance   : offset_t;
  limit       : limit_t;
  resend      : array [packet_t] of boolean;
  close_sent  : boolean;
  stopped     : boolean;

  packets : array [packet_t] of flight_t;
  acks    : array [slot_t] of ack_t;
  losses  : 0..LOSS_LIMIT;

  received    : array [packet_t] of boolean;
  host_una    : psn_t;
  failed      : boolean;

  applied     : array [packet_t] of boolean;   -- a DATA record of the PSN was applied
  known_acked : array [packet_t] of boolean;   -- covered by an applied ACK

-- HELPERS
function bitmap_empty(b : bitmap_t) : boolean;
begin
  return forall i : index_t do !b[i] end;
end;

function popcount(b : bitmap_t) : offset_t;
var n : offset_t;
begin
  n := 0;
  for i : index_t do
    if b[i] then n := n + 1; end;
  end;
  return n;
end;

function packets_in_flight() : 0..FLOW * NET_SLOTS;
var n : 0..FLOW * NET_SLOTS;
begin
  n := 0;
  for p : packet_t do n := n + packets[p]; end;
  return n;
end;

function acks_in_flight() : 0..NET_SLOTS;
var n : 0..NET_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if acks[s].valid then n := n + 1; end;
  end;
  return n;
end;

function modulo_distance(later : psn_t; earlier : psn_t) : 0..PSN_SPACE - 1;
begin
  return (later - earlier + PSN_SPACE) % PSN_SPACE;
end;

function credit() : offset_t;
var c : -WINDOW..WINDOW;
begin
  c := engine.cwnd - popcount(engine.bitmap);
  if CREDIT_WINDOW_CAP & WINDOW - engine.next_off < c then c := WINDOW - engine.next_off; end;
  if c < 0 then c := 0; end;
  return c;
end;

procedure push_send(kind : send_kind_t; psn : psn_t; fresh : boolean);
begin
  assert send_count < SEND_DEPTH "send queue overflow";
  send_queue[send_count].kind := kind;
  send_queue[send_count].psn := psn;
  send_queue[send_count].fresh := fresh;
  send_count := send_count + 1;
end;

procedure pop_send();
begin
  for i := 0 to SEND_DEPTH - 2 do
    send_queue[i] := send_queue[i + 1];
  end;
  undefine send_queue[SEND_DEPTH - 1];
  send_count := send_count - 1;
end;

procedure push_rtx(kind : rtx_kind_t; psn : psn_t);
begin
  assert rtx_count < RTX_DEPTH "retransmit queue overflow";
  rtx_queue[rtx_count].kind := kind;
  rtx_queue[rtx_count].psn := psn;
  if CREDIT_AS_LIMIT then
    rtx_queue[rtx_count].limit := engine.una + engine.next_off + credit();
  else
    rtx_queue[rtx_count].credit := credit();
  end;
  rtx_count := rtx_count + 1;
end;

procedure pop_rtx();
begin
  for i := 0 to RTX_DEPTH - 2 do
    rtx_queue[i] := rtx_queue[i + 1];
  end;
  undefine rtx_queue[RTX_DEPTH - 1];
  rtx_count := rtx_count - 1;
end;

-- HOST QUEUE
-- The host takes completions as they are made, so the completion queue
-- never holds the engine back in this model.
procedure complete_acknowledged(count : offset_t; una : psn_t);
begin
  assert !failed "completion after the connection failed";
  assert count >= 1 & una = host_una + count "completion does not follow the last one";
  host_una := una;
end;

procedure complete_failed(una : psn_t);
begin
  assert !failed "second failure completion";
  assert una >= host_una & una < snd_nxt "failure names a PSN outside the flow";
  failed := true;
  stopped := true;
  for p : packet_t do resend[p] := false; end;
end;

-- START
startstate
begin
  engine.open := false;
  engine.una := 0;
  engine.next_off := 0;
  for i : index_t do engine.bitmap[i] := false; end;
  engine.cwnd := 0;
  engine.ssthresh := 0;
  engine.ca_count := 0;
  engine.rtx_mark := 0;
  engine.backoff := 0;
  engine.tstate := IDLE;

  undefine send_queue;
  send_count := 0;
  push_send(OPEN, 0, false);
  undefine rtx_queue;
  rtx_count := 0;

  snd_nxt := 0;
  if CREDIT_AS_LIMIT then
    limit := INIT_CWND;
    undefine allowance;
  else
    allowance := INIT_CWND;
    undefine limit;
  end;
  close_sent := false;
  stopped := false;

  for p : packet_t do
    resend[p] := false;
    packets[p] := 0;
    received[p] := false;
    applied[p] := false;
    known_acked[p] := false;
  end;
  for s : slot_t do
    acks[s].valid := false;
    undefine acks[s].cum;
    undefine acks[s].sack;
  end;
  losses := 0;
  host_una := 0;
  failed := false;
end;

-- SCHEDULER
rule "scheduler sends a new PSN"
  !stopped & snd_nxt < FLOW & send_count < SEND_DEPTH &
  (CREDIT_AS_LIMIT ? snd_nxt < limit : allowance > 0)
==>
begin
  assert snd_nxt < engine.una + WINDOW "new PSN beyond una + window - 1";
  push_send(DATA, snd_nxt, true);
  snd_nxt := snd_nxt + 1;
  if !CREDIT_AS_LIMIT then allowance := allowance - 1; end;
end;

ruleset p : packet_t do
  rule "scheduler sends a PSN again"
    resend[p] & send_count < SEND_DEPTH
  ==>
  begin
    push_send(DATA, p, false);
    resend[p] := false;
  end;
end;

rule "scheduler takes a retransmit record"
  rtx_count > 0
==>
var entry : rtx_record_t;
begin
  entry := rtx_queue[0];
  pop_rtx();
  assert entry.psn < snd_nxt | (entry.kind = CREDIT & entry.psn = snd_nxt)
    "retransmit record names a PSN never sent";
  if CREDIT_AS_LIMIT then
    assert entry.limit <= engine.una + WINDOW "credit reaches beyond una + window";
    limit := entry.limit;
  else
    allowance := entry.credit;
  end;
  if entry.kind != CREDIT & !stopped then
    resend[entry.psn] := true;
  end;
end;

rule "scheduler closes the finished flow"
  !stopped & !close_sent & snd_nxt = FLOW & host_una = FLOW & send_count < SEND_DEPTH
==>
begin
  push_send(CLOSE, 0, false);
  close_sent := true;
  stopped := true;
  for p : packet_t do resend[p] := false; end;
end;

-- ENGINE: SEND RECORDS
rule "engine applies a send record"
  send_count > 0 &
  (send_queue[0].kind != DATA | packets_in_flight() < NET_SLOTS)
==>
var entry : send_record_t;
    off : 0..PSN_SPACE - 1;
    was_empty : boolean;
begin
  entry := send_queue[0];
  pop_send();

  switch entry.kind
  case OPEN:
    engine.open := true;
    engine.una := entry.psn;
    engine.next_off := 0;
    for i : index_t do engine.bitmap[i] := false; end;
    engine.backoff := 0;
    engine.cwnd := INIT_CWND;
    engine.ssthresh := WINDOW;
    engine.ca_count := 0;
    engine.rtx_mark := 0;

  case CLOSE:
    engine.open := false;
    engine.next_off := 0;
    for i : index_t do engine.bitmap[i] := false; end;

  case DATA:
    -- the packet leaves for the peer whether or not the record is applied
    packets[entry.psn] := packets[entry.psn] + 1;
    off := modulo_distance(entry.psn, engine.una);
    if !engine.open | off >= WINDOW | off > engine.next_off then
      assert !entry.fresh | failed "new PSN rejected by the window rules";
    else
      was_empty := bitmap_empty(engine.bitmap);
      if off = engine.next_off then
        assert !applied[entry.psn] "PSN applied twice as new";
        engine.bitmap[off] := true;
        engine.next_off := engine.next_off + 1;
        applied[entry.psn] := true;
      end;
      if was_empty then
        engine.backoff := 0;
        if engine.tstate = IDLE then engine.tstate := QUEUED; end;
      end;
    end;
  end;
end;

-- ENGINE: ACKS
ruleset s : slot_t do
  rule "engine applies an ACK"
    acks[s].valid & rtx_count < RTX_DEPTH
  ==>
  var ack : ack_t;
      adv : 0..PSN_SPACE - 1;
      shifted : bitmap_t;
      inflight : offset_t;
      found_hole : boolean;
      found_received : boolean;
      hole : index_t;
      highest : index_t;
      fast : boolean;
  begin
    ack := acks[s];
    acks[s].valid := false;
    undefine acks[s].cum;
    undefine acks[s].sack;
    adv := modulo_distance(ack.cum, engine.una);

    if !engine.open | adv > engine.next_off then
      assert !engine.open | ack.cum < engine.una "ACK covers a PSN the engine never applied";
    else
      -- ghost: what the engine now knows was received
      for p : packet_t do
        if p < ack.cum then known_acked[p] := true; end;
      end;
      for j : index_t do
        if ack.sack[j] & ack.cum + 1 + j < FLOW then known_acked[ack.cum + 1 + j] := true; end;
      end;

      -- window
      for i : index_t do
        shifted[i] := i + adv < WINDOW & engine.bitmap[i + adv];
        if i >= 1 then
          if ack.sack[i - 1] then shifted[i] := false; end;
        end;
      end;
      engine.bitmap := shifted;
      engine.una := ack.cum;
      engine.next_off := engine.next_off - adv;
      inflight := popcount(engine.bitmap);

      -- timer and congestion window
      if adv > 0 then
        engine.backoff := 0;
        if engine.cwnd < engine.ssthresh then
          engine.cwnd := engine.cwnd + adv > WINDOW ? WINDOW : engine.cwnd + adv;
        else
          engine.ca_count := engine.ca_count + adv;
          if engine.ca_count >= engine.cwnd then
            engine.ca_count := engine.ca_count - engine.cwnd;
            engine.cwnd := engine.cwnd + 1 > WINDOW ? WINDOW : engine.cwnd + 1;
          end;
        end;
        engine.rtx_mark := engine.rtx_mark > adv ? engine.rtx_mark - adv : 0;
      end;

      -- loss
      found_hole := false;
      found_received := false;
      for i : index_t do
        if i < engine.next_off & !engine.bitmap[i] then
          found_received := true;
          highest := i;
        end;
        if !found_hole & i >= engine.rtx_mark & engine.bitmap[i] then
          found_hole := true;
          hole := i;
        end;
      end;
      fast := found_hole & found_received;
      if fast then fast := hole + 3 <= highest; end;
      if fast then
        if engine.rtx_mark = 0 then
          engine.ssthresh := inflight / 2 < 2 ? 2 : inflight / 2;
          engine.cwnd := engine.ssthresh;
          engine.ca_count := 0;
        end;
        engine.rtx_mark := hole + 1;
      end;

      -- output
      if fast then
        push_rtx(FAST, engine.una + hole);
      elsif adv > 0 then
        push_rtx(CREDIT, engine.una);
      end;
      if adv > 0 then
        complete_acknowledged(adv, engine.una);
      end;
    end;
  end;
end;

-- ENGINE: TIMER
rule "timer slot files a queued connection"
  engine.tstate = QUEUED
==>
begin
  engine.tstate := FILED;
end;

rule "walker pops a connection with nothing to time"
  engine.tstate = FILED & (!engine.open | bitmap_empty(engine.bitmap))
==>
begin
  engine.tstate := IDLE;
end;

-- The deadline is abstract: any pop of a connection with packets
-- outstanding may find it passed.
rule "walker pops a connection whose deadline passed"
  engine.tstate = FILED & engine.open & !bitmap_empty(engine.bitmap) &
  rtx_count < RTX_DEPTH
==>
var inflight : offset_t;
begin
  inflight := popcount(engine.bitmap);
  engine.backoff := engine.backoff = 7 ? 7 : engine.backoff + 1;
  if engine.backoff > RETRY_LIMIT then
    complete_failed(engine.una);
    engine.open := false;
    engine.next_off := 0;
    for i : index_t do engine.bitmap[i] := false; end;
    engine.tstate := IDLE;
  else
    engine.ssthresh := inflight / 2 < 2 ? 2 : inflight / 2;
    engine.cwnd := 1;
    engine.ca_count := 0;
    engine.rtx_mark := 1;
    push_rtx(TIMEOUT, engine.una);
  end;
end;

-- NETWORK AND PEER
ruleset p : packet_t do
  rule "peer receives a packet"
    packets[p] > 0 & acks_in_flight() < NET_SLOTS
  ==>
  var cum : psn_t;
      found : boolean;
      placed : boolean;
  begin
    assert applied[p] | failed "peer received a PSN that was never applied";
    packets[p] := packets[p] - 1;
    received[p] := true;

    cum := FLOW;
    found := false;
    for q : packet_t do
      if !found & !received[q] then
        cum := q;
        found := true;
      end;
    end;

    placed := false;
    for s : slot_t do
      if !placed & !acks[s].valid then
        acks[s].valid := true;
        acks[s].cum := cum;
        for j : index_t do
          acks[s].sack[j] := cum + 1 + j < FLOW & received[(cum + 1 + j) % FLOW];
        end;
        placed := true;
      end;
    end;
  end;

  rule "network loses a packet"
    packets[p] > 0 & losses < LOSS_LIMIT
  ==>
  begin
    packets[p] := packets[p] - 1;
    losses := losses + 1;
  end;
end;

ruleset s : slot_t do
  rule "network loses an ACK"
    acks[s].valid & losses < LOSS_LIMIT
  ==>
  begin
    acks[s].valid := false;
    undefine acks[s].cum;
    undefine acks[s].sack;
    losses := losses + 1;
  end;
end;

-- END OF RUN
function finished() : boolean;
begin
  return (failed | (close_sent & !engine.open)) &
         send_count = 0 & rtx_count = 0 &
         packets_in_flight() = 0 & acks_in_flight() = 0 &
         engine.tstate = IDLE &
         (forall p : packet_t do !resend[p] end);
end;

rule "run has ended"
  finished()
==>
begin
end;

-- PROPERTIES
invariant "bitmap holds the sent and unacknowledged PSNs"
  engine.open ->
    forall i : index_t do
      engine.bitmap[i] = (i < engine.next_off & engine.una + i < FLOW &
                          !known_acked[(engine.una + i) % FLOW])
    end;

invariant "applied PSNs end at una + next_off"
  engine.open ->
    forall p : packet_t do applied[p] = (p < engine.una + engine.next_off) end;

invariant "una never passes a PSN the peer lacks"
  forall p : packet_t do p < engine.una -> received[p] end;

invariant "window bound"
  engine.next_off <= WINDOW & engine.una + engine.next_off <= snd_nxt;

invariant "outstanding packets keep a timer"
  engine.open & !bitmap_empty(engine.bitmap) -> engine.tstate != IDLE;

invariant "congestion window in range"
  engine.open -> (engine.cwnd >= 1 & engine.ssthresh >= 2);

liveness "every run can end"
  finished();

cover "flow acknowledged and closed"
  finished() & !failed;

cover "connection failed"
  finished() & failed;

cover "fast retransmit asked"
  rtx_count > 0 & rtx_queue[0].kind = FAST;

cover "credit floored at zero"
  engine.open & engine.cwnd < popcount(engine.bitmap);
