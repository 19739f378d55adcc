`timescale 1ns/1ps

module lnk_partner
  import lnk_tb_pkg::*;
(
  input  logic             rst_n,
  input  logic [3:0]       tx_lane_clk,
  input  logic [3:0]       rx_lane_clk,
  output logic [3:0][65:0] tx_data,
  input  logic [3:0][65:0] rx_data
);

  class partner_frame;
    int id;
    int vl;
    int beats;
    int lines;
    int serial;
  endclass

  class received_frame;
    int vl;
    int lines;
    int lines_read;
    logic [127:0] beats[$];
  endclass

  // knobs
  string name = "partner";
  real core_period_ns = 2.5;
  logic [15:0] frame_magic = MAGIC_PARTNER;
  lnk_tb_scoreboard sb_send;
  lnk_tb_scoreboard sb_receive;
  logic [3:0] lane_allow = 4'hF;
  int skew_words[4] = '{0, 0, 0, 0};
  int bit_offset[4] = '{0, 0, 0, 0};
  logic [3:0] tx_lane_dead = 4'h0;
  logic [3:0] rx_lane_ignore = 4'h0;
  bit hold_frames = 0;
  bit hold_acks = 0;
  int drop_acks = 0;
  int drop_credits = 0;
  logic [7:0] reader_hold = 8'h00;
  int reader_rate = 2;
  int reader_stall_percent = 0;
  bit withhold_align = 0;
  // 0 speaks the training of the design before round numbers: TRAIN carries
  // round and echo 0 and ALIGN does not wait for the echo
  int train_rounds = 1;
  bit retrain_request = 0;
  int fill_before_start = 0;
  int align_interval_rows = 16384;
  int corrupt_frame_id = -1;
  int credit_bias = 0;
  bit quiet_log = 1;
  realtime log_blocks_until = 0;

  // fault injection on the transmit lanes, before scrambling
  bit tx_inject_armed[4] = '{0, 0, 0, 0};
  int tx_inject_match[4];
  int tx_inject_bit[4];
  bit tx_inject_header[4];
  bit tx_inject_row_lane_only = 0;
  realtime tx_inject_time[4];

  // fault injection on the receive lanes, after descrambling
  bit rx_inject_armed[4] = '{0, 0, 0, 0};
  int rx_inject_match[4];
  int rx_inject_bit[4];

  // Transmit reset: while tx_reset is set the lanes send the unscrambled
  // SKIP block. Each lane first finishes the last row that any lane has
  // started, so rows stay whole across lanes on clocks of their own. With
  // tx_reset_search set, tx_reset is raised at a lane edge, and with
  // tx_reset_match only when exactly one lane's first SKIP will descramble
  // to type SKIP in the design.
  bit tx_reset = 0;
  bit tx_reset_search = 0;
  bit tx_reset_match = 0;
  int tx_reset_last_row = -1;
  bit tx_reset_lane_on[4] = '{0, 0, 0, 0};
  logic [7:0] tx_reset_junk[4];
  int tx_resets = 0;
  int tx_reset_skips = 0;

  // grants that the design's CREDITs must carry after a rebase
  bit credit_check = 0;
  int credit_floor[8];
  int credit_previous[8];
  int credit_checks[8];

  // extra block on a lane outside the active mask
  bit tx_stray_armed[4] = '{0, 0, 0, 0};
  bit stray_after_align = 0;

  // PRBS31 loop and checker
  bit prbs_loop[4] = '{0, 0, 0, 0};
  bit prbs_check[4] = '{0, 0, 0, 0};
  int prbs_errors[4] = '{0, 0, 0, 0};
  int prbs_words[4] = '{0, 0, 0, 0};
  bit loop_flip_armed[4] = '{0, 0, 0, 0};
  int loop_flip_bit[4];

  // Invalid headers on a transmit lane, in rounds: a round is a number of bad
  // headers at a given block spacing, and rounds are parted by a number of
  // good blocks.
  int header_rounds[4] = '{0, 0, 0, 0};
  int header_round_bad[4];
  int header_spacing[4];
  int header_pause[4];
  int header_bad_sent[4] = '{0, 0, 0, 0};

  // observations
  int tx_carried[4] = '{0, 0, 0, 0};
  int tx_skips[4] = '{0, 0, 0, 0};
  int tx_frame_blocks = 0;
  int tx_credit_blocks = 0;
  int tx_ack_blocks = 0;
  int rx_carried[4] = '{0, 0, 0, 0};
  int train_received = 0;
  logic [3:0] train_last_map;
  logic train_last_flag;
  logic [3:0] train_last_mask;
  int train_flag_count = 0;
  realtime train_first_time;
  realtime train_last_time;
  int align_rows_received = 0;
  int acks_received = 0;
  int naks_received = 0;
  int credits_received = 0;
  int credits_dropped = 0;
  realtime credit_seen[8];
  int control_crc_drops = 0;
  int crc_failures = 0;
  int frame_failures = 0;
  int naks_sent = 0;
  int rewinds = 0;
  int retrains = 0;
  int link_ups = 0;
  int rebases = 0;
  int duplicates = 0;
  int gaps = 0;
  int appear[int];
  int align_errors = 0;
  int row_timeouts = 0;
  realtime up_time;
  realtime last_rx_activity;
  realtime align_drive_time[4];

  // time from a NAK entering the transmit lanes to the START of the frame it names
  bit nak_answer_wait = 0;
  realtime nak_answer_start;
  logic [11:0] nak_answer_seq;
  real nak_answer_worst_ns = 0.0;

  // Beats of the other side's frames that went missing inside a frame. The
  // first block of a beat names the frame and the beat, so a jump in the
  // beat index shows how much of the stream between them was lost.
  logic [15:0] receive_magic = MAGIC_HOST;
  int beat_last_id = -1;
  int beat_last_index;
  int beat_gap_worst = 0;

  // credit-return watch, on the receive lanes
  bit watch_credit = 0;
  int watch_vl;
  logic [11:0] watch_grant;
  realtime watch_credit_edge;
  int watch_id = -1;
  int watch_lane = -1;
  realtime watch_terminate_sample;
  realtime rx_edge[4];
  realtime rx_edge_previous[4];
  realtime rx_edge_earlier[4];

  // The core handles one row a cycle on a clock a little faster than the
  // lanes, so that it can fill the line.
  logic clk = 1'b0;

  initial begin
    realtime next_edge;
    next_edge = 0.3;
    forever begin
      next_edge += core_period_ns / 2.0;
      #(next_edge - $realtime) clk = ~clk;
    end
  end

  function automatic int cycles_of(real ns);
    return int'(ns / core_period_ns);
  endfunction

  // lane queues: transmit entries carry a watch tag in bit 66
  localparam int TX_FIFO_DEPTH = 4;
  localparam int RX_QUEUE_DEPTH = 32;
  logic [66:0] tx_fifo[4][$];
  int tx_fifo_row[4][$];
  int tx_sent_row[4] = '{-1, -1, -1, -1};
  int tx_row_count = 0;
  logic [57:0] tx_line_state[4];
  logic [65:0] rx_queue[4][$];
  logic [3:0] rx_locked = 4'h0;
  logic [65:0] loop_queue[4][$];

  // sender state
  partner_frame host_queue[$];
  partner_frame replay_queue[$];
  partner_frame current_frame;
  int next_frame_id = 1;
  int next_serial = 0;
  int ack_serial = 0;
  int sent_max = -1;
  int send_serial = 0;
  int seq_base = 0;
  int current_serial = -1;
  int current_position;
  logic [31:0] current_crc;
  int pinned_lines = 0;
  bit rewind_pending = 0;
  int resent_max = -1;
  int rewinds_without_progress = 0;
  int replay_timer = 0;
  int replay_lines = 0;
  int debit[8];
  logic [11:0] last_grant[8];
  int fill_pending = 0;

  // receiver state
  logic [11:0] expected_seq;
  bit nak_queued;
  bit in_frame;
  int rx_vl;
  logic [11:0] rx_seq;
  logic [31:0] rx_crc;
  int rx_blocks;
  int rx_lines;
  logic [63:0] rx_half;
  received_frame rx_frame;
  bit peek_pending;
  int vl_used[8];
  received_frame ready_queue[8][$];
  logic [11:0] grant[8];
  logic [11:0] grant_sent[8];
  bit credit_due[8];
  bit ack_due;
  logic [11:0] ack_value;
  bit nak_due;
  logic [11:0] nak_value;
  int reader_vl = 0;

  // link state
  bit up;
  bit reset_flag;
  logic [3:0] own_map;
  logic [3:0] peer_map;
  bit peer_seen;
  bit peer_flag;
  logic [3:0] peer_mask;
  logic [2:0] own_round;
  logic [2:0] peer_round;
  logic [2:0] peer_echo;
  logic [3:0] proposal;
  logic [3:0] sent_mask;
  logic [3:0] active_mask;
  bit align_request;
  bit align_sent;
  bit aligned;
  bit last_sent_flag;
  int train_timer;
  int proposal_rows;
  int echo_rows;
  bit frames_allowed;
  bit awake;
  int quiet_cycles;
  bit align_due;
  int rows_since_align;
  int refresh_timer;
  int row_wait;

  localparam int IDLE_CYCLES = 16;
  int credit_refresh_cycles;
  int row_timeout_cycles;
  int replay_timeout_cycles;
  int train_timeout_cycles;

  function automatic logic [11:0] seq_of(int serial);
    return 12'(serial - seq_base);
  endfunction

  function automatic int lines_of(int beats);
    return (beats + 1) / 2;
  endfunction

  function automatic int credit_of(int vl);
    return int'(12'(last_grant[vl] - 12'(debit[vl])));
  endfunction

  function automatic void note(string message);
    if (!quiet_log)
      $display("%t %s: %s", $realtime, name, message);
  endfunction

  // host side
  function automatic int queue_frame(int vl, int beats);
    partner_frame frame;
    frame = new();
    frame.id = next_frame_id++;
    frame.vl = vl;
    frame.beats = beats;
    frame.lines = lines_of(beats);
    host_queue.push_back(frame);
    return frame.id;
  endfunction

  // a frame whose name and content are given by the caller
  function automatic void queue_named_frame(int id, int vl, int beats);
    partner_frame frame;
    frame = new();
    frame.id = id;
    frame.vl = vl;
    frame.beats = beats;
    frame.lines = lines_of(beats);
    host_queue.push_back(frame);
  endfunction

  function automatic int replay_lines_of(int vl);
    int total = 0;
    foreach (replay_queue[i])
      if (replay_queue[i].vl == vl) total += replay_queue[i].lines;
    return total;
  endfunction

  function automatic int outstanding();
    return replay_queue.size() + host_queue.size();
  endfunction

  function automatic int lines_held();
    int total = 0;
    for (int vl = 0; vl < 8; vl++) total += vl_used[vl];
    return total;
  endfunction

  // reset
  task automatic core_reset();
    host_queue.delete();
    replay_queue.delete();
    current_frame = null;
    current_serial = -1;
    ack_serial = next_serial;
    sent_max = next_serial - 1;
    send_serial = next_serial;
    seq_base = next_serial;
    pinned_lines = 0;
    rewind_pending = 0;
    resent_max = -1;
    rewinds_without_progress = 0;
    replay_timer = 0;
    replay_lines = 0;
    fill_pending = 0;
    for (int vl = 0; vl < 8; vl++) begin
      debit[vl] = 0;
      last_grant[vl] = 0;
      vl_used[vl] = 0;
      ready_queue[vl].delete();
      grant[vl] = 12'd256;
      grant_sent[vl] = 12'd256;
      credit_due[vl] = 0;
    end
    expected_seq = 0;
    nak_queued = 0;
    in_frame = 0;
    peek_pending = 0;
    ack_due = 0;
    nak_due = 0;
    up = 0;
    reset_flag = 1;
    peer_seen = 0;
    peer_map = 0;
    peer_flag = 0;
    peer_mask = 0;
    own_round = 0;
    peer_round = 0;
    peer_echo = 0;
    echo_rows = 0;
    proposal = 0;
    sent_mask = 0;
    active_mask = 0;
    align_request = 0;
    align_sent = 0;
    aligned = 0;
    last_sent_flag = 1;
    train_timer = 0;
    frames_allowed = 0;
    awake = 1;
    quiet_cycles = 0;
    align_due = 0;
    rows_since_align = 0;
    refresh_timer = 0;
    row_wait = 0;
    for (int lane = 0; lane < 4; lane++) begin
      tx_fifo[lane].delete();
      tx_fifo_row[lane].delete();
      rx_queue[lane].delete();
    end
  endtask

  // The first unscrambled SKIP of a lane descrambles in the design with the
  // last 58 line bits before it. A lane that has not yet sent the last row
  // started will send it first, so its state is carried through that row.
  function automatic void tx_reset_try();
    int last_row;
    int skip_lanes;
    logic [57:0] state;
    logic [121:0] stream;
    logic [65:0] skip;
    logic [7:0] junk[4];
    skip = skip_block();
    last_row = -1;
    for (int lane = 0; lane < 4; lane++)
      if (tx_sent_row[lane] > last_row) last_row = tx_sent_row[lane];
    skip_lanes = 0;
    for (int lane = 0; lane < 4; lane++) begin
      state = tx_line_state[lane];
      foreach (tx_fifo_row[lane][i])
        if (tx_fifo_row[lane][i] <= last_row) begin
          stream = scramble64(state, tx_fifo[lane][i][65:2]);
          state = stream[121:64];
        end
      stream = descramble64(state, skip[65:2]);
      junk[lane] = stream[7:0];
      if (junk[lane] == TYPE_SKIP) skip_lanes++;
    end
    if (tx_reset_match && skip_lanes != 1)
      return;
    tx_reset_last_row = last_row;
    tx_reset_junk = junk;
    tx_reset_search = 0;
    tx_reset = 1;
    tx_resets++;
  endfunction

  // transmit lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_tx_lane
    logic [57:0] scrambler = '0;
    logic [65:0] previous_block = '0;
    logic [66:0] delay_line[$];
    bit sample_pending = 0;
    logic [30:0] prbs_state = 31'h7FFF_FFFF;
    bit loop_primed = 0;
    int header_wait = 0;
    int header_in_round = 0;

    always @(posedge tx_lane_clk[lane]) begin
      logic [66:0] entry;
      logic [65:0] block;
      logic [63:0] scrambled;
      logic [65:0] word;
      logic [66:0] out;
      logic bit_value;

      if (sample_pending) begin
        watch_terminate_sample = $realtime;
        sample_pending = 0;
      end

      if (!prbs_loop[lane])
        loop_primed = 0;
      else if (loop_queue[lane].size() >= 4)
        loop_primed = 1;

      // The loop starts four words deep, so that the drift between tx_clk
      // and this lane's clock takes far longer than a test to slip a word.
      if (prbs_loop[lane]) begin
        word = '0;
        if (loop_queue[lane].size() != 0)
          word = loop_queue[lane][0];
        if (loop_primed && loop_queue[lane].size() > 1)
          void'(loop_queue[lane].pop_front());
        if (loop_flip_armed[lane]) begin
          word[loop_flip_bit[lane]] = ~word[loop_flip_bit[lane]];
          loop_flip_armed[lane] = 0;
        end
        tx_data[lane] <= word;
      end else begin
        entry = {1'b0, skip_block()};
        if (!tx_reset)
          tx_reset_lane_on[lane] = 0;
        else if (tx_fifo_row[lane].size() == 0 || tx_fifo_row[lane][0] > tx_reset_last_row)
          tx_reset_lane_on[lane] = 1;
        if (tx_reset_lane_on[lane]) begin
          tx_fifo[lane].delete();
          tx_fifo_row[lane].delete();
        end else if (rst_n && tx_fifo[lane].size() != 0) begin
          entry = tx_fifo[lane].pop_front();
          tx_sent_row[lane] = tx_fifo_row[lane].pop_front();
        end
        if (tx_stray_armed[lane] && !is_carried(entry[65:0])) begin
          entry = {1'b0, control_block(TYPE_FILL, '0)};
          tx_stray_armed[lane] = 0;
        end
        block = entry[65:0];

        if (is_carried(block))
          tx_carried[lane]++;
        else if (block_type(block) == TYPE_SKIP)
          tx_skips[lane]++;
        if (is_control(block) && block_type(block) == TYPE_ALIGN)
          align_drive_time[lane] = $realtime + skew_words[lane] * 2.56;

        if (tx_inject_armed[lane] &&
            ((tx_inject_match[lane] == MATCH_DATA && is_data(block)) ||
             (tx_inject_match[lane] != MATCH_DATA && is_control(block) &&
              block_type(block) == 8'(tx_inject_match[lane])))) begin
          if (tx_inject_header[lane])
            block[1:0] = 2'b11;
          else
            block[tx_inject_bit[lane] + 2] = ~block[tx_inject_bit[lane] + 2];
          tx_inject_armed[lane] = 0;
          tx_inject_time[lane] = $realtime;
        end

        if (header_rounds[lane] == 0) begin
          header_wait = 0;
          header_in_round = 0;
        end else if (header_wait > 0) begin
          header_wait--;
        end else begin
          block[1:0] = 2'b11;
          header_bad_sent[lane]++;
          header_in_round++;
          header_wait = header_spacing[lane] - 1;
          if (header_in_round == header_round_bad[lane]) begin
            header_in_round = 0;
            header_wait = header_pause[lane];
            header_rounds[lane]--;
          end
        end

        // in a transmit reset the block goes out as it is, and the scrambler
        // takes its zero payload bits as the design's descrambler does
        if (tx_reset_lane_on[lane]) begin
          word = skip_block();
          scrambler = '0;
          tx_reset_skips++;
        end else begin
          {scrambler, scrambled} = scramble64(scrambler, block[65:2]);
          word = {scrambled, block[1:0]};
        end
        tx_line_state[lane] = scrambler;
        if (tx_reset_search)
          tx_reset_try();
        if (bit_offset[lane] != 0) begin
          logic [131:0] joined;
          joined = {word, previous_block};
          previous_block = word;
          word = 66'(joined >> (66 - bit_offset[lane]));
        end else begin
          previous_block = word;
        end
        if (tx_lane_dead[lane]) begin
          for (int i = 0; i < 66; i++) begin
            bit_value = prbs_state[30] ^ prbs_state[27];
            word[i] = bit_value;
            prbs_state = {prbs_state[29:0], bit_value};
          end
        end

        delay_line.push_back({entry[66], word});
        if (delay_line.size() > skew_words[lane]) begin
          out = delay_line.pop_front();
          if (out[66]) begin
            sample_pending = 1;
            watch_lane = lane;
          end
          tx_data[lane] <= out[65:0];
        end else begin
          tx_data[lane] <= '0;
        end
        while (delay_line.size() > skew_words[lane] + 1)
          void'(delay_line.pop_front());
      end
    end
  end

  // receive lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_lane
    logic [65:0] previous_word = '0;
    int offset = 0;
    int good_headers = 0;
    int window_count = 0;
    int window_bad = 0;
    logic [57:0] descrambler = '0;
    logic [30:0] prbs_history = '0;
    int prbs_good_words = 0;

    always @(posedge rx_lane_clk[lane]) begin
      logic [65:0] word;
      logic [65:0] candidate;
      logic [63:0] payload;
      logic [65:0] block;
      logic header_good;
      logic bit_value;
      logic wrong;

      rx_edge_earlier[lane] = rx_edge_previous[lane];
      rx_edge_previous[lane] = rx_edge[lane];
      rx_edge[lane] = $realtime;
      word = rx_data[lane];
      if (prbs_loop[lane])
        loop_queue[lane].push_back(word);
      while (loop_queue[lane].size() > 8)
        void'(loop_queue[lane].pop_front());

      if (prbs_check[lane]) begin
        wrong = 0;
        for (int i = 0; i < 66; i++) begin
          bit_value = prbs_history[30] ^ prbs_history[27];
          if (bit_value != word[i]) wrong = 1;
          prbs_history = {prbs_history[29:0], word[i]};
        end
        prbs_words[lane]++;
        if (wrong) begin
          if (prbs_good_words >= 4) prbs_errors[lane]++;
          prbs_good_words = 0;
        end else if (prbs_good_words < 4) begin
          prbs_good_words++;
        end
      end

      candidate = 66'({word, previous_word} >> offset);
      previous_word = word;
      header_good = candidate[0] ^ candidate[1];

      {descrambler, payload} = descramble64(descrambler, candidate[65:2]);

      if (!rx_locked[lane]) begin
        if (header_good) begin
          good_headers++;
          if (good_headers >= 64) begin
            rx_locked[lane] = 1;
            window_count = 0;
            window_bad = 0;
          end
        end else begin
          good_headers = 0;
          offset = (offset + 1) % 66;
        end
      end else begin
        window_count++;
        if (!header_good) window_bad++;
        if (window_bad >= 16) begin
          rx_locked[lane] = 0;
          good_headers = 0;
        end else if (window_count >= 64) begin
          window_count = 0;
          window_bad = 0;
        end
      end

      if (rx_locked[lane] && !rx_lane_ignore[lane]) begin
        // An unscrambled SKIP is taken by its raw bits, since the first one
        // of a transmit reset descrambles with the scrambled bits before it.
        if (candidate == skip_block())
          block = skip_block();
        else
          block = header_good ? {payload, candidate[1:0]} : error_block();
        if (rx_inject_armed[lane] &&
            ((rx_inject_match[lane] == MATCH_DATA && is_data(block)) ||
             (rx_inject_match[lane] != MATCH_DATA && is_control(block) &&
              block_type(block) == 8'(rx_inject_match[lane])))) begin
          block[rx_inject_bit[lane] + 2] = ~block[rx_inject_bit[lane] + 2];
          rx_inject_armed[lane] = 0;
        end
        if (is_carried(block)) begin
          rx_carried[lane]++;
          last_rx_activity = $realtime;
        end
        if (watch_credit && is_control(block) && block_type(block) == TYPE_CREDIT && crc8_good(block) &&
            int'(block[12:10]) == watch_vl && 12'(block[29:18] - watch_grant) < 12'd2048) begin
          // the block began in the word sampled at the previous edge, so it
          // first showed on the line after the edge before that
          watch_credit_edge = rx_edge_earlier[lane];
          watch_credit = 0;
        end
        if (!(is_control(block) && block_type(block) == TYPE_SKIP) && rst_n &&
            (lane_enable_of(lane))) begin
          if (rx_queue[lane].size() < RX_QUEUE_DEPTH)
            rx_queue[lane].push_back(block);
        end
      end
    end
  end

  function automatic bit lane_enable_of(int lane);
    if (!up && !aligned)
      return 1;
    return active_mask[lane];
  endfunction

  // training
  task automatic start_training(string reason);
    if (up || aligned || align_sent)
      note($sformatf("training starts: %s", reason));
    if (in_frame) begin
      vl_used[rx_vl] -= rx_lines;
      in_frame = 0;
    end
    if (current_serial >= 0) begin
      replay_lines -= pinned_lines;
      pinned_lines = 0;
      current_serial = -1;
      current_frame = null;
    end
    if (up) retrains++;
    up = 0;
    aligned = 0;
    align_sent = 0;
    align_request = 0;
    peer_seen = 0;
    peer_flag = 0;
    peer_round = 0;
    if (train_rounds != 0)
      own_round = (own_round == 3'd7) ? 3'd1 : own_round + 3'd1;
    proposal = 0;
    proposal_rows = 0;
    echo_rows = 0;
    train_timer = 0;
    frames_allowed = 0;
    row_wait = 0;
    rewinds_without_progress = 0;
  endtask

  task automatic link_start();
    bit rebase;
    up = 1;
    link_ups++;
    up_time = $realtime;
    active_mask = sent_mask;
    rebase = last_sent_flag || peer_flag;
    if (rebase) begin
      rebases++;
      expected_seq = 0;
      nak_queued = 0;
      for (int vl = 0; vl < 8; vl++) begin
        grant[vl] = 12'(VL_LINES - vl_used[vl]);
        debit[vl] = replay_lines_of(vl);
        last_grant[vl] = 12'(debit[vl]);
      end
      seq_base = ack_serial;
      ack_due = 0;
      nak_due = 0;
    end
    note($sformatf("link up on %b%s", active_mask, rebase ? ", rebase" : ""));
    rewind_pending = 1;
    for (int vl = 0; vl < 8; vl++) credit_due[vl] = 1;
    frames_allowed = 0;
    awake = 1;
    quiet_cycles = 0;
    align_due = 0;
    rows_since_align = 0;
    refresh_timer = 0;
    row_wait = 0;
    replay_timer = 0;
  endtask

  task automatic control_step();
    own_map = rx_locked & ~rx_lane_ignore & lane_allow;
    if (!up) begin
      train_timer++;
      if ((peer_seen ? widest_mask(own_map & peer_map) : 4'h0) != proposal) begin
        proposal = peer_seen ? widest_mask(own_map & peer_map) : 4'h0;
        proposal_rows = 0;
      end
      // the proposal and the echo must have gone out in TRAIN rows for a round trip first
      if (!align_sent && !align_request && !withhold_align && proposal != 0 &&
          peer_seen && peer_mask == proposal && proposal_rows >= 32 &&
          (train_rounds == 0 || (peer_echo == own_round && echo_rows >= 32))) begin
        align_request = 1;
        sent_mask = proposal;
      end
      if (align_sent && aligned)
        link_start();
      else if (train_timer >= train_timeout_cycles) begin
        note("training timeout");
        start_training("timeout");
      end
    end else begin
      if ((active_mask & ~(rx_locked & ~rx_lane_ignore)) != 0)
        start_training("lane lost lock");
      else if (retrain_request)
        start_training("retrain request");
      else if (rewinds_without_progress >= 8)
        start_training("eight rewinds without progress");
    end
    retrain_request = 0;
  endtask

  // acknowledgements and credits received
  task automatic handle_ack(logic [11:0] seq);
    int serial;
    if (ack_serial > sent_max)
      return;
    serial = ack_serial + int'(12'(seq - seq_of(ack_serial)));
    if (serial > sent_max)
      return;
    while (replay_queue.size() > 0 && replay_queue[0].serial <= serial) begin
      if (replay_queue[0].serial == current_serial)
        pinned_lines += replay_queue[0].lines;
      else
        replay_lines -= replay_queue[0].lines;
      void'(replay_queue.pop_front());
    end
    ack_serial = serial + 1;
    rewinds_without_progress = 0;
    replay_timer = 0;
  endtask

  task automatic handle_nak(logic [11:0] seq);
    int serial;
    handle_ack(12'(seq - 1));
    serial = ack_serial + int'(12'(seq - seq_of(ack_serial)));
    if (serial > sent_max || serial != ack_serial)
      return;
    if (serial <= resent_max)
      return;
    rewind_pending = 1;
  endtask

  task automatic handle_credit(int vl, logic [11:0] value);
    if (12'(value - 12'(debit[vl])) > 12'd256) begin
      credits_dropped++;
      return;
    end
    last_grant[vl] = 12'(value + credit_bias);
    if (up)
      frames_allowed = 1;
  endtask

  // receiver
  task automatic queue_nak();
    if (!nak_queued) begin
      nak_due = 1;
      nak_value = expected_seq;
      nak_queued = 1;
    end
  endtask

  task automatic frame_fail(string reason);
    note($sformatf("frame %0d on VL %0d fails: %s", rx_seq, rx_vl, reason));
    frame_failures++;
    vl_used[rx_vl] -= rx_lines;
    in_frame = 0;
    queue_nak();
  endtask

  task automatic receive_start(logic [65:0] block);
    logic [11:0] seq;
    logic [11:0] distance;
    seq = block[29:18];
    if (nak_answer_wait && seq == nak_answer_seq) begin
      nak_answer_wait = 0;
      if ($realtime - nak_answer_start > nak_answer_worst_ns)
        nak_answer_worst_ns = $realtime - nak_answer_start;
    end
    distance = 12'(expected_seq - seq);
    if (distance == 0) begin
      in_frame = 1;
      rx_vl = int'(block[12:10]);
      rx_seq = seq;
      rx_crc = crc32_fast(32'hFFFF_FFFF, block[65:2]);
      rx_blocks = 0;
      rx_lines = 0;
      rx_frame = new();
      rx_frame.vl = rx_vl;
    end else if (distance <= 12'd2048) begin
      duplicates++;
      ack_due = 1;
      ack_value = 12'(expected_seq - 1);
    end else begin
      gaps++;
      queue_nak();
    end
  endtask

  task automatic receive_terminate(logic [65:0] block);
    if (rx_blocks < 2 || rx_blocks[0]) begin
      frame_fail("odd or short frame");
    end else if (~rx_crc != block[41:10]) begin
      crc_failures++;
      frame_fail("CRC-32");
    end else begin
      rx_frame.lines = rx_lines;
      rx_frame.lines_read = 0;
      ready_queue[rx_vl].push_back(rx_frame);
      in_frame = 0;
      if (nak_due && nak_value == rx_seq)
        nak_due = 0;
      expected_seq = 12'(expected_seq + 1);
      nak_queued = 0;
      ack_due = 1;
      ack_value = rx_seq;
    end
  endtask

  task automatic receive_data(logic [65:0] block);
    logic [63:0] payload;
    payload = block[65:2];
    if (payload[63:48] == receive_magic && payload[7:0] < 8) begin
      if (int'(payload[47:24]) == beat_last_id && int'(payload[23:16]) - beat_last_index - 1 > beat_gap_worst)
        beat_gap_worst = int'(payload[23:16]) - beat_last_index - 1;
      beat_last_id = int'(payload[47:24]);
      beat_last_index = int'(payload[23:16]);
    end
    if (peek_pending) begin
      int id;
      id = int'(payload[47:24]);
      if (appear.exists(id)) appear[id]++;
      else appear[id] = 1;
      peek_pending = 0;
    end
    if (!in_frame)
      return;
    if (rx_blocks == 256) begin
      frame_fail("more than 256 data blocks");
      return;
    end
    if (rx_blocks % 4 == 0) begin
      if (vl_used[rx_vl] >= VL_LINES) begin
        fail($sformatf("%s: VL %0d buffer overrun, the sender had no credit", name, rx_vl));
        frame_fail("no free line");
        return;
      end
      vl_used[rx_vl]++;
      rx_lines++;
    end
    rx_crc = crc32_fast(rx_crc, payload);
    if (rx_blocks[0])
      rx_frame.beats.push_back({payload, rx_half});
    else
      rx_half = payload;
    rx_blocks++;
  endtask

  task automatic receive_block(logic [65:0] block, int lane);
    logic [7:0] kind;
    if ($realtime < log_blocks_until)
      $display("%t %s: lane %0d %s %h", $realtime, name, lane, block_name(block), block);
    if (is_data(block)) begin
      receive_data(block);
      return;
    end
    kind = block_type(block);
    if (kind == TYPE_ERROR) begin
      if (in_frame) frame_fail("ERROR block");
      return;
    end
    if (kind == TYPE_SKIP)
      return;
    if (!crc8_good(block)) begin
      control_crc_drops++;
      return;
    end
    if (credit_check && kind == TYPE_CREDIT)
      check_credit_grant(int'(block[12:10]), int'(block[29:18]));
    if (!up && kind != TYPE_TRAIN)
      return;
    if (kind != TYPE_TRAIN && kind != TYPE_ALIGN)
      reset_flag = 0;
    case (kind)
      TYPE_TRAIN: begin
        record_train(block, lane);
        start_training("TRAIN in the aligned stream");
      end
      TYPE_START: begin
        peek_pending = 1;
        if (in_frame)
          frame_fail("START inside a frame");
        else
          receive_start(block);
      end
      TYPE_TERMINATE: begin
        peek_pending = 0;
        if (in_frame) receive_terminate(block);
      end
      TYPE_ACK: begin
        acks_received++;
        handle_ack(block[21:10]);
      end
      TYPE_NAK: begin
        naks_received++;
        handle_nak(block[21:10]);
      end
      TYPE_CREDIT: begin
        credits_received++;
        credit_seen[int'(block[12:10])] = $realtime;
        handle_credit(int'(block[12:10]), block[29:18]);
      end
      default: ;
    endcase
  endtask

  // A CREDIT after the rebase carries the VL's free lines: no fewer than
  // were free at the rebase, as far as the host had read by then, no more
  // than the whole VL, and no fewer than the CREDIT before it, since no frame
  // is written in the meantime.
  task automatic check_credit_grant(int vl, int value);
    credit_checks[vl]++;
    if (value > VL_LINES || value < credit_floor[vl] || value < credit_previous[vl]) begin
      fail($sformatf("%s: CREDIT %0d for VL %0d after the rebase carries grant %0d, expected %0d to %0d and at least the %0d of the CREDIT before",
                     name, credit_checks[vl], vl, value, credit_floor[vl], VL_LINES, credit_previous[vl]));
    end else begin
      credit_previous[vl] = value;
    end
  endtask

  task automatic record_train(logic [65:0] block, int lane);
    train_received++;
    if (train_received == 1) train_first_time = $realtime;
    train_last_time = $realtime;
    train_last_map = block[13:10];
    train_last_flag = block[14];
    train_last_mask = block[21:18];
    if (block[14]) train_flag_count++;
    if (int'(block[23:22]) != lane)
      fail($sformatf("%s: TRAIN on lane %0d names lane %0d", name, lane, block[23:22]));
    peer_map = block[13:10];
    peer_flag = block[14];
    peer_mask = block[21:18];
    if (block[17:15] != peer_round) begin
      echo_rows = 0;
      // An ALIGN row asked for but not yet sent would follow TRAIN rows with
      // the old echo, so the request is withdrawn.
      if (train_rounds != 0) align_request = 0;
    end
    peer_round = block[17:15];
    peer_echo = block[27:25];
    peer_seen = 1;
  endtask

  task automatic receive_step();
    logic [3:0] mask;
    bit all_ready;
    bit any_ready;
    int aligns;
    logic [65:0] row[4];

    if (!aligned) begin
      mask = align_sent ? sent_mask : proposal;
      for (int lane = 0; lane < 4; lane++) begin
        if (rx_queue[lane].size() == 0) continue;
        if (mask[lane] && is_control(rx_queue[lane][0]) && block_type(rx_queue[lane][0]) == TYPE_ALIGN &&
            crc8_good(rx_queue[lane][0]))
          continue;
        if (is_control(rx_queue[lane][0]) && block_type(rx_queue[lane][0]) == TYPE_TRAIN &&
            crc8_good(rx_queue[lane][0]))
          record_train(rx_queue[lane][0], lane);
        void'(rx_queue[lane].pop_front());
      end
      if (mask != 0) begin
        all_ready = 1;
        for (int lane = 0; lane < 4; lane++)
          if (mask[lane] && !(rx_queue[lane].size() > 0 && is_control(rx_queue[lane][0]) &&
                              block_type(rx_queue[lane][0]) == TYPE_ALIGN && crc8_good(rx_queue[lane][0])))
            all_ready = 0;
        if (all_ready) begin
          for (int lane = 0; lane < 4; lane++)
            if (mask[lane]) void'(rx_queue[lane].pop_front());
          aligned = 1;
          active_mask = mask;
          note($sformatf("receiver aligned on %b", mask));
          align_rows_received++;
          row_wait = 0;
        end
      end
      return;
    end

    mask = active_mask;
    all_ready = 1;
    any_ready = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!mask[lane]) begin
        rx_queue[lane].delete();
        continue;
      end
      if (rx_queue[lane].size() == 0) all_ready = 0;
      else any_ready = 1;
    end
    if (!all_ready) begin
      if (any_ready) begin
        row_wait++;
        if (row_wait >= row_timeout_cycles && up) begin
          row_timeouts++;
          start_training("row timeout");
        end
      end
      return;
    end
    row_wait = 0;
    aligns = 0;
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane]) begin
        row[lane] = rx_queue[lane].pop_front();
        if (is_control(row[lane]) && block_type(row[lane]) == TYPE_ALIGN) aligns++;
      end
    if (aligns == mask_width(mask)) begin
      align_rows_received++;
      return;
    end
    if (aligns != 0) begin
      align_errors++;
      start_training("ALIGN on some lanes of a row");
      return;
    end
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane] && aligned) receive_block(row[lane], lane);
  endtask

  // host read side of the VL buffers
  task automatic reader_step();
    int budget;
    budget = reader_rate;
    if (reader_stall_percent > 0 && $urandom_range(99) < reader_stall_percent)
      return;
    for (int step = 0; step < 8 && budget > 0; step++) begin
      int vl;
      vl = (reader_vl + step) % 8;
      while (budget > 0 && !reader_hold[vl] && ready_queue[vl].size() > 0) begin
        received_frame frame;
        frame = ready_queue[vl][0];
        frame.lines_read++;
        vl_used[vl]--;
        grant[vl] = 12'(grant[vl] + 1);
        budget--;
        if (frame.lines_read == frame.lines) begin
          if (sb_receive != null)
            sb_receive.delivered(vl, frame.beats);
          void'(ready_queue[vl].pop_front());
        end
      end
    end
    reader_vl = (reader_vl + 1) % 8;
  endtask

  // sender
  task automatic accept_step();
    partner_frame frame;
    if (!up || host_queue.size() == 0)
      return;
    frame = host_queue[0];
    if (credit_of(frame.vl) < frame.lines || replay_lines + frame.lines > REPLAY_LINES)
      return;
    void'(host_queue.pop_front());
    frame.serial = next_serial++;
    replay_queue.push_back(frame);
    replay_lines += frame.lines;
    debit[frame.vl] += frame.lines;
    if (sb_send != null)
      sb_send.sent(frame.vl, frame.id);
  endtask

  function automatic bit frame_ready();
    int serial;
    if (current_serial >= 0)
      return 1;
    if (!up || !frames_allowed || hold_frames)
      return 0;
    serial = rewind_pending ? ack_serial : (send_serial > ack_serial ? send_serial : ack_serial);
    return serial < next_serial;
  endfunction

  function automatic bit control_ready();
    if (nak_due) return 1;
    if (ack_due && !hold_acks) return 1;
    for (int vl = 0; vl < 8; vl++)
      if (credit_due[vl]) return 1;
    return 0;
  endfunction

  function automatic bit next_block(output logic [66:0] entry);
    entry = '0;
    if (nak_due) begin
      nak_due = 0;
      naks_sent++;
      if (!nak_answer_wait) begin
        nak_answer_wait = 1;
        nak_answer_start = $realtime;
        nak_answer_seq = nak_value;
      end
      entry = {1'b0, seq_block(TYPE_NAK, nak_value)};
      tx_ack_blocks++;
      return 1;
    end
    if (ack_due && !hold_acks) begin
      ack_due = 0;
      if (drop_acks > 0)
        drop_acks--;
      else begin
        entry = {1'b0, seq_block(TYPE_ACK, ack_value)};
        tx_ack_blocks++;
        return 1;
      end
    end
    for (int vl = 0; vl < 8; vl++)
      if (credit_due[vl]) begin
        credit_due[vl] = 0;
        grant_sent[vl] = grant[vl];
        if (drop_credits > 0) begin
          drop_credits--;
          continue;
        end
        entry = {1'b0, credit_block(3'(vl), grant[vl])};
        tx_credit_blocks++;
        return 1;
      end
    if (current_serial < 0) begin
      int serial;
      if (!frame_ready())
        return 0;
      if (rewind_pending) begin
        rewind_pending = 0;
        send_serial = ack_serial;
        resent_max = -1;
        rewinds++;
        rewinds_without_progress++;
        replay_timer = 0;
      end
      serial = send_serial > ack_serial ? send_serial : ack_serial;
      if (serial >= next_serial)
        return 0;
      if (fill_pending > 0) begin
        fill_pending--;
        entry = {1'b0, control_block(TYPE_FILL, '0)};
        return 1;
      end
      current_frame = replay_queue[serial - replay_queue[0].serial];
      current_serial = serial;
      current_position = 0;
      pinned_lines = 0;
      send_serial = serial + 1;
      if (serial <= sent_max) begin
        if (serial > resent_max) resent_max = serial;
      end else begin
        sent_max = serial;
      end
    end
    if (current_position == 0) begin
      entry = {1'b0, start_block(3'(current_frame.vl), seq_of(current_serial))};
      current_crc = crc32_fast(32'hFFFF_FFFF, entry[65:2]);
    end else if (current_position <= 2 * current_frame.beats) begin
      logic [127:0] beat;
      logic [63:0] payload;
      beat = frame_beat(frame_magic, current_frame.id, current_frame.vl, current_frame.beats,
                        (current_position - 1) / 2);
      payload = (current_position % 2 == 1) ? beat[63:0] : beat[127:64];
      current_crc = crc32_fast(current_crc, payload);
      if (current_frame.id == corrupt_frame_id && current_position == 1) begin
        payload[9] = ~payload[9];
        corrupt_frame_id = -1;
      end
      entry = {1'b0, data_block(payload)};
    end else begin
      entry = {current_frame.id == watch_id, terminate_block(~current_crc)};
      if (current_frame.id == watch_id) watch_id = -1;
      replay_lines -= pinned_lines;
      pinned_lines = 0;
      current_serial = -1;
      current_frame = null;
      tx_frame_blocks++;
      return 1;
    end
    current_position++;
    tx_frame_blocks++;
    return 1;
  endfunction

  function automatic bit lanes_have_room(logic [3:0] mask);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane] && tx_fifo[lane].size() >= TX_FIFO_DEPTH) return 0;
    return 1;
  endfunction

  task automatic write_row(logic [3:0] mask, logic [66:0] row[4]);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane]) begin
        tx_fifo[lane].push_back(row[lane]);
        tx_fifo_row[lane].push_back(tx_row_count);
      end
    tx_row_count++;
  endtask

  task automatic transmit_step();
    logic [66:0] row[4];
    logic [66:0] entry;
    int count;
    if (tx_reset)
      return;
    if (!up) begin
      if (!lanes_have_room(4'hF))
        return;
      if (align_request) begin
        for (int lane = 0; lane < 4; lane++)
          row[lane] = {1'b0, control_block(TYPE_ALIGN, '0)};
        write_row(sent_mask, row);
        align_request = 0;
        align_sent = 1;
        note($sformatf("ALIGN row sent on %b", sent_mask));
        if (stray_after_align)
          for (int lane = 0; lane < 4; lane++)
            if (!sent_mask[lane]) tx_stray_armed[lane] = 1;
      end else if (!align_sent) begin
        for (int lane = 0; lane < 4; lane++)
          row[lane] = {1'b0, train_block(own_map, reset_flag, proposal, 2'(lane),
                                         train_rounds != 0 ? own_round : 3'd0,
                                         train_rounds != 0 ? peer_round : 3'd0)};
        last_sent_flag = reset_flag;
        write_row(4'hF, row);
        proposal_rows++;
        echo_rows++;
      end
      return;
    end

    if (!lanes_have_room(active_mask))
      return;
    if ((align_due || rows_since_align >= align_interval_rows) && (control_ready() || frame_ready())) begin
      for (int lane = 0; lane < 4; lane++)
        row[lane] = {1'b0, control_block(TYPE_ALIGN, '0)};
      write_row(active_mask, row);
      align_due = 0;
      rows_since_align = 0;
      return;
    end
    if (current_serial < 0 && fill_before_start > 0 && frame_ready()) begin
      fill_pending = fill_before_start;
      fill_before_start = 0;
    end
    for (int lane = 0; lane < 4; lane++)
      row[lane] = {1'b0, control_block(TYPE_FILL, '0)};
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!active_mask[lane]) continue;
      if (!next_block(entry)) break;
      row[lane] = entry;
      count++;
    end
    if (count == 0)
      return;
    write_row(active_mask, row);
    rows_since_align++;
  endtask

  task automatic timer_step();
    bit busy;
    bit host_wake;
    bit rx_busy;
    if (!up)
      return;
    for (int vl = 0; vl < 8; vl++)
      if (grant[vl] != grant_sent[vl]) credit_due[vl] = 1;

    if (ack_serial <= sent_max) begin
      replay_timer++;
      if (replay_timer >= replay_timeout_cycles) begin
        replay_timer = 0;
        rewind_pending = 1;
      end
    end else begin
      replay_timer = 0;
    end

    host_wake = host_queue.size() > 0 || replay_queue.size() > 0 || current_serial >= 0;
    rx_busy = in_frame || ack_due || nak_due;
    for (int vl = 0; vl < 8; vl++)
      if (credit_due[vl] || ready_queue[vl].size() > 0) rx_busy = 1;
    for (int lane = 0; lane < 4; lane++)
      if (active_mask[lane] && rx_queue[lane].size() > 0) rx_busy = 1;
    busy = host_wake || rx_busy;
    if (busy) begin
      if (!awake) begin
        awake = 1;
        if (host_wake) align_due = 1;
      end
      quiet_cycles = 0;
    end else if (awake) begin
      quiet_cycles++;
      if (quiet_cycles >= IDLE_CYCLES) awake = 0;
    end
    if (awake) begin
      refresh_timer++;
      if (refresh_timer >= credit_refresh_cycles) begin
        refresh_timer = 0;
        for (int vl = 0; vl < 8; vl++) credit_due[vl] = 1;
      end
    end
  endtask

  initial begin
    if ($value$plusargs("train_rounds=%d", train_rounds))
      note($sformatf("training round numbers %s", train_rounds != 0 ? "on" : "off"));
    for (int lane = 0; lane < 4; lane++) tx_data[lane] = '0;
    core_reset();
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset();
    end else begin
      credit_refresh_cycles = 1024;
      row_timeout_cycles = 1024;
      replay_timeout_cycles = cycles_of(4000.0);
      train_timeout_cycles = cycles_of(8192 * 0.941);
      control_step();
      receive_step();
      reader_step();
      accept_step();
      timer_step();
      transmit_step();
    end
  end

endmodule
