module lnk_tx_path (
  input          clk,
  input          rst_n,

  input  [127:0] s_axis_tdata,
  input  [2:0]   s_axis_tdest,
  input          s_axis_tlast,
  input          s_axis_tvalid,
  output         s_axis_tready,
  input          tready_hold,

  input          tx_train,
  input  [3:0]   train_own_map,
  input          train_own_flag,
  input  [2:0]   train_own_round,
  input  [2:0]   train_echo_round,
  input  [3:0]   active_mask,
  input          send_align,
  input          link_up,
  input          link_start,
  input          link_cut,
  input          restripe_link_up,
  input          restripe_link_cut,
  input          rebase,
  input          tx_wake,
  input          frames_allowed,
  output         align_sent,
  output         tx_busy,
  output         retrain_request,
  output [15:0]  rewind_count,

  input          ack_request,
  input  [11:0]  ack_request_seq,
  input          nak_request,
  input  [11:0]  nak_request_seq,
  input  [95:0]  grant,
  input          received_ack,
  input  [11:0]  received_ack_seq,
  input          received_nak,
  input  [11:0]  received_nak_seq,
  input          received_credit,
  input  [2:0]   received_credit_vl,
  input  [11:0]  received_credit_grant,

  input          tx_running,
  input  [15:0]  tx_space,
  output [3:0]   tx_write,
  output [263:0] tx_block
);

  // replay buffer ports alternate: even cycles writer on A and reader on B, odd cycles the reverse
  reg phase;

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // input stage
  wire         beat_valid;
  wire [127:0] beat_data;
  wire [2:0]   beat_dest;
  wire [7:0]   beat_select;
  wire         beat_last;
  wire         beat_take;
  wire         input_busy;
  wire         room;

  lnk_tx_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .tready_hold   (tready_hold),
    .link_up       (link_up),
    .room          (room),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_dest     (beat_dest),
    .beat_select   (beat_select),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .busy          (input_busy)
  );

  // replay buffer writer
  wire [7:0] has_credit;
  wire [8:0] release_line;
  wire       slot_free;
  wire       write_a;
  wire       write_b;
  wire [7:0] write_address;
  wire       accept_line;
  wire [7:0] accept_select;
  wire       frame_done;
  wire [8:0] frame_line;
  wire [6:0] frame_beats;
  wire [2:0] frame_vl;
  wire       in_frame;

  lnk_tx_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .beat_valid    (beat_valid),
    .beat_dest     (beat_dest),
    .beat_select   (beat_select),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .has_credit    (has_credit),
    .release_line  (release_line),
    .slot_free     (slot_free),
    .room          (room),
    .write_a       (write_a),
    .write_b       (write_b),
    .write_address (write_address),
    .accept_line   (accept_line),
    .accept_select (accept_select),
    .frame_done    (frame_done),
    .frame_line    (frame_line),
    .frame_beats   (frame_beats),
    .frame_vl      (frame_vl),
    .in_frame      (in_frame)
  );

  // credits
  wire       release_valid;
  wire [2:0] release_vl;
  wire [6:0] release_lines;

  lnk_tx_credit u_credit (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rebase                (rebase),
    .accept_line           (accept_line),
    .accept_select         (accept_select),
    .release_valid         (release_valid),
    .release_vl            (release_vl),
    .release_lines         (release_lines),
    .received_credit       (received_credit),
    .received_credit_vl    (received_credit_vl),
    .received_credit_grant (received_credit_grant),
    .has_credit            (has_credit)
  );

  // retry state and descriptor queue
  wire        send_start;
  wire [7:0]  send_line;
  wire [6:0]  send_beats;
  wire [2:0]  send_vl;
  wire [11:0] send_seq;
  wire        send_ready;
  wire        send_end;
  wire        framing;
  wire        retry_busy;

  lnk_tx_retry u_retry (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_up          (link_up),
    .link_start       (link_start),
    .link_cut         (link_cut),
    .rebase           (rebase),
    .frames_allowed   (frames_allowed),
    .frame_done       (frame_done),
    .frame_line       (frame_line),
    .frame_beats      (frame_beats),
    .frame_vl         (frame_vl),
    .slot_free        (slot_free),
    .received_ack     (received_ack),
    .received_ack_seq (received_ack_seq),
    .received_nak     (received_nak),
    .received_nak_seq (received_nak_seq),
    .send_start       (send_start),
    .send_line        (send_line),
    .send_beats       (send_beats),
    .send_vl          (send_vl),
    .send_seq         (send_seq),
    .send_ready       (send_ready),
    .send_end         (send_end),
    .release_valid    (release_valid),
    .release_vl       (release_vl),
    .release_lines    (release_lines),
    .release_line     (release_line),
    .framing          (framing),
    .busy             (retry_busy),
    .retrain_request  (retrain_request),
    .rewind_count     (rewind_count)
  );

  // framer
  wire         read_a;
  wire         read_b;
  wire [7:0]   read_address;
  wire [127:0] read_data_a;
  wire [127:0] read_data_b;
  wire         frame_valid;
  wire [1:0]   frame_count;
  wire [65:0]  frame_block0;
  wire [65:0]  frame_block1;
  wire         frame_take;
  wire         framer_idle;

  lnk_tx_framer u_framer (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .link_cut     (link_cut),
    .send_start   (send_start),
    .send_line    (send_line),
    .send_beats   (send_beats),
    .send_vl      (send_vl),
    .send_seq     (send_seq),
    .send_ready   (send_ready),
    .send_end     (send_end),
    .read_a       (read_a),
    .read_b       (read_b),
    .read_address (read_address),
    .read_data_a  (read_data_a),
    .read_data_b  (read_data_b),
    .out_valid    (frame_valid),
    .out_count    (frame_count),
    .out_block0   (frame_block0),
    .out_block1   (frame_block1),
    .out_take     (frame_take),
    .idle         (framer_idle)
  );

  // replay SRAMs behind registered ports
  reg         select_a;
  reg         store_a;
  reg [7:0]   address_a;
  reg [127:0] data_a;
  reg         select_b;
  reg         store_b;
  reg [7:0]   address_b;
  reg [127:0] data_b;

  always @(posedge clk) begin
    if (!rst_n) begin
      select_a <= 1'b0;
      store_a <= 1'b0;
      address_a <= 8'd0;
      data_a <= 128'd0;
      select_b <= 1'b0;
      store_b <= 1'b0;
      address_b <= 8'd0;
      data_b <= 128'd0;
    end else begin
      select_a <= write_a | read_a;
      store_a <= write_a;
      if (write_a | read_a)
        address_a <= write_a ? write_address : read_address;
      if (write_a)
        data_a <= beat_data;

      select_b <= write_b | read_b;
      store_b <= write_b;
      if (write_b | read_b)
        address_b <= write_b ? write_address : read_address;
      if (write_b)
        data_b <= beat_data;
    end
  end

  lnk_sram_256x128 u_replay_sram_a (
    .clk        (clk),
    .select     (select_a),
    .write      (store_a),
    .address    (address_a),
    .write_data (data_a),
    .read_data  (read_data_a)
  );

  lnk_sram_256x128 u_replay_sram_b (
    .clk        (clk),
    .select     (select_b),
    .write      (store_b),
    .address    (address_b),
    .write_data (data_b),
    .read_data  (read_data_b)
  );

  // control merge
  wire        control_valid;
  wire [1:0]  control_kind;
  wire [2:0]  control_vl;
  wire [11:0] control_value;
  wire [7:0]  control_crc;
  wire        control_take;
  wire        merge_busy;

  lnk_tx_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_up         (link_up),
    .link_start      (link_start),
    .rebase          (rebase),
    .ack_request     (ack_request),
    .ack_request_seq (ack_request_seq),
    .nak_request     (nak_request),
    .nak_request_seq (nak_request_seq),
    .grant           (grant),
    .control_valid   (control_valid),
    .control_kind    (control_kind),
    .control_vl      (control_vl),
    .control_value   (control_value),
    .control_crc     (control_crc),
    .control_take    (control_take),
    .busy            (merge_busy)
  );

  // TX restripe
  wire restripe_busy;

  lnk_tx_restripe u_restripe (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_up          (restripe_link_up),
    .link_start       (link_start),
    .link_cut         (restripe_link_cut),
    .tx_train         (tx_train),
    .train_own_map    (train_own_map),
    .train_own_flag   (train_own_flag),
    .train_own_round  (train_own_round),
    .train_echo_round (train_echo_round),
    .active_mask      (active_mask),
    .send_align       (send_align),
    .tx_wake          (tx_wake),
    .quiet            (~framing),
    .align_sent       (align_sent),
    .control_valid    (control_valid),
    .control_kind     (control_kind),
    .control_vl       (control_vl),
    .control_value    (control_value),
    .control_crc      (control_crc),
    .control_take     (control_take),
    .frame_valid      (frame_valid),
    .frame_count      (frame_count),
    .frame_block0     (frame_block0),
    .frame_block1     (frame_block1),
    .frame_take       (frame_take),
    .tx_running       (tx_running),
    .tx_space         (tx_space),
    .tx_write         (tx_write),
    .tx_block         (tx_block),
    .busy             (restripe_busy)
  );

  reg busy;

  always @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= input_busy | in_frame | retry_busy | ~framer_idle | merge_busy | restripe_busy;
  end

  assign tx_busy = busy;

endmodule
