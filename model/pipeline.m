-- One rule firing is one core cycle. A line (two beats) moves in one cycle,
-- and the link carries one START, line or TERMINATE a cycle.
-- BREAK selects a deliberately wrong rule for the negative checks:
--   1 a line read ahead of its frame's TERMINATE is granted at once
--   2 an ACK frees the lines of the frame being sent
--   3 no skip when an ACK has passed the read pointer

const
  BREAK: 0;
  PROGRESS: 0;

  NUM_VL: 1;
  VL_LINES: 2;
  REPLAY_LINES: 3;
  DESCRIPTORS: 2;
  MAX_LEN: 2;
  SEQ_MOD: 8;
  DUP_WINDOW: 4;
  GRANT_MOD: 8;
  ID_MOD: 4;
  RETRAINS: 1;

type
  vl_t: 0..NUM_VL-1;
  seq_t: 0..SEQ_MOD-1;
  len_t: 1..MAX_LEN;
  id_t: 0..ID_MOD-1;
  grant_t: 0..GRANT_MOD-1;
  line_t: 0..REPLAY_LINES-1;
  slot_t: 0..DESCRIPTORS-1;
  place_t: 0..VL_LINES-1;
  kind_t: enum {START, LINE, TERMINATE, ACK, NAK, CREDIT};

  tag_t: record
    id: id_t;
    index: 0..MAX_LEN-1;
    last: boolean;
  end;

  block_t: record
    kind: kind_t;
    vl: vl_t;
    seq: seq_t;
    tag: tag_t;
    good: boolean;
    grant: grant_t;
  end;

  descriptor_t: record
    first: line_t;
    len: len_t;
    vl: vl_t;
    id: id_t;
    resent: boolean;
  end;

  sender_t: record
    line_busy: array [line_t] of boolean;
    line_tag: array [line_t] of tag_t;
    write_line: line_t;
    input_open: boolean;
    input_vl: vl_t;
    input_first: line_t;
    input_len: 0..MAX_LEN;
    next_id: array [vl_t] of id_t;

    desc: array [slot_t] of descriptor_t;
    head: slot_t;
    count: 0..DESCRIPTORS;
    oldest: seq_t;
    read_seq: seq_t;
    sent_end: seq_t;
    rewind_pending: boolean;

    phase: 0..MAX_LEN+1;
    sending: descriptor_t;
    sending_seq: seq_t;
    sending_released: boolean;

    debit: array [vl_t] of grant_t;
    last_grant: array [vl_t] of grant_t;
  end;

  buffer_t: record
    tag: array [place_t] of tag_t;
    write_point: place_t;
    read_point: place_t;
    unread: 0..VL_LINES;
    grant: grant_t;
    credit_queued: boolean;
  end;

  receiver_t: record
    expected: seq_t;
    nak_sent: boolean;
    ack_queue: seq_t;
    nak_queue: seq_t;
    buffer: array [vl_t] of buffer_t;

    open: boolean;
    open_vl: vl_t;
    open_seq: seq_t;
    open_lines: 0..MAX_LEN;
    open_read: 0..MAX_LEN;

    reader_vl: vl_t;
    reader_inside: boolean;
    reader_close: boolean;
  end;

var
  tx: sender_t;
  rx: receiver_t;
  wire: block_t;
  back: block_t;

  host_next: array [vl_t] of id_t;
  host_index: 0..MAX_LEN;
  retrains: 0..RETRAINS;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQ_MOD) % SEQ_MOD;
end;

function credit(v: vl_t): grant_t;
begin
  return (tx.last_grant[v] - tx.debit[v] + GRANT_MOD) % GRANT_MOD;
end;

function nothing_in_flight(): boolean;
begin
  return tx.count = 0 & tx.phase = 0 & !tx.input_open & isundefined(wire.kind) & !rx.open;
end;

-- sender replay buffer

procedure free_lines(first: line_t; len: len_t);
begin
  for k: 0..MAX_LEN-1 do
    if k < len then
      tx.line_busy[(first + k) % REPLAY_LINES] := false;
      undefine tx.line_tag[(first + k) % REPLAY_LINES];
    endif;
  end;
end;

procedure release(n: 0..DESCRIPTORS);
var d: descriptor_t;
begin
  for k: 1..DESCRIPTORS do
    if k <= n then
      d := tx.desc[tx.head];
      if tx.phase != 0 & tx.sending_seq = tx.oldest & BREAK != 2 then
        -- the frame on the line keeps its lines until it ends
        tx.sending_released := true;
      else
        free_lines(d.first, d.len);
      endif;
      undefine tx.desc[tx.head];
      tx.head := (tx.head + 1) % DESCRIPTORS;
      tx.count := tx.count - 1;
      tx.oldest := (tx.oldest + 1) % SEQ_MOD;
    endif;
  end;
end;

procedure receive_ack(n: seq_t);
begin
  if distance(n, tx.oldest) < distance(tx.sent_end, tx.oldest) then
    release(distance(n, tx.oldest) + 1);
  endif;
end;

procedure receive_nak(e: seq_t);
begin
  if distance(e, tx.oldest) <= distance(tx.sent_end, tx.oldest)
     & distance(e, tx.oldest) <= tx.count then
    release(distance(e, tx.oldest));
    if tx.count > 0 then
      if !tx.desc[tx.head].resent then
        tx.rewind_pending := true;
      endif;
    endif;
  endif;
end;

procedure end_frame();
begin
  if tx.sending_released then
    free_lines(tx.sending.first, tx.sending.len);
  endif;
  tx.phase := 0;
  undefine tx.sending;
  undefine tx.sending_seq;
  tx.sending_released := false;
end;

-- sender transmit, one block a cycle

procedure transmit(var out: block_t);
var place: line_t;
var slot: slot_t;
begin
  undefine out;
  if tx.phase = 0 then
    if tx.rewind_pending then
      tx.read_seq := tx.oldest;
      for i: slot_t do
        if !isundefined(tx.desc[i].first) then tx.desc[i].resent := false; endif;
      end;
      tx.rewind_pending := false;
    endif;
    if distance(tx.read_seq, tx.oldest) > tx.count & BREAK != 3 then
      tx.read_seq := tx.oldest;
    endif;
    if distance(tx.sent_end, tx.oldest) > tx.count then
      tx.sent_end := tx.oldest;
    endif;

    if distance(tx.read_seq, tx.oldest) < tx.count then
      slot := (tx.head + distance(tx.read_seq, tx.oldest)) % DESCRIPTORS;
      if distance(tx.read_seq, tx.oldest) < distance(tx.sent_end, tx.oldest) then
        tx.desc[slot].resent := true;
      endif;
      tx.sending := tx.desc[slot];
      tx.sending_seq := tx.read_seq;
      tx.phase := 1;
      out.kind := START;
      out.vl := tx.sending.vl;
      out.seq := tx.read_seq;
      tx.read_seq := (tx.read_seq + 1) % SEQ_MOD;
      if distance(tx.read_seq, tx.oldest) > distance(tx.sent_end, tx.oldest) then
        tx.sent_end := tx.read_seq;
      endif;
    elsif distance(tx.read_seq, tx.oldest) > tx.count then
      error "frame sent from a released descriptor";
    endif;

  elsif tx.phase <= tx.sending.len then
    place := (tx.sending.first + tx.phase - 1) % REPLAY_LINES;
    if !tx.line_busy[place] then
      error "replay line reused while its frame is sent";
    endif;
    if tx.line_tag[place].id != tx.sending.id | tx.line_tag[place].index != tx.phase - 1 then
      error "replay line holds other data";
    endif;
    out.kind := LINE;
    out.vl := tx.sending.vl;
    out.tag := tx.line_tag[place];
    tx.phase := tx.phase + 1;

  else
    out.kind := TERMINATE;
    out.good := true;
    end_frame();
  endif;
end;

-- host transmit, one line a cycle

procedure host_line(v: vl_t; last: boolean);
var d: descriptor_t;
begin
  if tx.input_open & tx.input_vl != v then return; endif;
  if tx.input_open & tx.input_len = MAX_LEN - 1 & !last then return; endif;
  if credit(v) = 0 | tx.line_busy[tx.write_line] then return; endif;
  if last & tx.count = DESCRIPTORS then return; endif;

  if !tx.input_open then
    tx.input_open := true;
    tx.input_vl := v;
    tx.input_first := tx.write_line;
    tx.input_len := 0;
  endif;
  tx.line_busy[tx.write_line] := true;
  tx.line_tag[tx.write_line].id := tx.next_id[v];
  tx.line_tag[tx.write_line].index := tx.input_len;
  tx.line_tag[tx.write_line].last := last;
  tx.write_line := (tx.write_line + 1) % REPLAY_LINES;
  tx.input_len := tx.input_len + 1;
  tx.debit[v] := (tx.debit[v] + 1) % GRANT_MOD;

  if last then
    d.first := tx.input_first;
    d.len := tx.input_len;
    d.vl := v;
    d.id := tx.next_id[v];
    d.resent := false;
    tx.desc[(tx.head + tx.count) % DESCRIPTORS] := d;
    tx.count := tx.count + 1;
    tx.next_id[v] := (tx.next_id[v] + 1) % ID_MOD;
    tx.input_open := false;
    undefine tx.input_vl;
    undefine tx.input_first;
    tx.input_len := 0;
  endif;
end;

-- receiver

procedure queue_nak();
begin
  if !rx.nak_sent then
    rx.nak_queue := rx.expected;
    rx.nak_sent := true;
  endif;
end;

procedure fail_frame(nak: boolean);
var v: vl_t;
var drop: 0..MAX_LEN;
begin
  v := rx.open_vl;
  drop := rx.open_lines - rx.open_read;
  for k: 1..MAX_LEN do
    if k <= drop then
      rx.buffer[v].write_point := (rx.buffer[v].write_point + VL_LINES - 1) % VL_LINES;
      undefine rx.buffer[v].tag[rx.buffer[v].write_point];
      rx.buffer[v].unread := rx.buffer[v].unread - 1;
    endif;
  end;
  if rx.open_read > 0 then
    rx.reader_close := true;
  endif;
  rx.open := false;
  undefine rx.open_vl;
  undefine rx.open_seq;
  rx.open_lines := 0;
  rx.open_read := 0;
  if nak then queue_nak(); endif;
end;

procedure receive(b: block_t);
begin
  if b.kind = START then
    if rx.open then
      error "START inside a frame on an error-free line";
    elsif b.seq = rx.expected then
      rx.open := true;
      rx.open_vl := b.vl;
      rx.open_seq := b.seq;
      rx.open_lines := 0;
      rx.open_read := 0;
    elsif distance(rx.expected, b.seq) <= DUP_WINDOW then
      rx.ack_queue := (rx.expected + SEQ_MOD - 1) % SEQ_MOD;
    else
      queue_nak();
    endif;

  elsif b.kind = LINE then
    if rx.open then
      if rx.buffer[b.vl].unread = VL_LINES then
        error "VL buffer line written while unread";
      endif;
      rx.buffer[b.vl].tag[rx.buffer[b.vl].write_point] := b.tag;
      rx.buffer[b.vl].tag[rx.buffer[b.vl].write_point].last := false;
      rx.buffer[b.vl].write_point := (rx.buffer[b.vl].write_point + 1) % VL_LINES;
      rx.buffer[b.vl].unread := rx.buffer[b.vl].unread + 1;
      rx.open_lines := rx.open_lines + 1;
    endif;

  elsif b.kind = TERMINATE then
    if rx.open then
      if b.good then
        alias buffer: rx.buffer[rx.open_vl] do
          buffer.tag[(buffer.write_point + VL_LINES - 1) % VL_LINES].last := true;
          if BREAK != 1 then
            buffer.grant := (buffer.grant + rx.open_read) % GRANT_MOD;
            if rx.open_read > 0 then buffer.credit_queued := true; endif;
          endif;
        end;
        rx.ack_queue := rx.open_seq;
        undefine rx.nak_queue;
        rx.expected := (rx.expected + 1) % SEQ_MOD;
        rx.nak_sent := false;
        rx.open := false;
        undefine rx.open_vl;
        undefine rx.open_seq;
        rx.open_lines := 0;
        rx.open_read := 0;
      else
        fail_frame(true);
      endif;
    endif;
  endif;
end;

-- receiver control blocks back to the sender, one a cycle, ACK first

procedure reply(var out: block_t);
begin
  undefine out;
  if !isundefined(rx.ack_queue) then
    out.kind := ACK;
    out.seq := rx.ack_queue;
    undefine rx.ack_queue;
  elsif !isundefined(rx.nak_queue) then
    out.kind := NAK;
    out.seq := rx.nak_queue;
    undefine rx.nak_queue;
  else
    for v: vl_t do
      if isundefined(out.kind) & rx.buffer[v].credit_queued then
        out.kind := CREDIT;
        out.vl := v;
        out.grant := rx.buffer[v].grant;
        rx.buffer[v].credit_queued := false;
      endif;
    end;
  endif;
end;

procedure sender_receive(b: block_t);
begin
  if b.kind = ACK then
    receive_ack(b.seq);
  elsif b.kind = NAK then
    receive_nak(b.seq);
  elsif b.kind = CREDIT then
    if (b.grant - tx.debit[b.vl] + GRANT_MOD) % GRANT_MOD <= VL_LINES then
      tx.last_grant[b.vl] := b.grant;
    endif;
  endif;
end;

-- host receive, one line a cycle

function open_line(v: vl_t): boolean;
begin
  return rx.open & rx.open_vl = v & rx.open_read < rx.open_lines
         & rx.buffer[v].unread <= rx.open_lines - rx.open_read;
end;

function readable(v: vl_t): boolean;
begin
  -- the last written line of an open frame waits, so tlast can go with it
  if rx.buffer[v].unread = 0 then return false; endif;
  if !open_line(v) then return true; endif;
  return rx.open_lines - rx.open_read >= 2;
end;

procedure read_line(v: vl_t);
var t: tag_t;
begin
  t := rx.buffer[v].tag[rx.buffer[v].read_point];
  if t.id != host_next[v] | t.index != host_index then
    error "host given a line out of order";
  endif;
  if open_line(v) then
    rx.open_read := rx.open_read + 1;
    if BREAK = 1 then
      rx.buffer[v].grant := (rx.buffer[v].grant + 1) % GRANT_MOD;
      rx.buffer[v].credit_queued := true;
    endif;
  else
    rx.buffer[v].grant := (rx.buffer[v].grant + 1) % GRANT_MOD;
    rx.buffer[v].credit_queued := true;
  endif;
  undefine rx.buffer[v].tag[rx.buffer[v].read_point];
  rx.buffer[v].read_point := (rx.buffer[v].read_point + 1) % VL_LINES;
  rx.buffer[v].unread := rx.buffer[v].unread - 1;
  rx.reader_vl := v;
  if t.last then
    host_next[v] := (host_next[v] + 1) % ID_MOD;
    host_index := 0;
    rx.reader_inside := false;
  else
    host_index := host_index + 1;
    rx.reader_inside := true;
  endif;
end;

procedure reader(pick: vl_t);
begin
  if rx.reader_close then
    -- closing beat, the host drops the partial frame
    host_index := 0;
    rx.reader_inside := false;
    rx.reader_close := false;
  elsif rx.reader_inside then
    if readable(rx.reader_vl) then read_line(rx.reader_vl); endif;
  elsif readable(pick) then
    read_line(pick);
  endif;
end;

-- retrain cuts both ends of the frame on the line

procedure retrain();
begin
  if tx.phase != 0 then end_frame(); endif;
  tx.rewind_pending := true;
  if rx.open then fail_frame(false); endif;
  undefine wire;
  undefine back;
  for v: vl_t do rx.buffer[v].credit_queued := true; end;
end;

startstate
begin
  undefine tx;
  undefine rx;
  undefine wire;
  undefine back;
  for i: line_t do tx.line_busy[i] := false; end;
  tx.write_line := 0;
  tx.input_open := false;
  tx.input_len := 0;
  tx.head := 0;
  tx.count := 0;
  tx.oldest := 0;
  tx.read_seq := 0;
  tx.sent_end := 0;
  tx.rewind_pending := false;
  tx.phase := 0;
  tx.sending_released := false;
  rx.expected := 0;
  rx.nak_sent := false;
  rx.open := false;
  rx.open_lines := 0;
  rx.open_read := 0;
  rx.reader_inside := false;
  rx.reader_close := false;
  for v: vl_t do
    tx.next_id[v] := 0;
    tx.debit[v] := 0;
    tx.last_grant[v] := VL_LINES;
    rx.buffer[v].write_point := 0;
    rx.buffer[v].read_point := 0;
    rx.buffer[v].unread := 0;
    rx.buffer[v].grant := VL_LINES;
    rx.buffer[v].credit_queued := false;
    host_next[v] := 0;
  end;
  host_index := 0;
  retrains := RETRAINS;
end;

-- one core cycle: host input, host output, a block each way, and one fault
-- (1 bad CRC-32, 2 lost ACK, NAK or CREDIT, 3 retrain, 4 replay timer,
-- 5 credit refresh timer)

ruleset host: 0..2*NUM_VL; pick: vl_t; fault: 0..5 do
  rule "cycle"
    (fault != 3 | retrains > 0)
    & (fault != 1 | (!isundefined(wire.kind) & wire.kind = TERMINATE))
    & (fault != 2 | !isundefined(back.kind))
    & (fault != 4 | distance(tx.sent_end, tx.oldest) > 0)
    & (fault != 5 | exists v: vl_t do !rx.buffer[v].credit_queued endexists)
    & (pick = 0 | (!rx.reader_inside & !rx.reader_close))
  ==>
  var wire_out: block_t;
  var back_out: block_t;
  begin
    if host > 0 then
      host_line((host - 1) / 2, (host - 1) % 2 = 1);
    endif;

    reader(pick);

    transmit(wire_out);

    reply(back_out);

    if fault = 1 then wire.good := false; endif;
    if !isundefined(wire.kind) then receive(wire); endif;

    if fault = 2 then undefine back; endif;
    if !isundefined(back.kind) then sender_receive(back); endif;

    wire := wire_out;
    back := back_out;

    if fault = 3 then
      retrains := retrains - 1;
      retrain();
    endif;

    -- 4,250 cycles without ACK progress; a lost NAK is recovered only here
    if fault = 4 then
      tx.rewind_pending := true;
    endif;

    if fault = 5 then
      for v: vl_t do rx.buffer[v].credit_queued := true; end;
    endif;
  end;
end;

invariant "credit equals free space with no frame in flight"
  forall v: vl_t do
    nothing_in_flight()
    -> ((rx.buffer[v].grant - tx.debit[v] + GRANT_MOD) % GRANT_MOD = VL_LINES - rx.buffer[v].unread
        & (tx.last_grant[v] = rx.buffer[v].grant -> credit(v) = VL_LINES - rx.buffer[v].unread))
  endforall;

liveness "every frame delivered and every credit returned"
  PROGRESS = 0 | (
  nothing_in_flight() & tx.count = 0
  & forall v: vl_t do rx.buffer[v].unread = 0 & credit(v) = VL_LINES endforall);
