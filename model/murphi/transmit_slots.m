-- Transmit slot pipeline, one rule firing per clk_tx edge

-- SIZES
const
  HOST_WORDS: 16;                       -- 32-bit words in a host beat
  LAST_WORDS: 11;                       -- TLP words in flit beat 3
  STOCK_MAX: 63;                        -- builder words held, checked by the range
  QUEUE: 4;                             -- replay queue entries
  FLIGHTS: 3;                           -- payload flits between reservation and launch
  BUDGET: 9;                            -- capture of the completing host beat to launch of beat 3
  WAIT_LIMIT: 12;                       -- edges a ready request may wait
  NAK_QUEUE: 2;                         -- our NAK requests waiting, as 4
  SEQ_MOD: 4;                           -- NAK and ACK request numbers, as 1024
  WINDOW: 2;                            -- numbers behind an ACK that it covers, as 128

-- DECISIONS UNDER TEST
  BANK_BY_BEAT: true;                   -- bank = beat[1], else bank = seq[0]
  RESERVE_SLOTS: true;                  -- replays and NOP flits keep off reserved slots
  HOLD_RESERVED: true;                  -- a NAKed flit that is reserved holds the replay queue like a started one
  PRIORITY_HOLD: true;                  -- host_tx_ready is low while a replay or a NAK NOP waits
  NAK_WITHDRAW: true;                   -- an ACK request withdraws the waiting NAK requests that it covers
  NAK_CANCEL: true;                     -- a chosen NAK NOP whose NAK was withdrawn does not start

type
  beat_t: 0..3;
  stage_t: 0..4;                        -- builder 1, builder 2, CRC 1, CRC 2, parity 1
  slot_kind_t: enum { IDLE, PAYLOAD, REPLAY, NOP_NAK, NOP_ACK };
  target_t: 0..FLIGHTS;                 -- 0 a flit already written, i the flit of flight record i

  pipe_entry_t: record
    valid: boolean;
    beat: beat_t;
  end;

  -- A payload flit from its reservation to the launch of beat 3
  flight_t: record
    age: 0..BUDGET + 1;                 -- edges since the capture of its completing host beat
    wait: 0..1;                         -- builder beats ahead of its beat 3
    seq_odd: boolean;
    injected: 0..4;
  end;

  wait_t: 0..WAIT_LIMIT;
  banks_t: array [0..1] of boolean;

  entry_t: record
    target: target_t;
    seq_odd: boolean;
  end;

  seq_t: 0..SEQ_MOD-1;

  nak_entry_t: record
    seq: seq_t;                         -- relative to the last NAK requested
    covered: boolean;                   -- an ACK request has covered it, read only by the checks
  end;

var
  -- builder
  stock: 0..STOCK_MAX;                  -- words captured and not yet built, input register included
  next_beat: beat_t;
  pipe: array [stage_t] of pipe_entry_t;

  -- flit buffer for beats 0 to 2 and parity 2 register for beat 3
  buffer: array [0..2] of boolean;
  parity_last: boolean;

  -- slot control
  flight: array [1..FLIGHTS] of flight_t;
  flights: 0..FLIGHTS;
  slot_kind: slot_kind_t;
  slot_injected: 0..4;
  slot_seq_odd: boolean;
  queue: array [1..QUEUE] of entry_t;
  queued: 0..QUEUE;
  naks: array [1..NAK_QUEUE] of nak_entry_t;
  naks_queued: 0..NAK_QUEUE;
  ack_due: boolean;
  payload_seq_odd: boolean;             -- seq[0] of the next payload flit

  -- waits for the progress checks
  priority_wait: wait_t;                -- a replay or a NAK NOP waits and neither starts
  low_wait: wait_t;                     -- a completing host beat or an ACK NOP waits and nothing starts

-- BUILDER
function beat_words(beat: beat_t): 0..HOST_WORDS;
begin
  if beat = 3 then
    return LAST_WORDS;
  else
    return HOST_WORDS;
  end;
end;

-- Words still missing before beat 3 of the flit in the builder is complete
function words_to_complete(words: 0..STOCK_MAX; beat: beat_t): 0..64;
var need: 0..64;
begin
  need := 0;
  for k: 0..3 do
    if k >= beat then
      need := need + beat_words(k);
    end;
  end;
  if words >= need then
    return 0;
  else
    return need - words;
  end;
end;

function bank_of(beat: beat_t; seq_odd: boolean): 0..1;
begin
  if BANK_BY_BEAT then
    return beat / 2;
  elsif seq_odd then
    return 1;
  else
    return 0;
  end;
end;

-- First edge of flight i's slot, relative to the coming edge
function flight_start(i: 1..FLIGHTS): 0..8;
begin
  return 4 + flight[i].wait - (flight[i].age + 1);
end;

-- The head of the replay queue may start
function replay_ready(): boolean;
var target: target_t;
begin
  if queued = 0 then
    return false;
  end;
  target := queue[1].target;
  if target = 0 then
    return true;
  end;
  if HOLD_RESERVED then
    return false;
  end;
  return flight[target].injected = 0;
end;

-- The injector is free for a slot that starts one edge after the coming edge
function free_for_slot(first: 0..8): boolean;
begin
  -- current slot ends no later than the edge before first
  if slot_kind != IDLE then
    if 4 - slot_injected > first then
      return false;
    end;
  end;

  -- reserved slots that have not started
  for i: 1..FLIGHTS do
    if RESERVE_SLOTS & i <= flights then
      if flight[i].injected = 0 then
        if flight_start(i) < first + 4 & flight_start(i) + 4 > first then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure push_replay(target: target_t; seq_odd: boolean);
var present: boolean;
begin
  present := false;
  if target != 0 then
    for i: 1..QUEUE do
      if i <= queued then
        if queue[i].target = target then
          present := true;
        end;
      end;
    end;
  end;
  if !present & queued < QUEUE then
    queued := queued + 1;
    queue[queued].target := target;
    queue[queued].seq_odd := seq_odd;
  end;
end;

procedure pop_replay();
begin
  for i: 1..QUEUE do
    if i < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queued];
  queued := queued - 1;
end;

-- NAK REQUESTS
-- Numbers are kept relative to the last NAK requested, which is 0. The link monitor asks for at most one NAK for each
-- expected number, so every older request lies behind it, and inside the window of any later ACK. They all stand at
-- -1, since the withdrawal reads nothing else of them.
procedure request_nak();
begin
  for i: 1..NAK_QUEUE do
    if i <= naks_queued then
      naks[i].seq := SEQ_MOD - 1;
    end;
  end;
  if naks_queued < NAK_QUEUE then
    naks_queued := naks_queued + 1;
    naks[naks_queued].seq := 0;
    naks[naks_queued].covered := false;
  end;
end;

-- An ACK request names the number before the link monitor's expected one. It covers the last NAK requested only when
-- the expected number had moved past that NAK before the ACK was made (passed).
procedure request_ack(passed: boolean);
var ack: seq_t;
    kept: 0..NAK_QUEUE;
begin
  if passed then
    ack := 0;
  else
    ack := SEQ_MOD - 1;
  end;
  for i: 1..NAK_QUEUE do
    if i <= naks_queued then
      if passed | naks[i].seq != 0 then
        naks[i].covered := true;
      end;
    end;
  end;

  if NAK_WITHDRAW then
    kept := 0;
    for i: 1..NAK_QUEUE do
      if i <= naks_queued then
        if (ack + SEQ_MOD - naks[i].seq) % SEQ_MOD >= WINDOW then
          kept := kept + 1;
          naks[kept] := naks[i];
        elsif !naks[i].covered then
          error "a NAK request that no ACK request covers is withdrawn";
        end;
      end;
    end;
    for i: 1..NAK_QUEUE do
      if i > kept then
        undefine naks[i];
      end;
    end;
    naks_queued := kept;
  end;
end;

-- An ACK behind the last NAK requested differs from one that covers every NAK only while that NAK waits
function last_nak_waits(): boolean;
begin
  if naks_queued = 0 then
    return false;
  end;
  return naks[naks_queued].seq = 0;
end;

-- A NAK NOP takes the head as it starts
procedure pop_nak();
begin
  if naks_queued = 0 then
    error "a NAK NOP starts with no NAK to send";
  end;
  if naks[1].covered then
    error "a NAK NOP starts with a NAK that an earlier ACK request covered";
  end;
  for i: 1..NAK_QUEUE do
    if i < naks_queued then
      naks[i] := naks[i + 1];
    end;
  end;
  undefine naks[naks_queued];
  naks_queued := naks_queued - 1;
end;

procedure access(var used: banks_t; bank: 0..1);
begin
  if used[bank] then
    error "two accesses to one history bank in one cycle";
  end;
  used[bank] := true;
end;

procedure count_wait(var counter: wait_t; waiting: boolean; high: boolean);
begin
  if !waiting then
    counter := 0;
  elsif counter = WAIT_LIMIT then
    if high then
      error "a replay or NAK NOP waits too long";
    else
      error "a payload or ACK NOP waits too long";
    end;
  else
    counter := counter + 1;
  end;
end;

-- INITIAL STATE
startstate "reset"
begin
  stock := 0;
  next_beat := 0;
  for s: stage_t do
    pipe[s].valid := false;
    undefine pipe[s].beat;
  end;
  for k: 0..2 do
    buffer[k] := false;
  end;
  parity_last := false;
  undefine flight;
  flights := 0;
  slot_kind := IDLE;
  slot_injected := 0;
  undefine slot_seq_odd;
  undefine queue;
  queued := 0;
  undefine naks;
  naks_queued := 0;
  ack_due := false;
  payload_seq_odd := false;
  priority_wait := 0;
  low_wait := 0;
end;

-- ONE CLOCK EDGE
-- host: host_tx_valid. message: 0 none, 1 partner NAK of an old flit, 2 of an odd old flit,
-- 3 partner NAK of the newest flit in flight, 4 ACK to send that covers every NAK requested, 5 NAK to send,
-- 6 ACK to send one behind the last NAK requested (a fresh ACK after a duplicate, or an ACK that this NAK overtook).
-- window: the window is full.
ruleset host: boolean; message: 0..6; window: boolean do
  rule "clk_tx edge"
    (BANK_BY_BEAT -> message != 2) & (message = 6 -> last_nak_waits())
  ==>
  var
    bank_used: banks_t;
    replay_waiting: boolean;
    nak_starting: boolean;
    nak_waiting: boolean;
    start_kind: slot_kind_t;
    replay_now: boolean;
    start_seq_odd: boolean;
    built: boolean;
    built_beat: beat_t;
    stock_after: 0..STOCK_MAX;
    beat_after: beat_t;
    completes: boolean;
    wait: 0..3;
    ready: boolean;
    accept: boolean;
    first: 0..8;
    leaving: pipe_entry_t;
    target: target_t;
    retire: boolean;
  begin
    bank_used[0] := false;
    bank_used[1] := false;
    replay_waiting := replay_ready();

    -- A NAK NOP chosen in the last edge starts in this one with the head of the queue, so it waits no longer
    nak_starting := slot_kind = NOP_NAK & slot_injected = 0;
    nak_waiting := !replay_waiting & (naks_queued > 1 | naks_queued = 1 & !nak_starting);

    -- REPLAY AND NAK NOP START, one edge ahead of the injector
    start_kind := IDLE;
    if replay_waiting & free_for_slot(1) then
      start_kind := REPLAY;
      start_seq_odd := queue[1].seq_odd;
      target := queue[1].target;
      if target != 0 then
        if flight[target].injected = 0 then
          error "replay reads a beat before it is written";
        end;
      end;
      pop_replay();
    elsif nak_waiting & free_for_slot(1) then
      start_kind := NOP_NAK;
    end;

    -- HOST_TX_READY
    -- The builder builds one beat an edge from the words it held before this edge
    built := stock >= beat_words(next_beat);
    if built then
      built_beat := next_beat;
      stock_after := stock - beat_words(next_beat);
      beat_after := (next_beat + 1) % 4;
    else
      stock_after := stock;
      beat_after := next_beat;
    end;
    completes := words_to_complete(stock_after, beat_after) > 0 &
                 words_to_complete(stock_after, beat_after) <= HOST_WORDS;
    wait := 3 - beat_after;
    ready := true;
    if completes then
      first := 4 + wait;
      if wait > 1 | window | flights = FLIGHTS then
        ready := false;
      elsif !free_for_slot(first) then
        ready := false;
      elsif start_kind != IDLE & first <= 4 then
        ready := false;
      elsif PRIORITY_HOLD & (replay_waiting | nak_waiting) & start_kind = IDLE then
        ready := false;
      end;
    end;
    accept := host & ready;

    -- ACK NOP, in a cycle that no reservation holds
    if start_kind = IDLE & ack_due & free_for_slot(1) & !(accept & completes & 4 + wait <= 4) then
      start_kind := NOP_ACK;
    end;

    -- PROGRESS CHECKS
    count_wait(priority_wait, (replay_waiting | nak_waiting) & start_kind != REPLAY & start_kind != NOP_NAK, true);
    count_wait(low_wait, (host & completes & !window | ack_due) & !replay_waiting & !nak_waiting &
                         start_kind = IDLE & !(accept & completes), false);

    -- INJECTOR AND OUTPUT
    -- payload flits in flight
    retire := false;
    for i: 1..FLIGHTS do
      if i <= flights then
        flight[i].age := flight[i].age + 1;
        if flight[i].age >= 4 + flight[i].wait & flight[i].injected < 4 then
          if flight[i].injected = 0 then
            if slot_kind != IDLE then
              error "a reserved slot overlaps another slot";
            end;
            slot_kind := PAYLOAD;
            slot_injected := 0;
            slot_seq_odd := flight[i].seq_odd;
          end;
          if flight[i].injected < 3 then
            if !buffer[flight[i].injected] then
              error "flit buffer beat missing at the slot";
            end;
            buffer[flight[i].injected] := false;
          else
            if !parity_last then
              error "beat 3 not at the parity output at the slot";
            end;
            parity_last := false;
          end;
          access(bank_used, bank_of(flight[i].injected, flight[i].seq_odd));
          flight[i].injected := flight[i].injected + 1;
          slot_injected := slot_injected + 1;
        elsif flight[i].injected = 4 then
          if flight[i].age > BUDGET then
            error "beat 3 launched after the latency budget";
          end;
          retire := true;
        end;
      end;
    end;
    if retire then
      for i: 1..FLIGHTS do
        if i < flights then
          flight[i] := flight[i + 1];
        end;
      end;
      undefine flight[flights];
      flights := flights - 1;
      for i: 1..QUEUE do
        if i <= queued then
          if queue[i].target > 0 then
            queue[i].target := queue[i].target - 1;
          end;
        end;
      end;
    end;

    -- A NAK NOP whose NAK an ACK request withdrew in the edge of its choice is cancelled. It has taken its start
    -- cycle and injects nothing.
    if nak_starting then
      if NAK_CANCEL & naks_queued = 0 then
        slot_kind := IDLE;
      else
        pop_nak();
      end;
    end;

    -- replay and NOP slots, a replay reads each beat one edge ahead
    if slot_kind = REPLAY | slot_kind = NOP_NAK | slot_kind = NOP_ACK then
      if slot_kind = REPLAY & slot_injected < 3 then
        access(bank_used, bank_of(slot_injected + 1, slot_seq_odd));
      end;
      slot_injected := slot_injected + 1;
    end;
    if slot_injected = 4 then
      slot_kind := IDLE;
      slot_injected := 0;
      undefine slot_seq_odd;
    end;
    if start_kind != IDLE then
      if slot_kind != IDLE then
        error "a replay or NOP slot overlaps another slot";
      end;
      slot_kind := start_kind;
      slot_injected := 0;
      if start_kind = REPLAY then
        slot_seq_odd := start_seq_odd;
        access(bank_used, bank_of(0, slot_seq_odd));
      end;
      ack_due := false;
    end;

    -- ENCODER PIPELINE
    leaving := pipe[4];
    for s: 1..4 do
      pipe[5 - s] := pipe[4 - s];
    end;
    pipe[0].valid := built;
    if built then
      pipe[0].beat := built_beat;
    else
      undefine pipe[0].beat;
    end;
    if leaving.valid then
      if leaving.beat < 3 then
        if buffer[leaving.beat] then
          error "flit buffer entry overwritten";
        end;
        buffer[leaving.beat] := true;
      else
        if parity_last then
          error "parity 2 register overwritten";
        end;
        parity_last := true;
      end;
    end;

    -- HOST BEAT AND RESERVATION
    stock := stock_after;
    next_beat := beat_after;
    if accept then
      stock := stock + HOST_WORDS;
      if completes then
        flights := flights + 1;
        flight[flights].age := 0;
        flight[flights].wait := wait;
        flight[flights].seq_odd := payload_seq_odd;
        flight[flights].injected := 0;
        if !BANK_BY_BEAT then
          payload_seq_odd := !payload_seq_odd;
        end;
        ack_due := false;
      end;
    end;

    -- LINK MESSAGES
    if message = 1 then
      push_replay(0, false);
    elsif message = 2 then
      push_replay(0, true);
    elsif message = 3 then
      if flights > 0 then
        push_replay(flights, flight[flights].seq_odd);
      end;
    elsif message = 4 | message = 6 then
      request_ack(message = 4);
      ack_due := true;
    elsif message = 5 then
      request_nak();
    end;
  end;
end;
