-- Replay protocol of two link ends, at message level

-- SIZES
const
  SEQ_MOD: 8;                           -- sequence numbers modulo 8, as 10 bits modulo 1024
  WINDOW: 2;                            -- unacknowledged flits at most, as 128
  TAG_MOD: 16;                          -- sequence number with one more bit, seen only by the checks
  QUEUE: 1;                             -- replay queue entries, as 4
  CHANNEL: 1;                           -- flits in flight in one direction
  FAULTS: 1;                            -- lost or uncorrectable flits in a row in one direction
  PAYLOAD_FAULTS: true;                 -- payload flits may be lost, else only NOP flits
  TABLE: 1;                             -- NAK table entries of end 0, as 8

-- FIXES UNDER TEST
  ACK_REFRESH: true;                    -- a replayed flit carries the current ACK
  NAK_IN_NOP: true;                     -- a selective NAK travels only in a NOP flit, else also in a payload flit
  REPLAY_TIMER: true;                   -- the oldest unacknowledged flit is replayed on a time-out
  TABLE_RETIRE: true;                   -- a partner ACK retires the NAK table entries it covers
  STRICT_MESSAGES: true;                -- an ACK or NAK that no state expects is an error, else ignored

-- FINDINGS SHOWN
  MISSED_IS_ERROR: false;               -- a flit made uncorrectable and acknowledged without a NAK is an error

-- End 0 is our block. It injects, so only end 0 keeps a NAK table, and "flit uncorrectable" on its
-- channel stands for a flit that it made uncorrectable. "flit lost" stands for any other flit that is
-- not good or not seen, for example while the receiver is out of lock.

-- Every number of the flit stream that end n sends is kept relative to end n's oldest
-- unacknowledged flit, and all of them move down when that flit is released. This removes the
-- absolute position of each stream from the state and keeps every modulo-8 alias.

type
  end_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  tag_t: 0..TAG_MOD-1;
  count_t: 0..WINDOW;
  offset_t: 0..WINDOW-1;
  kind_t: enum { PAYLOAD, NOP };

  flit_t: record
    kind: kind_t;
    tag: tag_t;                         -- payload only, sequence number is tag mod SEQ_MOD
    ackv: boolean;
    ack: seq_t;
    nakv: boolean;
    nak: seq_t;
  end;

  stored_dlp_t: record
    valid: boolean;
    ack: seq_t;
    nakv: boolean;
    nak: seq_t;
  end;

  end_state_t: record
    -- transmitter
    outstanding: count_t;
    history: array [offset_t] of stored_dlp_t;
    queue: array [0..QUEUE-1] of offset_t;
    queued: 0..QUEUE;
    host_active: boolean;

    -- link monitor
    expected_tag: tag_t;
    received: array [1..WINDOW-1] of boolean;
    nak_sent: boolean;
    ack_valid: boolean;
    ack_due: boolean;
    nak_due: boolean;
    nak_seq: seq_t;
  end;

  table_entry_t: record
    offset: offset_t;
    naked: boolean;
  end;

  channel_t: record
    flits: array [0..CHANNEL-1] of flit_t;
    count: 0..CHANNEL;
    faults: 0..FAULTS;
  end;

var
  link_end: array [end_t] of end_state_t;
  channel: array [end_t] of channel_t;  -- channel[n] carries the flits that end n sends
  table: array [0..TABLE-1] of table_entry_t;  -- oldest first
  held: 0..TABLE;

-- SEQUENCE ARITHMETIC
function seq_of(tag: tag_t): seq_t;
begin
  return tag % SEQ_MOD;
end;

function seq_distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function tag_distance(origin: tag_t; target: tag_t): tag_t;
begin
  return (target + TAG_MOD - origin) % TAG_MOD;
end;

function seq_down(value: seq_t; step: count_t): seq_t;
begin
  return (value + SEQ_MOD - step) % SEQ_MOD;
end;

function tag_down(value: tag_t; step: count_t): tag_t;
begin
  return (value + TAG_MOD - step) % TAG_MOD;
end;

function outstanding_has(n: end_t; s: seq_t): boolean;
begin
  return s < link_end[n].outstanding;
end;

function current_ack(n: end_t): seq_t;
begin
  return seq_of(tag_down(link_end[n].expected_tag, 1));
end;

function is_queued(n: end_t; s: offset_t): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < link_end[n].queued then
      if link_end[n].queue[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- QUEUES
procedure enqueue_replay(n: end_t; s: offset_t);
begin
  if !is_queued(n, s) & link_end[n].queued < QUEUE then
    link_end[n].queue[link_end[n].queued] := s;
    link_end[n].queued := link_end[n].queued + 1;
  end;
end;

procedure pop_replay(n: end_t);
begin
  for i: 0..QUEUE-1 do
    if i + 1 < link_end[n].queued then
      link_end[n].queue[i] := link_end[n].queue[i + 1];
    end;
  end;
  link_end[n].queued := link_end[n].queued - 1;
  undefine link_end[n].queue[link_end[n].queued];
end;

procedure send(n: end_t; flit: flit_t);
begin
  channel[n].flits[channel[n].count] := flit;
  channel[n].count := channel[n].count + 1;
end;

procedure pop_flit(n: end_t);
begin
  for i: 0..CHANNEL-1 do
    if i + 1 < channel[n].count then
      channel[n].flits[i] := channel[n].flits[i + 1];
    end;
  end;
  channel[n].count := channel[n].count - 1;
  undefine channel[n].flits[channel[n].count];
end;

procedure stamp_ack(n: end_t; var flit: flit_t);
begin
  flit.ackv := link_end[n].ack_valid;
  if link_end[n].ack_valid then
    flit.ack := current_ack(n);
  end;
end;

-- NAK TABLE OF END 0
procedure drop_entry(index: 0..TABLE-1);
begin
  for i: 0..TABLE-1 do
    if i >= index & i + 1 < held then
      table[i] := table[i + 1];
    end;
  end;
  held := held - 1;
  undefine table[held];
end;

procedure record_loss(s: offset_t);
begin
  for i: 0..TABLE-1 do
    if i < held then
      if table[i].offset = s then
        drop_entry(i);
      end;
    end;
  end;
  if held = TABLE then
    drop_entry(0);
  end;
  table[held].offset := s;
  table[held].naked := false;
  held := held + 1;
end;

-- Covered entries are retired oldest first, so the loop restarts after each one
procedure table_ack(ack: seq_t);
var covered: boolean;
begin
  covered := true;
  while covered do
    covered := false;
    for i: 0..TABLE-1 do
      if !covered & i < held then
        if seq_distance(table[i].offset, ack) < WINDOW then
          if MISSED_IS_ERROR & !table[i].naked then
            error "a flit made uncorrectable is acknowledged without a NAK";
          end;
          drop_entry(i);
          covered := true;
        end;
      end;
    end;
  end;
end;

procedure table_nak(s: seq_t);
begin
  for i: 0..TABLE-1 do
    if i < held then
      if table[i].offset = s then
        table[i].naked := true;
      end;
    end;
  end;
end;

-- RELEASE
-- End n releases its oldest flits, so every number of its stream moves down by released.
-- Entries released by the ACK leave the replay queue, so that no stale entry can alias a later flit.
procedure release(n: end_t; released: count_t);
var kept: 0..QUEUE;
    partner: end_t;
begin
  partner := 1 - n;

  -- history and replay queue of end n
  for i: 0..WINDOW-1 do
    if i + released < link_end[n].outstanding then
      link_end[n].history[i] := link_end[n].history[i + released];
    else
      undefine link_end[n].history[i];
    end;
  end;
  kept := 0;
  for i: 0..QUEUE-1 do
    if i < link_end[n].queued then
      if link_end[n].queue[i] >= released then
        link_end[n].queue[kept] := link_end[n].queue[i] - released;
        kept := kept + 1;
      end;
    end;
  end;
  link_end[n].queued := kept;
  for i: 0..QUEUE-1 do
    if i >= kept then
      undefine link_end[n].queue[i];
    end;
  end;
  link_end[n].outstanding := link_end[n].outstanding - released;

  -- NAK table entries, which the partner ACK has retired before
  if n = 0 then
    for i: 0..TABLE-1 do
      if i < held then
        if table[i].offset >= released then
          table[i].offset := table[i].offset - released;
        end;
      end;
    end;
  end;

  -- payload flits of end n in flight
  for i: 0..CHANNEL-1 do
    if i < channel[n].count then
      if channel[n].flits[i].kind = PAYLOAD then
        channel[n].flits[i].tag := tag_down(channel[n].flits[i].tag, released);
      end;
    end;
  end;

  -- the partner's view of the stream
  link_end[partner].expected_tag := tag_down(link_end[partner].expected_tag, released);
  if link_end[partner].nak_due then
    link_end[partner].nak_seq := seq_down(link_end[partner].nak_seq, released);
  end;
  for i: 0..WINDOW-1 do
    if i < link_end[partner].outstanding then
      if !ACK_REFRESH then
        if link_end[partner].history[i].valid then
          link_end[partner].history[i].ack := seq_down(link_end[partner].history[i].ack, released);
        end;
      end;
      if !NAK_IN_NOP then
        if link_end[partner].history[i].nakv then
          link_end[partner].history[i].nak := seq_down(link_end[partner].history[i].nak, released);
        end;
      end;
    end;
  end;
  for i: 0..CHANNEL-1 do
    if i < channel[partner].count then
      if channel[partner].flits[i].ackv then
        channel[partner].flits[i].ack := seq_down(channel[partner].flits[i].ack, released);
      end;
      if channel[partner].flits[i].nakv then
        channel[partner].flits[i].nak := seq_down(channel[partner].flits[i].nak, released);
      end;
    end;
  end;
end;

-- LINK MONITOR
procedure ask_nak(n: end_t);
begin
  if !link_end[n].nak_sent then
    link_end[n].nak_due := true;
    link_end[n].nak_seq := seq_of(link_end[n].expected_tag);
    link_end[n].nak_sent := true;
  end;
end;

procedure shift_received(n: end_t);
begin
  for i: 1..WINDOW-1 do
    if i + 1 < WINDOW then
      link_end[n].received[i] := link_end[n].received[i + 1];
    end;
  end;
  link_end[n].received[WINDOW-1] := false;
end;

-- Step past the expected flit and every flit already marked after it
procedure advance_expected(n: end_t);
var marked: boolean;
begin
  marked := true;
  while marked do
    link_end[n].expected_tag := (link_end[n].expected_tag + 1) % TAG_MOD;
    marked := link_end[n].received[1];
    shift_received(n);
  end;
end;

procedure receive_payload(n: end_t; tag: tag_t);
var distance: seq_t;
begin
  distance := seq_distance(seq_of(link_end[n].expected_tag), seq_of(tag));
  if distance = 0 then
    if tag != link_end[n].expected_tag then
      error "payload delivered out of order";
    end;
    advance_expected(n);
    link_end[n].ack_valid := true;
    link_end[n].ack_due := true;
    link_end[n].nak_sent := false;
    if link_end[n].nak_due then
      undefine link_end[n].nak_seq;
      link_end[n].nak_due := false;
    end;
  elsif distance < WINDOW then
    if tag != (link_end[n].expected_tag + distance) % TAG_MOD then
      error "payload marked ahead is not the flit of that number";
    end;
    link_end[n].received[distance] := true;
    ask_nak(n);
  else
    if tag_distance(tag, link_end[n].expected_tag) = 0 | tag_distance(tag, link_end[n].expected_tag) > WINDOW then
      error "payload taken as a duplicate is not an old flit";
    end;
    link_end[n].ack_due := true;
  end;
end;

-- TRANSMITTER, PARTNER ACK AND NAK
procedure receive_good(n: end_t; flit: flit_t);
var nak: seq_t;
    nakv: boolean;
begin
  nakv := false;
  if flit.kind = NOP | !NAK_IN_NOP then
    nakv := flit.nakv;
    if nakv then
      nak := flit.nak;
    end;
  end;

  -- Unexpected messages. The partner's ACKs never go back, and it NAKs only the number it expects.
  if STRICT_MESSAGES then
    if flit.ackv then
      if !outstanding_has(n, flit.ack) & flit.ack != SEQ_MOD - 1 then
        error "an ACK is neither the last one nor inside the window";
      end;
    end;
    if nakv then
      if nak > link_end[n].outstanding then
        error "a NAK names a flit that is neither outstanding nor the next";
      end;
    end;
  end;

  -- ACK first, then the NAK against the new range
  if flit.ackv then
    if n = 0 & TABLE_RETIRE then
      table_ack(flit.ack);
    end;
    if outstanding_has(n, flit.ack) then
      if nakv then
        nak := seq_down(nak, flit.ack + 1);
      end;
      release(n, flit.ack + 1);
    end;
  end;
  if nakv then
    if n = 0 then
      table_nak(nak);
    end;
    if outstanding_has(n, nak) then
      enqueue_replay(n, nak);
    end;
  end;

  if flit.kind = PAYLOAD then
    receive_payload(n, flit.tag);
  end;
end;

-- INITIAL STATE
startstate "reset"
begin
  for n: end_t do
    link_end[n].outstanding := 0;
    undefine link_end[n].history;
    undefine link_end[n].queue;
    link_end[n].queued := 0;
    link_end[n].host_active := true;
    link_end[n].expected_tag := 0;
    for i: 1..WINDOW-1 do
      link_end[n].received[i] := false;
    end;
    link_end[n].nak_sent := false;
    link_end[n].ack_valid := false;
    link_end[n].ack_due := false;
    link_end[n].nak_due := false;
    undefine link_end[n].nak_seq;
    undefine channel[n].flits;
    channel[n].count := 0;
    channel[n].faults := 0;
  end;
  undefine table;
  held := 0;
end;

-- RULES OF ONE END
ruleset n: end_t do

  -- Priority 1, a replay
  rule "send replay"
    link_end[n].queued > 0 & channel[n].count < CHANNEL
  ==>
  var flit: flit_t;
      s: offset_t;
  begin
    undefine flit;
    s := link_end[n].queue[0];
    pop_replay(n);
    flit.kind := PAYLOAD;
    flit.tag := s;
    flit.nakv := false;
    if !NAK_IN_NOP then
      flit.nakv := link_end[n].history[s].nakv;
      if flit.nakv then
        flit.nak := link_end[n].history[s].nak;
      end;
    end;
    if ACK_REFRESH then
      stamp_ack(n, flit);
      link_end[n].ack_due := false;
    else
      flit.ackv := link_end[n].history[s].valid;
      if flit.ackv then
        flit.ack := link_end[n].history[s].ack;
      end;
    end;
    send(n, flit);
  end;

  -- Priority 2, a NOP with a selective NAK
  rule "send NAK NOP"
    link_end[n].queued = 0 & link_end[n].nak_due & channel[n].count < CHANNEL
  ==>
  var flit: flit_t;
  begin
    undefine flit;
    flit.kind := NOP;
    stamp_ack(n, flit);
    flit.nakv := true;
    flit.nak := link_end[n].nak_seq;
    link_end[n].nak_due := false;
    undefine link_end[n].nak_seq;
    link_end[n].ack_due := false;
    send(n, flit);
  end;

  -- Priority 3, a new payload flit
  rule "send payload"
    link_end[n].queued = 0 & (!link_end[n].nak_due | !NAK_IN_NOP) & link_end[n].host_active &
    link_end[n].outstanding < WINDOW & channel[n].count < CHANNEL
  ==>
  var flit: flit_t;
  begin
    undefine flit;
    flit.kind := PAYLOAD;
    flit.tag := link_end[n].outstanding;
    flit.nakv := false;
    if !NAK_IN_NOP & link_end[n].nak_due then
      flit.nakv := true;
      flit.nak := link_end[n].nak_seq;
      link_end[n].nak_due := false;
      undefine link_end[n].nak_seq;
    end;
    if !NAK_IN_NOP then
      link_end[n].history[link_end[n].outstanding].nakv := flit.nakv;
      if flit.nakv then
        link_end[n].history[link_end[n].outstanding].nak := flit.nak;
      end;
    end;
    stamp_ack(n, flit);
    if !ACK_REFRESH then
      link_end[n].history[link_end[n].outstanding].valid := flit.ackv;
      if flit.ackv then
        link_end[n].history[link_end[n].outstanding].ack := flit.ack;
      end;
    end;
    link_end[n].outstanding := link_end[n].outstanding + 1;
    link_end[n].ack_due := false;
    send(n, flit);
  end;

  -- Priority 4, a NOP with the ACK
  rule "send ACK NOP"
    link_end[n].queued = 0 & !link_end[n].nak_due & link_end[n].ack_due & channel[n].count < CHANNEL
  ==>
  var flit: flit_t;
  begin
    undefine flit;
    flit.kind := NOP;
    stamp_ack(n, flit);
    flit.nakv := false;
    link_end[n].ack_due := false;
    send(n, flit);
  end;

  -- The host may stop for good, so that a side can wait on ACK NOPs alone
  rule "host stops"
    link_end[n].host_active
  ==>
  begin
    link_end[n].host_active := false;
  end;

  -- A time-out may come at any time while flits are unacknowledged
  rule "replay timer"
    REPLAY_TIMER & link_end[n].outstanding > 0 & !is_queued(n, 0) & link_end[n].queued < QUEUE
  ==>
  begin
    enqueue_replay(n, 0);
  end;

  -- End n takes the head of the partner's channel
  rule "receive good flit"
    channel[1 - n].count > 0
  ==>
  var flit: flit_t;
  begin
    flit := channel[1 - n].flits[0];
    pop_flit(1 - n);
    channel[1 - n].faults := 0;
    receive_good(n, flit);
  end;

  rule "flit lost"
    channel[1 - n].count > 0 & channel[1 - n].faults < FAULTS &
    (PAYLOAD_FAULTS | channel[1 - n].flits[0].kind = NOP)
  ==>
  begin
    pop_flit(1 - n);
    channel[1 - n].faults := channel[1 - n].faults + 1;
  end;

  -- End 0 records a payload flit that it made uncorrectable, if the flit is still outstanding
  rule "flit uncorrectable"
    channel[1 - n].count > 0 & channel[1 - n].faults < FAULTS &
    (PAYLOAD_FAULTS | channel[1 - n].flits[0].kind = NOP)
  ==>
  begin
    if n = 1 & channel[0].flits[0].kind = PAYLOAD then
      if channel[0].flits[0].tag < link_end[0].outstanding then
        record_loss(channel[0].flits[0].tag);
      end;
    end;
    pop_flit(1 - n);
    channel[1 - n].faults := channel[1 - n].faults + 1;
    ask_nak(n);
  end;

end;

-- With both windows and channels empty a link may rest, which is no deadlock
rule "link at rest"
  link_end[0].outstanding = 0 & link_end[1].outstanding = 0 & channel[0].count = 0 & channel[1].count = 0
==>
begin
end;

-- CHECKS

-- Ownership, the partner's expected number lies between our oldest unacknowledged flit and the next
invariant "a flit is released only when the partner holds it"
  forall n: end_t do
    link_end[1 - n].expected_tag <= link_end[n].outstanding
  end;

-- Ownership of the NAK table, every entry is a flit still outstanding
invariant "the NAK table holds only outstanding flits"
  forall i: 0..TABLE-1 do
    i < held -> table[i].offset < link_end[0].outstanding
  end;

-- Progress, from every state both windows can still drain
liveness "both windows drain"
  link_end[0].outstanding = 0 & link_end[1].outstanding = 0;
