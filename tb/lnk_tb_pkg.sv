`timescale 1ns/1ps

package lnk_tb_pkg;

  // control block types
  localparam logic [7:0] TYPE_SKIP      = 8'h1E;
  localparam logic [7:0] TYPE_ALIGN     = 8'h2D;
  localparam logic [7:0] TYPE_TRAIN     = 8'h33;
  localparam logic [7:0] TYPE_START     = 8'h4B;
  localparam logic [7:0] TYPE_TERMINATE = 8'h55;
  localparam logic [7:0] TYPE_ACK       = 8'h66;
  localparam logic [7:0] TYPE_NAK       = 8'h78;
  localparam logic [7:0] TYPE_CREDIT    = 8'h87;
  localparam logic [7:0] TYPE_FILL      = 8'h99;
  localparam logic [7:0] TYPE_ERROR     = 8'hFF;

  // match value for a data block in the injection knobs
  localparam int MATCH_DATA = 256;

  // what a ring access must get back around a ring reset
  typedef enum {RING_SERVED, RING_DROPPED, RING_CUT} ring_outcome;

  localparam logic [1:0] HEADER_DATA    = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;

  localparam int VL_LINES = 256;
  localparam int REPLAY_LINES = 256;

  // payload markers of the two directions
  localparam logic [15:0] MAGIC_HOST = 16'hA5C3;
  localparam logic [15:0] MAGIC_PARTNER = 16'h3C5A;

  int error_count = 0;
  int error_limit = 20;

  bit stopping = 0;

  function automatic void fail(string message);
    if (stopping)
      return;
    error_count++;
    $display("ERROR %t: %s", $realtime, message);
    if (error_count >= error_limit) begin
      stopping = 1;
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  function automatic logic [7:0] crc8(logic [55:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 0; i < 56; i++) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] state, logic [63:0] data);
    logic [31:0] crc;
    logic feedback;
    crc = state;
    for (int i = 0; i < 64; i++) begin
      feedback = crc[0] ^ data[i];
      crc = {1'b0, crc[31:1]} ^ (feedback ? 32'hEDB88320 : 32'h0);
    end
    return crc;
  endfunction

  // x^58 + x^39 + 1 on 64 bits at once. The state holds the last 58 line
  // bits in line order, the newest in bit 57, and is bits [121:64] of the
  // result.
  function automatic logic [121:0] scramble64(logic [57:0] state, logic [63:0] payload);
    logic [63:0] line;
    line[38:0] = payload[38:0] ^ state[57:19] ^ state[38:0];
    line[63:39] = payload[63:39] ^ line[24:0] ^ {line[5:0], state[57:39]};
    return {line[63:6], line};
  endfunction

  function automatic logic [121:0] descramble64(logic [57:0] state, logic [63:0] line);
    logic [121:0] stream;
    stream = {line, state};
    return {line[63:6], line ^ stream[82:19] ^ stream[63:0]};
  endfunction

  // reflected CRC-32 a byte at a time
  logic [31:0] crc32_table[256];
  bit crc32_table_ready = 0;

  function automatic void crc32_table_fill();
    logic [31:0] crc;
    for (int value = 0; value < 256; value++) begin
      crc = 32'(value);
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? ({1'b0, crc[31:1]} ^ 32'hEDB88320) : {1'b0, crc[31:1]};
      crc32_table[value] = crc;
    end
    crc32_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc32_fast(logic [31:0] state, logic [63:0] data);
    logic [31:0] crc;
    if (!crc32_table_ready)
      crc32_table_fill();
    crc = state;
    for (int i = 0; i < 8; i++)
      crc = {8'h00, crc[31:8]} ^ crc32_table[crc[7:0] ^ data[8 * i +: 8]];
    return crc;
  endfunction

  // block builders
  function automatic logic [65:0] control_block(logic [7:0] block_type, logic [55:8] fields);
    logic [63:0] payload;
    payload = {8'h00, fields, block_type};
    if (block_type != TYPE_SKIP && block_type != TYPE_ERROR)
      payload[63:56] = crc8(payload[55:0]);
    return {payload, HEADER_CONTROL};
  endfunction

  function automatic logic [65:0] data_block(logic [63:0] payload);
    return {payload, HEADER_DATA};
  endfunction

  function automatic logic [65:0] skip_block();
    return {56'h0, TYPE_SKIP, HEADER_CONTROL};
  endfunction

  function automatic logic [65:0] error_block();
    return {56'h0, TYPE_ERROR, HEADER_CONTROL};
  endfunction

  function automatic logic [65:0] train_block(logic [3:0] lane_map, logic reset_flag,
                                              logic [3:0] mask, logic [1:0] lane,
                                              logic [2:0] round = 3'd0, logic [2:0] echo = 3'd0);
    logic [55:8] fields;
    fields = '0;
    fields[11:8] = lane_map;
    fields[12] = reset_flag;
    fields[15:13] = round;
    fields[19:16] = mask;
    fields[21:20] = lane;
    fields[25:23] = echo;
    return control_block(TYPE_TRAIN, fields);
  endfunction

  function automatic logic [65:0] start_block(logic [2:0] vl, logic [11:0] seq);
    logic [55:8] fields;
    fields = '0;
    fields[10:8] = vl;
    fields[27:16] = seq;
    return control_block(TYPE_START, fields);
  endfunction

  function automatic logic [65:0] terminate_block(logic [31:0] crc);
    logic [55:8] fields;
    fields = '0;
    fields[39:8] = crc;
    return control_block(TYPE_TERMINATE, fields);
  endfunction

  function automatic logic [65:0] seq_block(logic [7:0] block_type, logic [11:0] seq);
    logic [55:8] fields;
    fields = '0;
    fields[19:8] = seq;
    return control_block(block_type, fields);
  endfunction

  function automatic logic [65:0] credit_block(logic [2:0] vl, logic [11:0] grant);
    logic [55:8] fields;
    fields = '0;
    fields[10:8] = vl;
    fields[27:16] = grant;
    return control_block(TYPE_CREDIT, fields);
  endfunction

  function automatic bit is_control(logic [65:0] block);
    return block[1:0] == HEADER_CONTROL;
  endfunction

  function automatic bit is_data(logic [65:0] block);
    return block[1:0] == HEADER_DATA;
  endfunction

  function automatic logic [7:0] block_type(logic [65:0] block);
    return block[9:2];
  endfunction

  function automatic bit crc8_good(logic [65:0] block);
    return block[65:58] == crc8(block[57:2]);
  endfunction

  // skip and fill are not counted as carried blocks
  function automatic bit is_carried(logic [65:0] block);
    if (!is_control(block))
      return 1'b1;
    return block_type(block) != TYPE_SKIP && block_type(block) != TYPE_FILL;
  endfunction

  function automatic string block_name(logic [65:0] block);
    if (is_data(block))
      return "DATA";
    if (!is_control(block))
      return "BADHDR";
    case (block_type(block))
      TYPE_SKIP: return "SKIP";
      TYPE_ALIGN: return "ALIGN";
      TYPE_TRAIN: return "TRAIN";
      TYPE_START: return "START";
      TYPE_TERMINATE: return "TERMINATE";
      TYPE_ACK: return "ACK";
      TYPE_NAK: return "NAK";
      TYPE_CREDIT: return "CREDIT";
      TYPE_FILL: return "FILL";
      TYPE_ERROR: return "ERROR";
      default: return $sformatf("CTRL%02x", block_type(block));
    endcase
  endfunction

  // frame payload: each beat names its frame, so a delivered frame is checked alone
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [127:0] frame_beat(logic [15:0] magic, int id, int vl, int beats, int index);
    logic [63:0] low;
    low = {magic, id[23:0], index[7:0], 8'(beats - 1), 8'(vl)};
    return {mix64({magic, id[23:0], index[7:0], 16'h0}), low};
  endfunction

  function automatic int beat_id(logic [127:0] beat);
    return int'(beat[47:24]);
  endfunction

  function automatic int beat_vl(logic [127:0] beat);
    return int'(beat[7:0]);
  endfunction

  function automatic int beat_length(logic [127:0] beat);
    return int'(beat[15:8]) + 1;
  endfunction

  function automatic int beat_index(logic [127:0] beat);
    return int'(beat[23:16]);
  endfunction

  function automatic bit beat_good(logic [127:0] beat, logic [15:0] magic, int id, int vl, int beats, int index);
    return beat == frame_beat(magic, id, vl, beats, index);
  endfunction

  // rows on a width: lanes of a mask, low lane first
  function automatic int mask_width(logic [3:0] mask);
    return $countones(mask);
  endfunction

  function automatic logic [3:0] widest_mask(logic [3:0] allowed);
    if (allowed == 4'b1111) return 4'b1111;
    if (allowed[1:0] == 2'b11) return 4'b0011;
    if (allowed[3:2] == 2'b11) return 4'b1100;
    for (int lane = 0; lane < 4; lane++)
      if (allowed[lane]) return 4'(1 << lane);
    return 4'b0000;
  endfunction

  // Checks the frames of one direction. Each VL keeps the ids that were sent,
  // in order. Around a one-sided reset some frames may be lost or given twice,
  // and only those are let through.
  class lnk_tb_scoreboard;
    string name;
    logic [15:0] magic;
    int expect_q[8][$];
    bit lost_ok[int];
    bit repeat_ok[int];
    int recent_q[8][$];
    int good_frames;
    int closed_frames;
    int retried_frames;
    bit retry_due[int];
    int good_beats;
    int lost_frames;
    int repeated_frames;

    function new(string name, logic [15:0] magic);
      this.name = name;
      this.magic = magic;
    endfunction

    function void sent(int vl, int id);
      expect_q[vl].push_back(id);
    endfunction

    function int pending();
      int total = 0;
      for (int vl = 0; vl < 8; vl++)
        foreach (expect_q[vl][i])
          if (!lost_ok.exists(expect_q[vl][i])) total++;
      return total;
    endfunction

    function int pending_vl(int vl);
      return expect_q[vl].size();
    endfunction

    // after a one-sided reset: what is not yet delivered may be lost, and the
    // last frames delivered may come again from the other side's replay
    function void uncertain();
      for (int vl = 0; vl < 8; vl++) begin
        foreach (expect_q[vl][i]) lost_ok[expect_q[vl][i]] = 1;
        foreach (recent_q[vl][i]) repeat_ok[recent_q[vl][i]] = 1;
      end
    endfunction

    function void forget_lost();
      for (int vl = 0; vl < 8; vl++)
        while (expect_q[vl].size() > 0 && lost_ok.exists(expect_q[vl][0])) begin
          lost_ok.delete(expect_q[vl][0]);
          retry_due.delete(expect_q[vl][0]);
          void'(expect_q[vl].pop_front());
          lost_frames++;
        end
    endfunction

    function bit check_frame(int vl, logic [127:0] beats[$], string where);
      int id;
      int length;
      if (beats.size() == 0) begin
        fail($sformatf("%s: empty frame on VL %0d %s", name, vl, where));
        return 0;
      end
      id = beat_id(beats[0]);
      length = beat_length(beats[0]);
      if (beats[0][63:48] != magic || beat_vl(beats[0]) != vl) begin
        fail($sformatf("%s: frame on VL %0d %s has a foreign first beat %h", name, vl, where, beats[0]));
        return 0;
      end
      if (beats.size() != length) begin
        fail($sformatf("%s: frame %0d on VL %0d %s has %0d beats, sent with %0d",
                       name, id, vl, where, beats.size(), length));
        return 0;
      end
      foreach (beats[i])
        if (!beat_good(beats[i], magic, id, vl, length, i)) begin
          fail($sformatf("%s: frame %0d on VL %0d %s beat %0d is %h, sent as %h",
                         name, id, vl, where, i, beats[i], frame_beat(magic, id, vl, length, i)));
          return 0;
        end
      return 1;
    endfunction

    virtual function void delivered(int vl, logic [127:0] beats[$]);
      int id;
      int position;
      if (!check_frame(vl, beats, "delivered"))
        return;
      id = beat_id(beats[0]);
      good_beats += beats.size();
      position = -1;
      foreach (expect_q[vl][i])
        if (expect_q[vl][i] == id) begin
          position = i;
          break;
        end
      if (position >= 0) begin
        for (int i = 0; i < position; i++)
          if (!lost_ok.exists(expect_q[vl][i])) begin
            fail($sformatf("%s: frame %0d on VL %0d delivered ahead of frame %0d",
                           name, id, vl, expect_q[vl][i]));
            break;
          end
        if (retry_due.exists(id)) begin
          retry_due.delete(id);
          retried_frames++;
        end
        for (int i = 0; i <= position; i++) begin
          if (i < position) lost_frames++;
          retry_due.delete(expect_q[vl][0]);
          lost_ok.delete(expect_q[vl][0]);
          void'(expect_q[vl].pop_front());
        end
        good_frames++;
      end else if (repeat_ok.exists(id)) begin
        repeat_ok.delete(id);
        repeated_frames++;
      end else begin
        fail($sformatf("%s: frame %0d on VL %0d delivered again or never sent (next expected %0d)",
                       name, id, vl, expect_q[vl].size() > 0 ? expect_q[vl][0] : -1));
      end
      recent_q[vl].push_back(id);
      if (recent_q[vl].size() > 256)
        void'(recent_q[vl].pop_front());
    endfunction

    // A failed frame is closed after part of it was given cut-through, and
    // those beats may be corrupt, so only the closing beat and the count are
    // checked here. The failed frame is the next one expected on its VL, and
    // retry must deliver it good before any later frame of that VL.
    function void closed(int vl, logic [127:0] beats[$]);
      closed_frames++;
      if (beats.size() == 0) begin
        fail($sformatf("%s: a failed frame on VL %0d was closed with no beat of it given before", name, vl));
        return;
      end
      if (beats.size() > 128)
        fail($sformatf("%s: a failed frame on VL %0d was closed after %0d beats", name, vl, beats.size()));
      if (expect_q[vl].size() > 0)
        retry_due[expect_q[vl][0]] = 1;
      else if (repeat_ok.size() == 0)
        fail($sformatf("%s: a frame on VL %0d was closed as failed with no frame expected there", name, vl));
    endfunction

    function int unretried();
      int total = 0;
      foreach (retry_due[id])
        if (!lost_ok.exists(id)) total++;
      return total;
    endfunction
  endclass

  lnk_tb_scoreboard host_to_partner;
  lnk_tb_scoreboard partner_to_host;

endpackage
