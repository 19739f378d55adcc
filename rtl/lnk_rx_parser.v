module lnk_rx_parser (
  input              clk,
  input              rst_n,

  input              link_down,
  input              rebase,

  input              data0,
  input      [63:0]  payload0,
  input      [63:0]  payload1,
  input              pre1,
  input              post1,
  input              is_start,
  input              is_terminate,
  input              is_error,
  input              is_ack,
  input              is_nak,
  input              is_credit,
  input              is_train,
  input      [19:0]  field,
  input              crc_reset,
  input              crc_one,
  input              crc_two,
  input              crc_first,
  input      [31:0]  crc_term0,
  input      [31:0]  crc_term1,
  input      [31:0]  crc_term01,
  input      [31:0]  crc_target,
  input              crc_target_shift,

  input      [71:0]  read_line,

  output reg         beat_valid,
  output reg [2:0]   event_vl,
  output reg [8:0]   beat_line,
  output reg         beat_index,
  output reg [127:0] beat_data,
  output reg         end_valid,
  output reg [8:0]   end_line,
  output reg         end_odd,
  output reg         fail_valid,
  output reg [8:0]   fail_first,

  output reg         ack_request,
  output reg [11:0]  ack_request_seq,
  output reg         nak_request,
  output reg [11:0]  nak_request_seq,
  output reg         received_ack,
  output reg [11:0]  received_ack_seq,
  output reg         received_nak,
  output reg [11:0]  received_nak_seq,
  output reg         received_credit,
  output reg [2:0]   received_credit_vl,
  output reg [11:0]  received_credit_grant,
  output reg         received_control,
  output reg         train_valid,
  output reg [3:0]   train_map,
  output reg         train_flag,
  output reg [3:0]   train_mask,
  output reg [2:0]   train_round,
  output reg [2:0]   train_echo,
  output reg [15:0]  crc_error_count,
  output reg [15:0]  nak_count,
  output             frame_busy
);

  // frame state
  reg        in_frame;
  reg [2:0]  frame_vl;
  reg [8:0]  frame_first;
  reg [8:0]  frame_line;
  reg        next_index;
  reg [8:0]  block_count;
  reg        half_valid;
  reg [63:0] half;
  reg        has_beat;
  reg [8:0]  last_line;
  reg        last_index;
  reg [31:0] crc;
  reg [11:0] expected;
  reg [11:0] expected_previous;
  reg        nak_sent;
  reg        crc_failed;
  reg [8:0]  write_line [0:7];
  reg [7:0]  full;

  // CRC-32 state update
  wire [31:0] shift1;
  wire [31:0] shift2;
  wire [31:0] init1;
  wire [31:0] init2;
  wire [31:0] base1;
  wire [31:0] base2;
  wire [31:0] crc_next;
  wire        crc_match;

  lnk_crc32_step u_shift1 (
    .state      (crc),
    .data       (64'd0),
    .next_state (shift1)
  );

  lnk_crc32_step u_shift2 (
    .state      (shift1),
    .data       (64'd0),
    .next_state (shift2)
  );

  lnk_crc32_step u_init1 (
    .state      (32'hFFFFFFFF),
    .data       (64'd0),
    .next_state (init1)
  );

  lnk_crc32_step u_init2 (
    .state      (init1),
    .data       (64'd0),
    .next_state (init2)
  );

  assign base1 = crc_reset ? init1 : shift1;
  assign base2 = crc_reset ? init2 : shift2;
  assign crc_next = crc_two ? (base2 ^ crc_term01) : (crc_one ? (base1 ^ (crc_first ? crc_term0 : crc_term1)) : crc);
  assign crc_match = (crc_target_shift ? shift1 : crc) == crc_target;

  // data blocks that belong to the frame in progress
  wire pre0;
  wire [1:0] pre_count;
  wire [63:0] first_payload;

  assign pre0 = data0;
  assign pre_count = {1'b0, pre0} + {1'b0, pre1};
  assign first_payload = pre0 ? payload0 : payload1;

  // blocks appended to the frame in progress
  wire        frame_alive;
  wire        cut;
  wire        overflow;
  wire        beat_now;
  wire        allocate;
  wire        pre_fail;
  wire        alive;
  wire        half_after;
  wire        has_beat_after;

  assign frame_alive = in_frame & ~link_down;
  assign cut = in_frame & ~frame_alive;
  assign overflow = (pre_count != 2'd0 && block_count == 9'd256) || (pre_count == 2'd2 && block_count == 9'd255);
  assign beat_now = half_valid ? (pre_count != 2'd0) : (pre_count == 2'd2);
  assign allocate = beat_now & ~next_index;
  assign pre_fail = frame_alive & (overflow | (allocate & full[frame_vl]));
  assign alive = frame_alive & ~pre_fail;
  assign half_after = half_valid ^ pre_count[0];
  assign has_beat_after = has_beat | beat_now;

  // event block
  wire terminate_good;
  wire event_fail;
  wire frame_fail;
  wire write_beat;

  assign terminate_good = alive & is_terminate & crc_match & ~half_after & has_beat_after;
  assign event_fail = alive & (is_start | is_error | (is_terminate & ~terminate_good));
  assign frame_fail = pre_fail | event_fail;
  assign write_beat = alive & beat_now & ~event_fail;

  // sequence check of a START outside a frame
  wire        start_free;
  wire [11:0] start_seq;
  wire [2:0]  start_vl;
  wire [11:0] distance;
  wire        accept;
  wire        duplicate;
  wire        gap;
  wire        nak_now;

  assign start_free = is_start & ~link_down & ~in_frame;
  assign start_seq = field[19:8];
  assign start_vl = field[2:0];
  assign distance = expected - start_seq;
  assign accept = start_free && distance == 12'd0;
  assign duplicate = start_free && distance != 12'd0 && distance <= 12'd2048;
  assign gap = start_free & ~accept & ~duplicate;
  assign nak_now = (frame_fail | gap) & ~nak_sent;

  integer vl;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_vl <= 3'd0;
      frame_first <= 9'd0;
      frame_line <= 9'd0;
      next_index <= 1'b0;
      block_count <= 9'd0;
      half_valid <= 1'b0;
      half <= 64'd0;
      has_beat <= 1'b0;
      last_line <= 9'd0;
      last_index <= 1'b0;
      crc <= 32'd0;
      expected <= 12'd0;
      expected_previous <= 12'hFFF;
      nak_sent <= 1'b0;
      crc_failed <= 1'b0;
      full <= 8'd0;
      for (vl = 0; vl < 8; vl = vl + 1) begin
        write_line[vl] <= 9'd0;
      end
    end else begin
      crc <= crc_next;
      crc_failed <= alive & is_terminate & ~crc_match;

      // After a failed frame the read line can stay ahead of the write line
      // for two cycles until the reader rewinds. The VL is empty then, and
      // the reader stops reading before a new frame reaches the SRAM.
      for (vl = 0; vl < 8; vl = vl + 1) begin
        full[vl] <= write_line[vl] - read_line[9*vl +: 9] == 9'd256;
      end

      // frame in progress
      if (frame_alive) begin
        block_count <= block_count + {7'd0, pre_count};
        has_beat <= has_beat_after;
        if (pre_count != 2'd0) begin
          half_valid <= half_after;
          half <= half_valid ? payload1 : first_payload;
        end
        if (write_beat) begin
          last_line <= frame_line;
          last_index <= next_index;
          next_index <= ~next_index;
          if (next_index) begin
            frame_line <= frame_line + 9'd1;
          end else begin
            write_line[frame_vl] <= frame_line + 9'd1;
          end
        end
        if (frame_fail | terminate_good) begin
          in_frame <= 1'b0;
        end
        if (frame_fail) begin
          write_line[frame_vl] <= frame_first;
        end
      end

      if (cut) begin
        in_frame <= 1'b0;
        write_line[frame_vl] <= frame_first;
      end

      // new frame
      if (accept) begin
        in_frame <= 1'b1;
        frame_vl <= start_vl;
        frame_first <= write_line[start_vl];
        frame_line <= write_line[start_vl];
        next_index <= 1'b0;
        block_count <= {8'd0, post1};
        half_valid <= post1;
        half <= payload1;
        has_beat <= 1'b0;
      end

      // sequence numbers
      if (rebase) begin
        expected <= 12'd0;
        expected_previous <= 12'hFFF;
        nak_sent <= 1'b0;
      end else begin
        // one NAK for each expected sequence number
        if (terminate_good) begin
          expected <= expected + 12'd1;
          expected_previous <= expected;
          nak_sent <= 1'b0;
        end else if (nak_now) begin
          nak_sent <= 1'b1;
        end
      end
    end
  end

  // events to the VL buffers
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      event_vl <= 3'd0;
      beat_line <= 9'd0;
      beat_index <= 1'b0;
      beat_data <= 128'd0;
      end_valid <= 1'b0;
      end_line <= 9'd0;
      end_odd <= 1'b0;
      fail_valid <= 1'b0;
      fail_first <= 9'd0;
    end else begin
      beat_valid <= write_beat;
      event_vl <= frame_vl;
      beat_line <= frame_line;
      beat_index <= next_index;
      beat_data <= half_valid ? {first_payload, half} : {payload1, first_payload};
      end_valid <= terminate_good;
      end_line <= beat_now ? frame_line : last_line;
      end_odd <= beat_now ? ~next_index : ~last_index;
      fail_valid <= frame_fail | cut;
      fail_first <= frame_first;
    end
  end

  // requests to the transmitter, received control blocks and counters
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_request <= 1'b0;
      ack_request_seq <= 12'd0;
      nak_request <= 1'b0;
      nak_request_seq <= 12'd0;
      received_ack <= 1'b0;
      received_ack_seq <= 12'd0;
      received_nak <= 1'b0;
      received_nak_seq <= 12'd0;
      received_credit <= 1'b0;
      received_credit_vl <= 3'd0;
      received_credit_grant <= 12'd0;
      received_control <= 1'b0;
      train_valid <= 1'b0;
      train_map <= 4'd0;
      train_flag <= 1'b0;
      train_mask <= 4'd0;
      train_round <= 3'd0;
      train_echo <= 3'd0;
      crc_error_count <= 16'd0;
      nak_count <= 16'd0;
    end else begin
      ack_request <= (terminate_good | duplicate) & ~rebase;
      ack_request_seq <= duplicate ? expected_previous : expected;
      nak_request <= nak_now & ~rebase;
      nak_request_seq <= expected;
      received_ack <= is_ack & ~link_down;
      received_ack_seq <= field[11:0];
      received_nak <= is_nak & ~link_down;
      received_nak_seq <= field[11:0];
      received_credit <= is_credit & ~link_down;
      received_credit_vl <= field[2:0];
      received_credit_grant <= field[19:8];
      received_control <= (is_start | is_terminate | is_ack | is_nak | is_credit) & ~link_down;
      train_valid <= is_train;
      train_map <= field[3:0];
      train_flag <= field[4];
      train_mask <= field[11:8];
      train_round <= field[7:5];
      train_echo <= field[17:15];
      if (crc_failed) begin
        crc_error_count <= crc_error_count + 16'd1;
      end
      if (nak_request) begin
        nak_count <= nak_count + 16'd1;
      end
    end
  end

  assign frame_busy = in_frame;

endmodule
