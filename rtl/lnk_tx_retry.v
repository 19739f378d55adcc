module lnk_tx_retry (
  input         clk,
  input         rst_n,

  input         link_up,
  input         link_start,
  input         link_cut,
  input         rebase,
  input         frames_allowed,

  input         frame_done,
  input  [8:0]  frame_line,
  input  [6:0]  frame_beats,
  input  [2:0]  frame_vl,
  output        slot_free,

  input         received_ack,
  input  [11:0] received_ack_seq,
  input         received_nak,
  input  [11:0] received_nak_seq,

  output        send_start,
  output [7:0]  send_line,
  output [6:0]  send_beats,
  output [2:0]  send_vl,
  output [11:0] send_seq,
  input         send_ready,
  input         send_end,

  output        release_valid,
  output [2:0]  release_vl,
  output [6:0]  release_lines,
  output [8:0]  release_line,

  output        framing,
  output        busy,
  output        retrain_request,
  output [15:0] rewind_count
);

  // descriptor queue, indexed by the low bits of 6-bit slot pointers
  reg [8:0] descriptor_line [0:15];
  reg [6:0] descriptor_beats [0:15];
  reg [2:0] descriptor_vl [0:15];

  reg [5:0]  write_slot;
  reg [5:0]  release_slot;
  reg [5:0]  ack_slot;
  reg [5:0]  send_slot;
  reg [5:0]  sent_end;
  reg [5:0]  replay_end;
  reg [5:0]  fetch_slot;
  reg [5:0]  first_slot;
  reg [11:0] ack_seq;

  reg [1:0]  in_flight;
  reg        fetch;
  reg        rewind_pending;
  reg        rewind_counted;
  reg [12:0] timer;
  reg        rewind_taken;
  reg        progress_seen;
  reg        cut_seen;
  reg [2:0]  stall_count;
  reg [15:0] rewinds;
  reg        retrain_pulse;

  reg        start_pulse;
  reg [7:0]  start_line;
  reg [6:0]  start_beats;
  reg [2:0]  start_vl;
  reg [11:0] start_seq;

  reg        released;
  reg [2:0]  released_vl;
  reg [6:0]  released_lines;
  reg [8:0]  free_line;
  reg        free_slot;
  reg        framing_flag;
  reg        busy_flag;

  reg        ack_hold;
  reg [11:0] ack_hold_seq;
  reg        nak_hold;
  reg [11:0] nak_hold_seq;
  reg        check_valid;
  reg        check_nak;
  reg [11:0] check_seq;
  reg        check_near;
  reg [5:0]  check_distance;

  // descriptor write
  always @(posedge clk) begin
    if (!rst_n)
      write_slot <= 6'd0;
    else if (frame_done)
      write_slot <= write_slot + 6'd1;
  end

  // The slot at write_slot follows the open frame in every cycle and holds it
  // once frame_done moves write_slot on. That slot is in no queue while
  // slot_free is high, and this keeps the writer's take off 300 enables.
  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_descriptor
      always @(posedge clk) begin
        if (!rst_n) begin
          descriptor_line[slot] <= 9'd0;
          descriptor_beats[slot] <= 7'd0;
          descriptor_vl[slot] <= 3'd0;
        end else if (free_slot & (write_slot[3:0] == slot)) begin
          descriptor_line[slot] <= frame_line;
          descriptor_beats[slot] <= frame_beats;
          descriptor_vl[slot] <= frame_vl;
        end
      end
    end
  endgenerate

  // ACK and NAK, latest of each kind held, one checked every other cycle
  wire [11:0] hold_seq = nak_hold ? nak_hold_seq : ack_hold_seq;
  wire [11:0] hold_distance = hold_seq - ack_seq;
  wire        check_load = ~check_valid & (ack_hold | nak_hold);

  wire [5:0] window = sent_end - ack_slot;
  wire [5:0] sent_again = send_slot - ack_slot;
  wire [5:0] replayed = replay_end - ack_slot;
  wire [5:0] distance = check_distance;
  wire       ack_ok = check_valid & ~check_nak & check_near & (distance < window);
  wire       nak_ok = check_valid & check_nak & check_near & (distance <= window);
  wire       resent = ~sent_again[5] & (distance < sent_again) & ~replayed[5] & (distance < replayed);
  wire       nak_rewind = nak_ok & ~resent;
  wire       progress = ack_ok | (nak_ok & (check_distance != 6'd0));
  wire [5:0] slot_after_nak = ack_slot + distance;
  wire [5:0] slot_after_ack = slot_after_nak + 6'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_hold <= 1'b0;
      ack_hold_seq <= 12'd0;
      nak_hold <= 1'b0;
      nak_hold_seq <= 12'd0;
      check_valid <= 1'b0;
      check_nak <= 1'b0;
      check_seq <= 12'd0;
      check_near <= 1'b0;
      check_distance <= 6'd0;
    end else if (rebase) begin
      ack_hold <= 1'b0;
      nak_hold <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      if (received_ack) begin
        ack_hold <= 1'b1;
        ack_hold_seq <= received_ack_seq;
      end else if (check_load & ~nak_hold) begin
        ack_hold <= 1'b0;
      end

      if (received_nak) begin
        nak_hold <= 1'b1;
        nak_hold_seq <= received_nak_seq;
      end else if (check_load) begin
        nak_hold <= 1'b0;
      end

      check_valid <= check_load;
      if (check_load) begin
        check_nak <= nak_hold;
        check_seq <= hold_seq;
        check_near <= hold_distance[11:6] == 6'd0;
        check_distance <= hold_distance[5:0];
      end
    end
  end

  // frame boundary: rewind, or skip past frames that an ACK released
  wire [5:0] ack_lead = ack_slot - send_slot;
  wire       behind = (ack_lead != 6'd0) & ~ack_lead[5];
  wire       jump = rewind_pending | behind;
  wire [5:0] next_slot = jump ? ack_slot : send_slot;
  wire       sending = in_flight != 2'd0;

  // the next frame is fetched while the current one ends, unless a rewind or skip waits for the boundary
  wire       start = link_up & frames_allowed & send_ready & ~fetch & ~start_pulse & ~check_valid &
                     (next_slot != write_slot) & (~sending | ~jump);
  wire       take_rewind = start & rewind_pending;
  wire       count_rewind = take_rewind & rewind_counted;

  // Replay timer. It restarts from the registered ACK progress, a cycle late,
  // so it restarts at 1 and cannot expire in that cycle.
  wire outstanding = sent_end != ack_slot;
  wire timer_expired = (timer == 13'd4249) & ~progress_seen;
  wire timer_rewind = timer_expired & link_up & outstanding;
  wire rewind_request = link_start | nak_rewind | timer_rewind;

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_slot <= 6'd0;
      ack_seq <= 12'd0;
      send_slot <= 6'd0;
      sent_end <= 6'd0;
      replay_end <= 6'd0;
      fetch_slot <= 6'd0;
      first_slot <= 6'd0;
      in_flight <= 2'd0;
      fetch <= 1'b0;
      rewind_pending <= 1'b0;
      rewind_counted <= 1'b0;
      timer <= 13'd0;
      rewind_taken <= 1'b0;
      progress_seen <= 1'b0;
      cut_seen <= 1'b0;
      stall_count <= 3'd0;
      rewinds <= 16'd0;
      retrain_pulse <= 1'b0;
    end else begin
      if (ack_ok | nak_ok) begin
        ack_slot <= ack_ok ? slot_after_ack : slot_after_nak;
        ack_seq <= ack_ok ? check_seq + 12'd1 : check_seq;
      end
      if (rebase)
        ack_seq <= 12'd0;

      if (start) begin
        fetch_slot <= next_slot;
        send_slot <= next_slot + 6'd1;
        if (next_slot == sent_end)
          sent_end <= next_slot + 6'd1;
      end

      // a link-up forgets which frames were sent again, as its own rewind is still to come;
      // once the acknowledged slot has passed the replay end, nothing in the window was
      // sent again: the replay end follows the acknowledged slot, so that the 6-bit
      // distance to it cannot wrap and mark a newer frame as resent
      if (take_rewind)
        replay_end <= sent_end;
      else if (link_start | replayed[5])
        replay_end <= ack_slot;

      // frames in flight are consecutive, so the oldest one moves on by one
      if (link_cut)
        in_flight <= 2'd0;
      else
        in_flight <= in_flight + {1'b0, start} - {1'b0, send_end};
      if (start & (~sending | send_end))
        first_slot <= next_slot;
      else if (send_end)
        first_slot <= first_slot + 6'd1;
      fetch <= start & ~link_cut;

      // a request in the cycle that takes a rewind merges into it
      if (take_rewind)
        rewind_pending <= 1'b0;
      else if (rewind_request)
        rewind_pending <= 1'b1;

      // rewinds after a link-up are not counted towards a retrain
      if (take_rewind)
        rewind_counted <= 1'b0;
      else if (nak_rewind | timer_rewind)
        rewind_counted <= 1'b1;

      if (~link_up | ~outstanding | link_start | timer_expired)
        timer <= 13'd0;
      else if (progress_seen)
        timer <= 13'd1;
      else
        timer <= timer + 13'd1;

      // Rewinds are counted one cycle after they are taken, together with the
      // progress and cut of that cycle, to keep the slot compare off the counters.
      rewind_taken <= count_rewind;
      progress_seen <= progress;
      cut_seen <= link_cut;

      retrain_pulse <= 1'b0;
      if (progress_seen | cut_seen) begin
        stall_count <= 3'd0;
      end else if (rewind_taken) begin
        stall_count <= stall_count + 3'd1;
        retrain_pulse <= stall_count == 3'd7;
      end
      if (rewind_taken)
        rewinds <= rewinds + 16'd1;
    end
  end

  // descriptor fetch; the sequence number follows from the oldest unacknowledged frame
  wire [5:0] fetch_offset = fetch_slot - ack_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      start_line <= 8'd0;
      start_beats <= 7'd0;
      start_vl <= 3'd0;
      start_seq <= 12'd0;
    end else begin
      start_pulse <= fetch & ~link_cut;
      if (fetch) begin
        start_line <= descriptor_line[fetch_slot[3:0]][7:0];
        start_beats <= descriptor_beats[fetch_slot[3:0]];
        start_vl <= descriptor_vl[fetch_slot[3:0]];
        start_seq <= ack_seq + {{6{fetch_offset[5]}}, fetch_offset};
      end
    end
  end

  // Line release, one frame a cycle. The frame being sent keeps its lines even
  // when an ACK passed it. The limit is registered and so lags a cycle, which
  // is safe because it never moves back.
  wire [5:0] first_lag = ack_slot - first_slot;
  wire       first_behind = sending & (first_lag != 6'd0) & ~first_lag[5];
  reg  [5:0] keep_slot;
  wire       release_now = release_slot != keep_slot;
  wire [6:0] frame_lines = {1'b0, descriptor_beats[release_slot[3:0]][6:1]} + 7'd1;
  wire [5:0] queued = write_slot - release_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_slot <= 6'd0;
      keep_slot <= 6'd0;
      released <= 1'b0;
      released_vl <= 3'd0;
      released_lines <= 7'd0;
      free_line <= 9'd0;
      free_slot <= 1'b0;
      framing_flag <= 1'b0;
      busy_flag <= 1'b0;
    end else begin
      keep_slot <= first_behind ? first_slot : ack_slot;
      released <= release_now;
      if (release_now) begin
        release_slot <= release_slot + 6'd1;
        released_vl <= descriptor_vl[release_slot[3:0]];
        released_lines <= frame_lines;
        free_line <= descriptor_line[release_slot[3:0]] + {2'd0, frame_lines};
      end
      free_slot <= frame_done ? (queued < 6'd15) : (queued < 6'd16);
      framing_flag <= sending | (link_up & frames_allowed & (next_slot != write_slot));
      busy_flag <= sending | (ack_slot != write_slot) | ack_hold | nak_hold | check_valid;
    end
  end

  assign slot_free = free_slot;

  assign send_start = start_pulse;
  assign send_line = start_line;
  assign send_beats = start_beats;
  assign send_vl = start_vl;
  assign send_seq = start_seq;

  assign release_valid = released;
  assign release_vl = released_vl;
  assign release_lines = released_lines;
  assign release_line = free_line;

  assign framing = framing_flag;
  assign busy = busy_flag;
  assign retrain_request = retrain_pulse;
  assign rewind_count = rewinds;

endmodule
