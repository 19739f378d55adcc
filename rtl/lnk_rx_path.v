module lnk_rx_path (
  input          clk,
  input          rst_n,

  input  [263:0] rx_head_block,
  input  [7:0]   rx_head_count,
  output [3:0]   rx_pop,

  input          rx_hunt,
  input  [3:0]   active_mask,
  input          link_up,
  input          link_down,
  input          rebase,
  output         rx_aligned,
  output         train_valid,
  output [3:0]   train_map,
  output         train_flag,
  output [3:0]   train_mask,
  output [2:0]   train_round,
  output [2:0]   train_echo,
  output         align_error,
  output         row_timeout,
  output         rx_busy,
  output [15:0]  crc_error_count,
  output [15:0]  nak_count,

  output         ack_request,
  output [11:0]  ack_request_seq,
  output         nak_request,
  output [11:0]  nak_request_seq,
  output [95:0]  grant,
  output         received_ack,
  output [11:0]  received_ack_seq,
  output         received_nak,
  output [11:0]  received_nak_seq,
  output         received_credit,
  output [2:0]   received_credit_vl,
  output [11:0]  received_credit_grant,
  output         received_control,

  output [127:0] m_axis_tdata,
  output [2:0]   m_axis_tdest,
  output         m_axis_tlast,
  output [0:0]   m_axis_tuser,
  output         m_axis_tvalid,
  input          m_axis_tready
);

  // RX restripe and row buffer
  wire [65:0] head_block0;
  wire [65:0] head_block1;
  wire        take0;
  wire        take1;
  wire        lanes_busy;
  wire        fifo_busy;

  lnk_rx_restripe u_restripe (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_head_block (rx_head_block),
    .rx_head_count (rx_head_count),
    .rx_pop        (rx_pop),
    .rx_hunt       (rx_hunt),
    .active_mask   (active_mask),
    .link_up       (link_up),
    .rx_aligned    (rx_aligned),
    .align_error   (align_error),
    .row_timeout   (row_timeout),
    .lanes_busy    (lanes_busy),
    .fifo_busy     (fifo_busy),
    .head_block0   (head_block0),
    .head_block1   (head_block1),
    .take0         (take0),
    .take1         (take1)
  );

  // block decode
  wire        data0;
  wire [63:0] payload0;
  wire [63:0] payload1;
  wire        pre1;
  wire        post1;
  wire        is_start;
  wire        is_terminate;
  wire        is_error;
  wire        is_ack;
  wire        is_nak;
  wire        is_credit;
  wire        is_train;
  wire [19:0] field;
  wire        crc_reset;
  wire        crc_one;
  wire        crc_two;
  wire        crc_first;
  wire [31:0] crc_term0;
  wire [31:0] crc_term1;
  wire [31:0] crc_term01;
  wire [31:0] crc_target;
  wire        crc_target_shift;
  wire        decode_busy;

  lnk_rx_decode u_decode (
    .clk              (clk),
    .rst_n            (rst_n),
    .block0           (head_block0),
    .block1           (head_block1),
    .take0            (take0),
    .take1            (take1),
    .data0            (data0),
    .payload0         (payload0),
    .payload1         (payload1),
    .pre1             (pre1),
    .post1            (post1),
    .is_start         (is_start),
    .is_terminate     (is_terminate),
    .is_error         (is_error),
    .is_ack           (is_ack),
    .is_nak           (is_nak),
    .is_credit        (is_credit),
    .is_train         (is_train),
    .field            (field),
    .crc_reset        (crc_reset),
    .crc_one          (crc_one),
    .crc_two          (crc_two),
    .crc_first        (crc_first),
    .crc_term0        (crc_term0),
    .crc_term1        (crc_term1),
    .crc_term01       (crc_term01),
    .crc_target       (crc_target),
    .crc_target_shift (crc_target_shift),
    .busy             (decode_busy)
  );

  // parser
  wire         beat_valid;
  wire [2:0]   event_vl;
  wire [8:0]   beat_line;
  wire         beat_index;
  wire [127:0] beat_data;
  wire         end_valid;
  wire [8:0]   end_line;
  wire         end_odd;
  wire         fail_valid;
  wire [8:0]   fail_first;
  wire [71:0]  read_line;
  wire         frame_busy;

  lnk_rx_parser u_parser (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .link_down             (link_down),
    .rebase                (rebase),
    .data0                 (data0),
    .payload0              (payload0),
    .payload1              (payload1),
    .pre1                  (pre1),
    .post1                 (post1),
    .is_start              (is_start),
    .is_terminate          (is_terminate),
    .is_error              (is_error),
    .is_ack                (is_ack),
    .is_nak                (is_nak),
    .is_credit             (is_credit),
    .is_train              (is_train),
    .field                 (field),
    .crc_reset             (crc_reset),
    .crc_one               (crc_one),
    .crc_two               (crc_two),
    .crc_first             (crc_first),
    .crc_term0             (crc_term0),
    .crc_term1             (crc_term1),
    .crc_term01            (crc_term01),
    .crc_target            (crc_target),
    .crc_target_shift      (crc_target_shift),
    .read_line             (read_line),
    .beat_valid            (beat_valid),
    .event_vl              (event_vl),
    .beat_line             (beat_line),
    .beat_index            (beat_index),
    .beat_data             (beat_data),
    .end_valid             (end_valid),
    .end_line              (end_line),
    .end_odd               (end_odd),
    .fail_valid            (fail_valid),
    .fail_first            (fail_first),
    .ack_request           (ack_request),
    .ack_request_seq       (ack_request_seq),
    .nak_request           (nak_request),
    .nak_request_seq       (nak_request_seq),
    .received_ack          (received_ack),
    .received_ack_seq      (received_ack_seq),
    .received_nak          (received_nak),
    .received_nak_seq      (received_nak_seq),
    .received_credit       (received_credit),
    .received_credit_vl    (received_credit_vl),
    .received_credit_grant (received_credit_grant),
    .received_control      (received_control),
    .train_valid           (train_valid),
    .train_map             (train_map),
    .train_flag            (train_flag),
    .train_mask            (train_mask),
    .train_round           (train_round),
    .train_echo            (train_echo),
    .crc_error_count       (crc_error_count),
    .nak_count             (nak_count),
    .frame_busy            (frame_busy)
  );

  // SRAM phase: in even cycles the writer owns A and the reader B
  reg phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // VL buffer writer
  wire         write_valid;
  wire [2:0]   write_vl;
  wire [7:0]   write_line;
  wire [127:0] write_data;
  wire         skid_busy;

  lnk_rx_writer u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase       (phase),
    .beat_valid  (beat_valid),
    .event_vl    (event_vl),
    .beat_line   (beat_line[7:0]),
    .beat_index  (beat_index),
    .beat_data   (beat_data),
    .write_valid (write_valid),
    .write_vl    (write_vl),
    .write_line  (write_line),
    .write_data  (write_data),
    .skid_busy   (skid_busy)
  );

  // VL buffer reader and grants
  wire       queue_taken;
  wire       issue_read;
  wire [2:0] issue_vl;
  wire [7:0] issue_line;
  wire       data_valid;
  wire [2:0] data_vl;
  wire       data_beat;
  wire       tag_valid;
  wire [2:0] tag_vl;
  wire       tag_last;
  wire       tag_error;
  wire       reader_busy;

  lnk_rx_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .rebase         (rebase),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .event_vl       (event_vl),
    .beat_line      (beat_line),
    .end_valid      (end_valid),
    .end_line       (end_line),
    .end_odd        (end_odd),
    .fail_valid     (fail_valid),
    .fail_first     (fail_first),
    .queue_taken    (queue_taken),
    .issue_read     (issue_read),
    .issue_vl       (issue_vl),
    .issue_line     (issue_line),
    .data_valid     (data_valid),
    .data_vl        (data_vl),
    .data_beat      (data_beat),
    .tag_valid      (tag_valid),
    .tag_vl         (tag_vl),
    .tag_last       (tag_last),
    .tag_error      (tag_error),
    .read_line_flat (read_line),
    .grant          (grant),
    .reader_busy    (reader_busy)
  );

  // VL buffers: SRAM input and read data registers beside each pair
  wire [127:0] vl_read_data [0:7];

  genvar vl;
  generate
    for (vl = 0; vl < 8; vl = vl + 1) begin : gen_vl
      reg  [7:0]   address_a;
      reg  [7:0]   address_b;
      reg          select_a;
      reg          select_b;
      reg          write_a;
      reg          write_b;
      reg  [127:0] write_word;
      reg  [127:0] read_word;
      wire [127:0] sram_a_data;
      wire [127:0] sram_b_data;
      wire         write_here;
      wire         read_here;

      assign write_here = write_valid && write_vl == vl;
      assign read_here = issue_read && issue_vl == vl;

      always @(posedge clk) begin
        if (!rst_n) begin
          address_a <= 8'd0;
          address_b <= 8'd0;
          select_a <= 1'b0;
          select_b <= 1'b0;
          write_a <= 1'b0;
          write_b <= 1'b0;
          write_word <= 128'd0;
          read_word <= 128'd0;
        end else begin
          write_word <= write_data;
          if (phase) begin
            address_a <= write_line;
            select_a <= write_here;
            write_a <= write_here;
            address_b <= issue_line;
            select_b <= read_here;
            write_b <= 1'b0;
          end else begin
            address_a <= issue_line;
            select_a <= read_here;
            write_a <= 1'b0;
            address_b <= write_line;
            select_b <= write_here;
            write_b <= write_here;
          end

          // zero unless read, so the eight-way select is an OR
          if (data_valid && data_vl == vl) begin
            read_word <= data_beat ? sram_b_data : sram_a_data;
          end else begin
            read_word <= 128'd0;
          end
        end
      end

      lnk_sram_256x128 u_sram_a (
        .clk        (clk),
        .select     (select_a),
        .write      (write_a),
        .address    (address_a),
        .write_data (write_word),
        .read_data  (sram_a_data)
      );

      lnk_sram_256x128 u_sram_b (
        .clk        (clk),
        .select     (select_b),
        .write      (write_b),
        .address    (address_b),
        .write_data (write_word),
        .read_data  (sram_b_data)
      );

      assign vl_read_data[vl] = read_word;
    end
  endgenerate

  // read select and host output
  wire [127:0] selected_data;
  wire         queue_busy;

  assign selected_data = vl_read_data[0] | vl_read_data[1] | vl_read_data[2] | vl_read_data[3] | vl_read_data[4] | vl_read_data[5] | vl_read_data[6] | vl_read_data[7];

  lnk_rx_out_queue u_out_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (tag_valid),
    .write_data    (selected_data),
    .write_vl      (tag_vl),
    .write_last    (tag_last),
    .write_error   (tag_error),
    .taken         (queue_taken),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  assign queue_busy = m_axis_tvalid;

  // busy toward the idle detection
  reg busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= lanes_busy | fifo_busy | decode_busy | frame_busy | beat_valid | end_valid | fail_valid | skid_busy | reader_busy | queue_busy;
    end
  end

  assign rx_busy = busy;

endmodule
