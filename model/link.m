-- port 0 sends frames, port 1 receives them and returns ACK, NAK and CREDIT.
-- BREAK selects a deliberately wrong rule for the negative checks:
--   1 rebase sets the debit to 0 and ignores the replay buffer
--   2 queued ACK and NAK survive a rebase
--   3 a NAK rewinds even when its frame was already sent again
--   4 ALIGN is sent before a TRAIN with the own proposal went out
--   5 the reset flag clears only on CREDIT, not on the first valid block
--   6 a lane locks after a map hold has run out
--   7 no map hold, a narrow mask is proposed at once
--   8 round 0 comes round again, so a reset can restart the round in progress
-- RESET_IN_TRAINING lets a core reset fall anywhere, training included, and
-- ROUNDS adds training round numbers to TRAIN (CE7). To cut the round runs
-- below the time limit, LINE_ERRORS 0 keeps the line free of errors, and
-- OTHER_EVENTS chooses the disturbances besides the core reset: 1 lane loss
-- of port 0, 2 lane loss of port 1, 4 retrain write, 8 lanes still locking
-- at the start, or a sum of them.

const
  BREAK: 0;
  PROGRESS: 0;
  RESET_IN_TRAINING: 0;
  ROUNDS: 0;
  LINE_ERRORS: 1;
  OTHER_EVENTS: 15;

  NUM_VL: 1;
  VL_LINES: 2;
  REPLAY_LINES: 2;
  MAX_LEN: 1;
  SEQ_MOD: 4;
  DUP_WINDOW: 2;
  GRANT_MOD: 4;
  ID_MOD: 5;
  CHANNEL_DEPTH: 1;
  MAX_REWINDS: 2;

  EVENTS: 1;

type
  side_t: 0..1;
  vl_t: 0..NUM_VL-1;
  seq_t: 0..SEQ_MOD-1;
  len_t: 1..MAX_LEN;
  id_t: 0..ID_MOD-1;
  grant_t: 0..GRANT_MOD-1;
  lines_t: 0..VL_LINES;
  index_t: 0..REPLAY_LINES;
  width_t: enum {NONE, HALF, FULL};
  -- A copy of a side's round number is 0 for the side's current round, 1 for
  -- an earlier round 0 (the first after a reset) and 2 for another earlier
  -- round. Rounds 1 to 7 are taken to be far enough apart not to meet.
  round_t: 0..2;
  kind_t: enum {FRAME, ACK, NAK, CREDIT, TRAIN, ALIGN};

  message_t: record
    kind: kind_t;
    vl: vl_t;
    seq: seq_t;
    len: len_t;
    id: id_t;
    good: boolean;
    grant: grant_t;
    map: width_t;
    flag: boolean;
    mask: width_t;
    round: round_t;
    echo: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH-1] of message_t;
  end;

  control_t: record
    up: boolean;
    align_sent: boolean;
    aligned: boolean;
    proposal_sent: boolean;
    own_map: width_t;
    partner_map: width_t;
    maps_held: boolean;
    locking: boolean;
    partner_mask: width_t;
    partner_round: round_t;
    echoed: boolean;
    echo_sent: boolean;
    first_round: boolean;
    active: width_t;
    reset_flag: boolean;
    flag_sent: boolean;
    flag_received: boolean;
    frames_allowed: boolean;
    credit_queued: array [vl_t] of boolean;
  end;

  entry_t: record
    vl: vl_t;
    len: len_t;
    id: id_t;
    resent: boolean;
    sends: 0..2;
  end;

  sender_t: record
    count: index_t;
    lines: index_t;
    entry: array [0..REPLAY_LINES-1] of entry_t;
    oldest: seq_t;
    next_send: index_t;
    sent: index_t;
    rewinds: 0..MAX_REWINDS;
    debit: array [vl_t] of grant_t;
    last_grant: array [vl_t] of grant_t;
    next_id: array [vl_t] of id_t;
  end;

  receiver_t: record
    expected: seq_t;
    nak_sent: boolean;
    used: array [vl_t] of lines_t;
    grant: array [vl_t] of grant_t;
    ack_queue: seq_t;
    nak_queue: seq_t;
  end;

var
  link: array [side_t] of control_t;
  channel: array [side_t] of channel_t;
  tx: sender_t;
  rx: receiver_t;

  accepted_next: array [vl_t] of id_t;
  lost: array [vl_t] of array [id_t] of boolean;
  clean: boolean;
  first_round: boolean;
  events: 0..EVENTS;

-- common functions

function credit(v: vl_t): grant_t;
begin
  return (tx.last_grant[v] - tx.debit[v] + GRANT_MOD) % GRANT_MOD;
end;

function narrower(a: width_t; b: width_t): width_t;
begin
  if a = NONE | b = NONE then return NONE; endif;
  if a = HALF | b = HALF then return HALF; endif;
  return FULL;
end;

function proposal(s: side_t): width_t;
var widest: width_t;
begin
  widest := narrower(link[s].own_map, link[s].partner_map);
  if widest = FULL | link[s].maps_held | BREAK = 7 then return widest; endif;
  return NONE;
end;

function covers(row: width_t; mask: width_t): boolean;
begin
  return mask != NONE & (row = FULL | row = mask);
end;

procedure spoil();
begin
  clean := false;
  for i: 0..REPLAY_LINES-1 do
    if i < tx.count then tx.entry[i].sends := 0; endif;
  end;
end;

function quiet(): boolean;
begin
  return channel[0].count = 0 & channel[1].count = 0;
end;

function settled(): boolean;
begin
  for c: side_t do
    for i: 0..CHANNEL_DEPTH-1 do
      if i < channel[c].count then
        if channel[c].slot[i].kind = TRAIN | channel[c].slot[i].kind = ALIGN then return false; endif;
      endif;
    end;
  end;
  return link[0].up & link[1].up;
end;

function room(c: side_t): boolean;
begin
  return channel[c].count < CHANNEL_DEPTH;
end;

procedure push(c: side_t; m: message_t);
begin
  assert channel[c].count < CHANNEL_DEPTH "push into a full channel";
  channel[c].slot[channel[c].count] := m;
  channel[c].count := channel[c].count + 1;
end;

procedure pop(c: side_t);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < CHANNEL_DEPTH then
      channel[c].slot[i] := channel[c].slot[i+1];
    endif;
  end;
  undefine channel[c].slot[CHANNEL_DEPTH-1];
  channel[c].count := channel[c].count - 1;
end;

procedure send_control(c: side_t; k: kind_t; seq: seq_t);
var m: message_t;
begin
  undefine m;
  m.kind := k;
  m.seq := seq;
  push(c, m);
end;

function replay_lines(v: vl_t): index_t;
var n: index_t;
begin
  n := 0;
  for i: 0..REPLAY_LINES-1 do
    if i < tx.count then
      if tx.entry[i].vl = v then n := n + tx.entry[i].len; endif;
    endif;
  end;
  return n;
end;

function in_flight(v: vl_t): boolean;
begin
  if replay_lines(v) > 0 then return true; endif;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[0].count then
      if channel[0].slot[i].kind = FRAME & channel[0].slot[i].vl = v then return true; endif;
    endif;
  end;
  return false;
end;

-- sender replay buffer

procedure release(n: index_t);
begin
  for k: 1..REPLAY_LINES do
    if k <= n then
      tx.lines := tx.lines - tx.entry[0].len;
      for i: 0..REPLAY_LINES-2 do
        tx.entry[i] := tx.entry[i+1];
      end;
      undefine tx.entry[REPLAY_LINES-1];
      tx.count := tx.count - 1;
      tx.oldest := (tx.oldest + 1) % SEQ_MOD;
      if tx.next_send > 0 then tx.next_send := tx.next_send - 1; endif;
      tx.sent := tx.sent - 1;
    endif;
  end;
  if n > 0 then tx.rewinds := 0; endif;
end;

procedure rewind();
begin
  tx.next_send := 0;
  for i: 0..REPLAY_LINES-1 do
    if i < tx.count then tx.entry[i].resent := false; endif;
  end;
end;

-- every copy of side s's round number, from current to earlier
procedure age_rounds(s: side_t);
var earlier: round_t;
begin
  if ROUNDS = 0 then return; endif;
  earlier := 2;
  if link[s].first_round then earlier := 1; endif;
  if !isundefined(link[1-s].partner_round) then
    if link[1-s].partner_round = 0 then link[1-s].partner_round := earlier; endif;
  endif;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[s].count then
      if channel[s].slot[i].kind = TRAIN then
        if channel[s].slot[i].round = 0 then channel[s].slot[i].round := earlier; endif;
      endif;
    endif;
    if i < channel[1-s].count then
      if channel[1-s].slot[i].kind = TRAIN then channel[1-s].slot[i].echo := false; endif;
    endif;
  end;
  link[s].first_round := false;
end;

-- A side that is up sends no TRAIN, so once no copy of its round is left, the
-- round's number can no longer matter and is taken as not round 0.
procedure drop_first_round(s: side_t);
begin
  if !link[s].up | !link[s].first_round then return; endif;
  if !isundefined(link[1-s].partner_round) then
    if link[1-s].partner_round = 0 then return; endif;
  endif;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[s].count then
      if channel[s].slot[i].kind = TRAIN then return; endif;
    endif;
  end;
  link[s].first_round := false;
end;

procedure cut(s: side_t);
begin
  age_rounds(s);
  undefine link[s].partner_round;
  link[s].echoed := false;
  link[s].echo_sent := false;
  link[s].up := false;
  link[s].align_sent := false;
  link[s].aligned := false;
  link[s].proposal_sent := false;
  link[s].partner_map := NONE;
  link[s].partner_mask := NONE;
  link[s].maps_held := false;
  link[s].frames_allowed := false;
  undefine link[s].active;
  link[s].flag_sent := false;
  link[s].flag_received := false;
  first_round := false;
  if s = 0 then spoil(); endif;
end;

procedure counted_rewind();
begin
  rewind();
  if tx.rewinds + 1 = MAX_REWINDS then
    tx.rewinds := 0;
    cut(0);
  else
    tx.rewinds := tx.rewinds + 1;
  endif;
end;

-- link-up and rebase

procedure link_start(s: side_t);
var rebase: boolean;
begin
  rebase := link[s].flag_sent | link[s].flag_received;
  link[s].up := true;
  if link[1-s].up then first_round := false; endif;
  link[s].flag_sent := false;
  link[s].flag_received := false;
  link[s].proposal_sent := false;
  link[s].partner_map := NONE;
  link[s].partner_mask := NONE;
  undefine link[s].partner_round;
  link[s].echoed := false;
  link[s].echo_sent := false;
  link[s].maps_held := false;
  link[s].frames_allowed := false;
  for v: vl_t do link[s].credit_queued[v] := true; end;

  if s = 0 then
    rewind();
    for i: 0..REPLAY_LINES-1 do
      if i < tx.count then tx.entry[i].sends := 0; endif;
    end;
    clean := true;
    if rebase then
      tx.oldest := 0;
      for v: vl_t do
        if BREAK = 1 then
          tx.debit[v] := 0;
        else
          tx.debit[v] := replay_lines(v);
        endif;
        tx.last_grant[v] := tx.debit[v];
      end;
    endif;
  else
    if rebase then
      rx.expected := 0;
      rx.nak_sent := false;
      for v: vl_t do
        rx.grant[v] := VL_LINES - rx.used[v];
      end;
      if BREAK != 2 then
        undefine rx.ack_queue;
        undefine rx.nak_queue;
      endif;
    endif;
  endif;
end;

procedure try_link_up(s: side_t);
begin
  if !link[s].up & link[s].align_sent & link[s].aligned then
    link_start(s);
  endif;
end;

-- Ghost frame numbers only matter relative to the next one expected, so
-- they are rotated to keep that one at 0. This cuts the state count by ID_MOD.
procedure rotate_ids(v: vl_t);
var d: id_t;
var old: array [id_t] of boolean;
begin
  d := accepted_next[v];
  old := lost[v];
  for i: id_t do lost[v][i] := old[(i + d) % ID_MOD]; end;
  accepted_next[v] := 0;
  tx.next_id[v] := (tx.next_id[v] - d + ID_MOD) % ID_MOD;
  for i: 0..REPLAY_LINES-1 do
    if i < tx.count then
      if tx.entry[i].vl = v then
        tx.entry[i].id := (tx.entry[i].id - d + ID_MOD) % ID_MOD;
      endif;
    endif;
  end;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[0].count then
      if channel[0].slot[i].kind = FRAME & channel[0].slot[i].vl = v then
        channel[0].slot[i].id := (channel[0].slot[i].id - d + ID_MOD) % ID_MOD;
      endif;
    endif;
  end;
end;

-- core reset

-- The reset starts the round number again at 0, so the partner's copies of
-- an earlier round 0 stand for the current round again. BREAK 8 numbers
-- rounds modulo 8 from 0, and the round at the reset can then be a round 0.
procedure core_reset(s: side_t);
begin
  if BREAK = 8 then link[s].first_round := true; endif;
  cut(s);
  if !isundefined(link[1-s].partner_round) then
    if link[1-s].partner_round = 1 then link[1-s].partner_round := 0; endif;
  endif;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[s].count & ROUNDS = 1 then
      if channel[s].slot[i].kind = TRAIN then
        if channel[s].slot[i].round = 1 then channel[s].slot[i].round := 0; endif;
      endif;
    endif;
  end;
  link[s].first_round := ROUNDS = 1;
  link[s].reset_flag := true;
  for v: vl_t do link[s].credit_queued[v] := false; end;

  -- The reset is held for at least 100 ns, longer than the partner's transmit
  -- FIFO, the line and the own deskew buffer take to drain, so every block in
  -- flight towards this side is discarded.
  channel[1-s].count := 0;
  undefine channel[1-s].slot;

  if s = 0 then
    for i: 0..REPLAY_LINES-1 do
      if i < tx.count then lost[tx.entry[i].vl][tx.entry[i].id] := true; endif;
    end;
    tx.count := 0;
    tx.lines := 0;
    undefine tx.entry;
    tx.oldest := 0;
    tx.next_send := 0;
    tx.sent := 0;
    tx.rewinds := 0;
    for v: vl_t do
      tx.debit[v] := 0;
      tx.last_grant[v] := 0;
    end;
  else
    -- The sender replays what it still holds, from its oldest frame of each
    -- VL. An ACK already on the line can still release some of them, and
    -- those are lost.
    for v: vl_t do
      accepted_next[v] := tx.next_id[v];
      for i: 0..REPLAY_LINES-1 do
        if REPLAY_LINES - 1 - i < tx.count then
          if tx.entry[REPLAY_LINES-1-i].vl = v then
            accepted_next[v] := tx.entry[REPLAY_LINES-1-i].id;
            lost[v][tx.entry[REPLAY_LINES-1-i].id] := true;
          endif;
        endif;
      end;
      rotate_ids(v);
    end;
    rx.expected := 0;
    rx.nak_sent := false;
    for v: vl_t do
      rx.used[v] := 0;
      rx.grant[v] := VL_LINES;
    end;
    undefine rx.ack_queue;
    undefine rx.nak_queue;
  endif;
end;

-- Once the run's disturbance is spent no reset can follow, so an earlier
-- round 0 is like any other earlier round.
procedure spend_event();
begin
  events := events - 1;
  if events = 0 & ROUNDS = 1 then
    for s: side_t do
      link[s].first_round := false;
      if !isundefined(link[s].partner_round) then
        if link[s].partner_round = 1 then link[s].partner_round := 2; endif;
      endif;
      for i: 0..CHANNEL_DEPTH-1 do
        if i < channel[s].count then
          if channel[s].slot[i].kind = TRAIN then
            if channel[s].slot[i].round = 1 then channel[s].slot[i].round := 2; endif;
          endif;
        endif;
      end;
    end;
  endif;
end;

-- receiver frame check

procedure accept(m: message_t);
begin
  if rx.used[m.vl] + m.len > VL_LINES then
    error "VL buffer line written while unread";
  endif;
  while accepted_next[m.vl] != m.id do
    if !lost[m.vl][accepted_next[m.vl]] then
      error "frame delivered out of order or twice";
    endif;
    lost[m.vl][accepted_next[m.vl]] := false;
    accepted_next[m.vl] := (accepted_next[m.vl] + 1) % ID_MOD;
  end;
  lost[m.vl][m.id] := false;
  accepted_next[m.vl] := (m.id + 1) % ID_MOD;
  rotate_ids(m.vl);
  rx.used[m.vl] := rx.used[m.vl] + m.len;
  rx.expected := (rx.expected + 1) % SEQ_MOD;
  rx.nak_sent := false;
  rx.ack_queue := m.seq;
  undefine rx.nak_queue;
end;

procedure queue_nak();
begin
  if !rx.nak_sent then
    rx.nak_queue := rx.expected;
    rx.nak_sent := true;
  endif;
end;

procedure receive_frame(m: message_t);
var behind: seq_t;
begin
  behind := (rx.expected - m.seq + SEQ_MOD) % SEQ_MOD;
  if m.seq = rx.expected then
    if m.good then
      accept(m);
    else
      queue_nak();
    endif;
  elsif behind <= DUP_WINDOW then
    rx.ack_queue := (rx.expected + SEQ_MOD - 1) % SEQ_MOD;
  else
    queue_nak();
  endif;
end;

-- sender ACK and NAK

procedure receive_ack(n: seq_t);
var distance: seq_t;
begin
  distance := (n - tx.oldest + SEQ_MOD) % SEQ_MOD;
  if distance < tx.sent then
    release(distance + 1);
  endif;
end;

procedure receive_nak(e: seq_t);
var distance: seq_t;
begin
  distance := (e - tx.oldest + SEQ_MOD) % SEQ_MOD;
  -- A NAK queued before the replay can arrive after the ACK of the same
  -- frame, because ACK and NAK are not ordered. It is dropped.
  if distance > tx.sent then
    return;
  endif;
  release(distance);
  if tx.count > 0 then
    if BREAK = 3 | !tx.entry[0].resent then
      counted_rewind();
    endif;
  endif;
end;

-- training messages

procedure receive_train(s: side_t; m: message_t);
var before: width_t;
begin
  if link[s].up then
    cut(s);
  endif;
  if !link[s].align_sent then
    before := proposal(s);
    if link[s].partner_map != m.map then link[s].maps_held := false; endif;
    link[s].partner_map := m.map;
    if proposal(s) != before then link[s].proposal_sent := false; endif;
    link[s].partner_mask := m.mask;
    link[s].flag_received := m.flag;
    if ROUNDS = 1 then
      if isundefined(link[s].partner_round) then
        link[s].echo_sent := false;
      elsif link[s].partner_round != m.round then
        link[s].echo_sent := false;
      endif;
      link[s].partner_round := m.round;
      link[s].echoed := m.echo;
    endif;
  endif;
end;

procedure receive_align(s: side_t; m: message_t);
begin
  if link[s].up then
    if !covers(m.mask, link[s].active) then
      cut(s);
    endif;
  elsif link[s].aligned then
    -- the partner timed out and trained again
  elsif covers(m.mask, proposal(s)) then
    if first_round & !link[s].align_sent & link[s].partner_mask != proposal(s) then
      error "first link-up aligned on a mask that this side never sends";
    endif;
    link[s].aligned := true;
    link[s].active := proposal(s);
    try_link_up(s);
  elsif first_round then
    error "first link-up waits for the training timeout";
  endif;
end;

-- start state

-- Either side can start with a lane still locking, which then takes the run's
-- one disturbance.
ruleset locking0: boolean; locking1: boolean do
startstate "start"
begin
  undefine channel;
  undefine tx;
  undefine rx;
  tx.count := 0;
  for s: side_t do
    channel[s].count := 0;
    undefine link[s];
    link[s].first_round := ROUNDS = 1;
  end;
  for s: side_t do
    cut(s);
    link[s].first_round := ROUNDS = 1;
    link[s].reset_flag := true;
    link[s].own_map := FULL;
    link[s].locking := false;
    for v: vl_t do link[s].credit_queued[v] := false; end;
  end;
  if locking0 & (OTHER_EVENTS / 8) % 2 = 1 then
    link[0].own_map := HALF;
    link[0].locking := true;
  endif;
  if locking1 & (OTHER_EVENTS / 8) % 2 = 1 then
    link[1].own_map := HALF;
    link[1].locking := true;
  endif;
  tx.count := 0;
  tx.lines := 0;
  tx.oldest := 0;
  tx.next_send := 0;
  tx.sent := 0;
  tx.rewinds := 0;
  rx.expected := 0;
  rx.nak_sent := false;
  for v: vl_t do
    tx.debit[v] := 0;
    tx.last_grant[v] := 0;
    tx.next_id[v] := 0;
    rx.used[v] := 0;
    rx.grant[v] := VL_LINES;
    accepted_next[v] := 0;
    for i: id_t do lost[v][i] := false; end;
  end;
  clean := false;
  first_round := true;
  if (locking0 | locking1) & (OTHER_EVENTS / 8) % 2 = 1 then
    events := 0;
    for s: side_t do link[s].first_round := false; end;
  else
    events := EVENTS;
  endif;
end;
end;

-- training

rule "remaining lanes stay unlocked"
  link[0].locking | link[1].locking
==>
begin
  for s: side_t do link[s].locking := false; end;
end;

ruleset s: side_t do

  rule "send TRAIN"
    !link[s].up & !link[s].align_sent & channel[s].count = 0
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := TRAIN;
    m.map := link[s].own_map;
    m.flag := link[s].reset_flag;
    m.mask := proposal(s);
    if ROUNDS = 1 then
      m.round := 0;
      m.echo := false;
      if !isundefined(link[s].partner_round) then
        m.echo := link[s].partner_round = 0;
        link[s].echo_sent := true;
      endif;
    endif;
    push(s, m);
    link[s].flag_sent := link[s].reset_flag;
    if proposal(s) != NONE then link[s].proposal_sent := true; endif;
  end;

  rule "send ALIGN row"
    !link[s].up & !link[s].align_sent & room(s)
    & proposal(s) != NONE & link[s].partner_mask = proposal(s)
    & (link[s].proposal_sent | BREAK = 4)
    & (link[s].echoed | ROUNDS = 0)
    & (link[s].echo_sent | ROUNDS = 0)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := ALIGN;
    m.mask := proposal(s);
    push(s, m);
    link[s].align_sent := true;
    link[s].proposal_sent := false;
    link[s].partner_mask := NONE;
    undefine link[s].partner_round;
    link[s].echoed := false;
    link[s].echo_sent := false;
  link[s].echo_sent := false;
    try_link_up(s);
    drop_first_round(s);
  end;

  rule "training timeout"
    !link[s].up & (link[s].align_sent | link[s].aligned) & quiet()
  ==>
  begin
    cut(s);
  end;

  -- The hold runs out only with nothing on the line, each side holding the
  -- other's latest map and no lane still locking. 1,024 cycles is far longer
  -- than the line's delay, and a lane that locks later is outside the rule.
  rule "lane maps held for 1,024 cycles"
    !link[s].up & !link[s].align_sent & !link[s].maps_held
    & link[s].partner_map != NONE
    & narrower(link[s].own_map, link[s].partner_map) != FULL
    & link[s].partner_map = link[1-s].own_map
    & link[1-s].partner_map = link[s].own_map & quiet()
    & ((!link[0].locking & !link[1].locking) | BREAK = 6)
  ==>
  begin
    link[s].maps_held := true;
    link[s].proposal_sent := false;
  end;

  rule "lane locks"
    link[s].locking & !link[s].up
  ==>
  begin
    link[s].locking := false;
    link[s].own_map := FULL;
    link[s].maps_held := false;
    link[s].proposal_sent := false;
  end;

  rule "periodic ALIGN row"
    link[s].up & quiet()
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := ALIGN;
    m.mask := link[s].active;
    push(s, m);
  end;

  rule "retrain by register write"
    link[s].up & events > 0 & (OTHER_EVENTS / 4) % 2 = 1
  ==>
  begin
    spend_event();
    cut(s);
  end;

  rule "lane loss, width downgrade"
    events > 0 & link[s].own_map = FULL & (OTHER_EVENTS / (s + 1)) % 2 = 1
  ==>
  begin
    spend_event();
    link[s].own_map := HALF;
    link[s].maps_held := false;
    link[s].proposal_sent := false;
    first_round := false;
    if link[s].up then cut(s); endif;
  end;

  rule "core reset"
    events > 0 & (settled() | RESET_IN_TRAINING = 1)
  ==>
  begin
    spend_event();
    core_reset(s);
  end;

  -- credits

  ruleset v: vl_t do
    rule "send CREDIT"
      link[s].up & link[s].credit_queued[v] & room(s)
    ==>
    var m: message_t;
    begin
      undefine m;
      m.kind := CREDIT;
      m.vl := v;
      if s = 1 then m.grant := rx.grant[v]; endif;
      push(s, m);
      link[s].credit_queued[v] := false;
    end;

    rule "credit refresh timer"
      link[s].up & !link[s].credit_queued[v] & quiet()
    ==>
    begin
      link[s].credit_queued[v] := true;
    end;
  end;

  -- lossy channels, while both sides are up

  rule "line error drops a block"
    channel[s].count > 0 & link[0].up & link[1].up & LINE_ERRORS = 1
  ==>
  begin
    pop(s);
    spoil();
  end;

  rule "line error in frame data"
    channel[s].count > 0 & channel[s].slot[0].kind = FRAME & channel[s].slot[0].good
    & link[0].up & link[1].up & LINE_ERRORS = 1
  ==>
  begin
    channel[s].slot[0].good := false;
    spoil();
  end;

  -- receive the head of the channel from the partner

  rule "receive"
    channel[1-s].count > 0
  ==>
  var m: message_t;
  begin
    m := channel[1-s].slot[0];
    pop(1-s);

    if m.kind = TRAIN then
      receive_train(s, m);
    elsif m.kind = ALIGN then
      receive_align(s, m);
    elsif !link[s].up then
      -- Discarded until link-up. The partner can be up while this side trains
      -- again after a timeout, and its TRAIN rows will then cut the partner.
    else
      if BREAK != 5 then
        link[s].reset_flag := false;
      endif;
      if m.kind = CREDIT then
        if s = 0 then
          if (m.grant - tx.debit[m.vl] + GRANT_MOD) % GRANT_MOD <= VL_LINES then
            tx.last_grant[m.vl] := m.grant;
            link[s].frames_allowed := true;
            link[s].reset_flag := false;
          endif;
        else
          link[s].frames_allowed := true;
          link[s].reset_flag := false;
        endif;
      elsif s = 1 & m.kind = FRAME then
        receive_frame(m);
      elsif s = 0 & m.kind = ACK then
        receive_ack(m.seq);
      elsif s = 0 & m.kind = NAK then
        receive_nak(m.seq);
      else
        error "message in the wrong direction";
      endif;
    endif;
    for c: side_t do drop_first_round(c); end;
  end;

end;

-- host transmit

ruleset v: vl_t; n: len_t do
  rule "host frame"
    link[0].up & link[0].frames_allowed & credit(v) >= n
    & tx.lines + n <= REPLAY_LINES & tx.count < REPLAY_LINES
  ==>
  begin
    tx.entry[tx.count].vl := v;
    tx.entry[tx.count].len := n;
    tx.entry[tx.count].id := tx.next_id[v];
    tx.entry[tx.count].resent := false;
    tx.entry[tx.count].sends := 0;
    lost[v][tx.next_id[v]] := false;
    tx.next_id[v] := (tx.next_id[v] + 1) % ID_MOD;
    tx.count := tx.count + 1;
    tx.lines := tx.lines + n;
    tx.debit[v] := (tx.debit[v] + n) % GRANT_MOD;
  end;
end;

-- sender

rule "send frame"
  link[0].up & link[0].frames_allowed & tx.next_send < tx.count & room(0)
==>
var m: message_t;
begin
  undefine m;
  m.kind := FRAME;
  m.vl := tx.entry[tx.next_send].vl;
  m.len := tx.entry[tx.next_send].len;
  m.id := tx.entry[tx.next_send].id;
  m.seq := (tx.oldest + tx.next_send) % SEQ_MOD;
  m.good := true;
  push(0, m);
  if tx.next_send < tx.sent then
    tx.entry[tx.next_send].resent := true;
  endif;
  if clean & tx.entry[tx.next_send].sends < 2 then
    tx.entry[tx.next_send].sends := tx.entry[tx.next_send].sends + 1;
  endif;
  tx.next_send := tx.next_send + 1;
  if tx.next_send > tx.sent then tx.sent := tx.next_send; endif;
end;

rule "replay timer"
  link[0].up & tx.sent > 0 & quiet()
==>
begin
  spoil();
  counted_rewind();
end;

-- receiver

rule "send ACK"
  link[1].up & !isundefined(rx.ack_queue) & room(1)
==>
begin
  send_control(1, ACK, rx.ack_queue);
  undefine rx.ack_queue;
end;

rule "send NAK"
  link[1].up & !isundefined(rx.nak_queue) & room(1)
==>
begin
  send_control(1, NAK, rx.nak_queue);
  undefine rx.nak_queue;
end;

ruleset v: vl_t do
  rule "host reads a line"
    rx.used[v] > 0
  ==>
  begin
    rx.used[v] := rx.used[v] - 1;
    rx.grant[v] := (rx.grant[v] + 1) % GRANT_MOD;
    link[1].credit_queued[v] := true;
  end;
end;

-- properties

invariant "credit equals free space with no frame in flight"
  forall v: vl_t do
    (link[0].up & link[1].up & link[0].frames_allowed & !in_flight(v))
    -> ((rx.grant[v] - tx.debit[v] + GRANT_MOD) % GRANT_MOD = VL_LINES - rx.used[v]
        & (tx.last_grant[v] = rx.grant[v] -> credit(v) = VL_LINES - rx.used[v]))
  endforall;

invariant "each frame sent once after link-up without line errors"
  clean -> forall i: 0..REPLAY_LINES-1 do
    i < tx.count -> tx.entry[i].sends <= 1
  endforall;

invariant "replay lines never exceed the buffer"
  tx.lines <= REPLAY_LINES & tx.next_send <= tx.count & tx.sent <= tx.count;

liveness "link returns to up and drained"
  PROGRESS = 0 | (
  link[0].up & link[1].up & link[0].frames_allowed & tx.count = 0
  & forall v: vl_t do rx.used[v] = 0 & credit(v) = VL_LINES endforall);
