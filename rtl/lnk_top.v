module lnk_top (
  input          core_clk,
  input          core_rst_n,
  input          rx_clk0,
  input          rx_clk1,
  input          rx_clk2,
  input          rx_clk3,
  input          rx_rst0_n,
  input          rx_rst1_n,
  input          rx_rst2_n,
  input          rx_rst3_n,
  input          tx_clk,
  input          tx_rst_n,
  input          ring_clk,
  input          ring_rst_n,

  input  [65:0]  serdes_rx0_data,
  input  [65:0]  serdes_rx1_data,
  input  [65:0]  serdes_rx2_data,
  input  [65:0]  serdes_rx3_data,
  output [65:0]  serdes_tx0_data,
  output [65:0]  serdes_tx1_data,
  output [65:0]  serdes_tx2_data,
  output [65:0]  serdes_tx3_data,

  input  [127:0] s_axis_tdata,
  input  [2:0]   s_axis_tdest,
  input          s_axis_tlast,
  input          s_axis_tvalid,
  output         s_axis_tready,

  output [127:0] m_axis_tdata,
  output [2:0]   m_axis_tdest,
  output         m_axis_tlast,
  output [0:0]   m_axis_tuser,
  output         m_axis_tvalid,
  input          m_axis_tready,

  input  [15:0]  ring_in_data,
  input          ring_in_valid,
  output [15:0]  ring_out_data,
  output         ring_out_valid,

  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // reset synchronizers
  wire core_rst_n_sync;
  wire ring_rst_n_sync;
  wire core_rst_n_ring;

  lnk_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  lnk_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  lnk_reset_sync u_core_reset_ring (
    .clk        (ring_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_ring)
  );

  // The transmit reset for the restripe's room check, on the ungated clock so
  // that it is current in the first cycle after a stop of the transmit region.
  wire tx_running;

  lnk_sync u_tx_reset_core (
    .clk (core_clk),
    .d   (tx_rst_n),
    .q   (tx_running)
  );

  // regional clock gates
  wire [3:0] enable_lane;
  wire       enable_vlbuf;
  wire       enable_txrp;
  wire [3:0] lane_core_clk;
  wire       vlbuf_clk;
  wire       txrp_clk;

  lnk_clock_gate gate_lane0 (
    .clk         (core_clk),
    .enable      (enable_lane[0]),
    .test_enable (test_mode),
    .gated_clk   (lane_core_clk[0])
  );

  lnk_clock_gate gate_lane1 (
    .clk         (core_clk),
    .enable      (enable_lane[1]),
    .test_enable (test_mode),
    .gated_clk   (lane_core_clk[1])
  );

  lnk_clock_gate gate_lane2 (
    .clk         (core_clk),
    .enable      (enable_lane[2]),
    .test_enable (test_mode),
    .gated_clk   (lane_core_clk[2])
  );

  lnk_clock_gate gate_lane3 (
    .clk         (core_clk),
    .enable      (enable_lane[3]),
    .test_enable (test_mode),
    .gated_clk   (lane_core_clk[3])
  );

  lnk_clock_gate gate_vlbuf (
    .clk         (core_clk),
    .enable      (enable_vlbuf),
    .test_enable (test_mode),
    .gated_clk   (vlbuf_clk)
  );

  lnk_clock_gate gate_txrp (
    .clk         (core_clk),
    .enable      (enable_txrp),
    .test_enable (test_mode),
    .gated_clk   (txrp_clk)
  );

  // lane partitions
  wire [263:0] rx_head_block;
  wire [7:0]   rx_head_count;
  wire [3:0]   rx_pop;
  wire [263:0] tx_block;
  wire [3:0]   tx_write;
  wire [15:0]  tx_space;
  wire [3:0]   rx_locked;
  wire [3:0]   rx_pending;
  wire [3:0]   lane_enable;
  wire [15:0]  ring_lane_data [0:4];
  wire [4:0]   ring_lane_valid;
  wire [3:0]   lane_scan_out [0:3];

  // scan chains: rx per lane, then tx, core and ring concatenated across lanes
  wire [3:0] lane_scan_in [0:3];

  assign lane_scan_in[0] = {scan_in[5], scan_in[6], scan_in[4], scan_in[0]};
  assign lane_scan_in[1] = {lane_scan_out[0][3], lane_scan_out[0][2], lane_scan_out[0][1], scan_in[1]};
  assign lane_scan_in[2] = {lane_scan_out[1][3], lane_scan_out[1][2], lane_scan_out[1][1], scan_in[2]};
  assign lane_scan_in[3] = {lane_scan_out[2][3], lane_scan_out[2][2], lane_scan_out[2][1], scan_in[3]};

  assign scan_out[0] = lane_scan_out[0][0];
  assign scan_out[1] = lane_scan_out[1][0];
  assign scan_out[2] = lane_scan_out[2][0];
  assign scan_out[3] = lane_scan_out[3][0];
  assign scan_out[4] = lane_scan_out[3][1];
  assign scan_out[5] = lane_scan_out[3][3];
  assign scan_out[6] = lane_scan_out[3][2];
  assign scan_out[7] = 1'b0;

  lnk_lane u_lane0 (
    .core_clk       (lane_core_clk[0]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst0_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .serdes_rx_data (serdes_rx0_data),
    .serdes_tx_data (serdes_tx0_data),
    .lane_enable    (lane_enable[0]),
    .rx_head_block  (rx_head_block[65:0]),
    .rx_head_count  (rx_head_count[1:0]),
    .rx_pop         (rx_pop[0]),
    .tx_block       (tx_block[65:0]),
    .tx_write       (tx_write[0]),
    .tx_space       (tx_space[3:0]),
    .rx_locked      (rx_locked[0]),
    .rx_pending     (rx_pending[0]),
    .ring_in_data   (ring_lane_data[0]),
    .ring_in_valid  (ring_lane_valid[0]),
    .ring_out_data  (ring_lane_data[1]),
    .ring_out_valid (ring_lane_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[0]),
    .scan_out       (lane_scan_out[0])
  );

  lnk_lane u_lane1 (
    .core_clk       (lane_core_clk[1]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst1_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .serdes_rx_data (serdes_rx1_data),
    .serdes_tx_data (serdes_tx1_data),
    .lane_enable    (lane_enable[1]),
    .rx_head_block  (rx_head_block[131:66]),
    .rx_head_count  (rx_head_count[3:2]),
    .rx_pop         (rx_pop[1]),
    .tx_block       (tx_block[131:66]),
    .tx_write       (tx_write[1]),
    .tx_space       (tx_space[7:4]),
    .rx_locked      (rx_locked[1]),
    .rx_pending     (rx_pending[1]),
    .ring_in_data   (ring_lane_data[1]),
    .ring_in_valid  (ring_lane_valid[1]),
    .ring_out_data  (ring_lane_data[2]),
    .ring_out_valid (ring_lane_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[1]),
    .scan_out       (lane_scan_out[1])
  );

  lnk_lane u_lane2 (
    .core_clk       (lane_core_clk[2]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst2_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .serdes_rx_data (serdes_rx2_data),
    .serdes_tx_data (serdes_tx2_data),
    .lane_enable    (lane_enable[2]),
    .rx_head_block  (rx_head_block[197:132]),
    .rx_head_count  (rx_head_count[5:4]),
    .rx_pop         (rx_pop[2]),
    .tx_block       (tx_block[197:132]),
    .tx_write       (tx_write[2]),
    .tx_space       (tx_space[11:8]),
    .rx_locked      (rx_locked[2]),
    .rx_pending     (rx_pending[2]),
    .ring_in_data   (ring_lane_data[2]),
    .ring_in_valid  (ring_lane_valid[2]),
    .ring_out_data  (ring_lane_data[3]),
    .ring_out_valid (ring_lane_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[2]),
    .scan_out       (lane_scan_out[2])
  );

  lnk_lane u_lane3 (
    .core_clk       (lane_core_clk[3]),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst3_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .serdes_rx_data (serdes_rx3_data),
    .serdes_tx_data (serdes_tx3_data),
    .lane_enable    (lane_enable[3]),
    .rx_head_block  (rx_head_block[263:198]),
    .rx_head_count  (rx_head_count[7:6]),
    .rx_pop         (rx_pop[3]),
    .tx_block       (tx_block[263:198]),
    .tx_write       (tx_write[3]),
    .tx_space       (tx_space[15:12]),
    .rx_locked      (rx_locked[3]),
    .rx_pending     (rx_pending[3]),
    .ring_in_data   (ring_lane_data[3]),
    .ring_in_valid  (ring_lane_valid[3]),
    .ring_out_data  (ring_lane_data[4]),
    .ring_out_valid (ring_lane_valid[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[3]),
    .scan_out       (lane_scan_out[3])
  );

  assign ring_out_data = ring_lane_data[4];
  assign ring_out_valid = ring_lane_valid[4];

  // link controller, on the ungated core clock
  wire        rx_hunt;
  wire [3:0]  active_mask;
  wire        link_up;
  wire        link_start;
  wire        link_cut;
  wire        rx_link_down;
  wire        tx_link_cut;
  wire        restripe_link_up;
  wire        restripe_link_cut;
  wire        rebase;
  wire        tx_rebase;
  wire [3:0]  tx_active_mask;
  wire        tx_train;
  wire [3:0]  train_own_map;
  wire        train_own_flag;
  wire [2:0]  train_own_round;
  wire [2:0]  train_echo_round;
  wire        send_align;
  wire        tx_wake;
  wire        frames_allowed;
  wire        tready_hold;

  wire        rx_aligned;
  wire        train_valid;
  wire [3:0]  train_map;
  wire        train_flag;
  wire [3:0]  train_mask;
  wire [2:0]  train_round;
  wire [2:0]  train_echo;
  wire        align_error;
  wire        row_timeout;
  wire        rx_busy;
  wire [15:0] crc_error_count;
  wire [15:0] nak_count;

  wire        align_sent;
  wire        tx_busy;
  wire        retrain_request;
  wire [15:0] rewind_count;

  wire        ack_request;
  wire [11:0] ack_request_seq;
  wire        nak_request;
  wire [11:0] nak_request_seq;
  wire [95:0] grant;
  wire        received_ack;
  wire [11:0] received_ack_seq;
  wire        received_nak;
  wire [11:0] received_nak_seq;
  wire        received_credit;
  wire [2:0]  received_credit_vl;
  wire [11:0] received_credit_grant;
  wire        received_control;

  wire [3:0]  ring_lane_allow;
  wire        ring_retrain_toggle;
  wire        ring_access_toggle;
  wire        snap_request;
  wire        snap_ack;
  wire [15:0] snap_status;
  wire [15:0] snap_retrain_count;
  wire [15:0] snap_crc_error_count;
  wire [15:0] snap_nak_count;
  wire [15:0] snap_rewind_count;

  lnk_link_ctrl u_ctrl (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .test_mode            (test_mode),
    .rx_locked            (rx_locked),
    .rx_pending           (rx_pending),
    .s_axis_tvalid        (s_axis_tvalid),
    .ring_lane_allow      (ring_lane_allow),
    .ring_retrain_toggle  (ring_retrain_toggle),
    .ring_access_toggle   (ring_access_toggle),
    .snap_request         (snap_request),
    .snap_ack             (snap_ack),
    .snap_status          (snap_status),
    .snap_retrain_count   (snap_retrain_count),
    .snap_crc_error_count (snap_crc_error_count),
    .snap_nak_count       (snap_nak_count),
    .snap_rewind_count    (snap_rewind_count),
    .enable_lane          (enable_lane),
    .enable_vlbuf         (enable_vlbuf),
    .enable_txrp          (enable_txrp),
    .lane_enable          (lane_enable),
    .rx_hunt              (rx_hunt),
    .active_mask          (active_mask),
    .link_up              (link_up),
    .link_start           (link_start),
    .link_cut             (link_cut),
    .rx_link_down         (rx_link_down),
    .tx_link_cut          (tx_link_cut),
    .restripe_link_up     (restripe_link_up),
    .restripe_link_cut    (restripe_link_cut),
    .rebase               (rebase),
    .tx_rebase            (tx_rebase),
    .tx_active_mask       (tx_active_mask),
    .tx_train             (tx_train),
    .train_own_map        (train_own_map),
    .train_own_flag       (train_own_flag),
    .train_own_round      (train_own_round),
    .train_echo_round     (train_echo_round),
    .send_align           (send_align),
    .tx_wake              (tx_wake),
    .frames_allowed       (frames_allowed),
    .tready_hold          (tready_hold),
    .rx_aligned           (rx_aligned),
    .train_valid          (train_valid),
    .train_map            (train_map),
    .train_flag           (train_flag),
    .train_mask           (train_mask),
    .train_round          (train_round),
    .train_echo           (train_echo),
    .align_error          (align_error),
    .row_timeout          (row_timeout),
    .rx_busy              (rx_busy),
    .received_credit      (received_credit),
    .received_control     (received_control),
    .crc_error_count      (crc_error_count),
    .nak_count            (nak_count),
    .align_sent           (align_sent),
    .tx_busy              (tx_busy),
    .retrain_request      (retrain_request),
    .rewind_count         (rewind_count)
  );

  // receive path, in the VL buffer region
  lnk_rx_path u_rx (
    .clk                   (vlbuf_clk),
    .rst_n                 (core_rst_n_sync),
    .rx_head_block         (rx_head_block),
    .rx_head_count         (rx_head_count),
    .rx_pop                (rx_pop),
    .rx_hunt               (rx_hunt),
    .active_mask           (active_mask),
    .link_up               (link_up),
    .link_down             (rx_link_down),
    .rebase                (rebase),
    .rx_aligned            (rx_aligned),
    .train_valid           (train_valid),
    .train_map             (train_map),
    .train_flag            (train_flag),
    .train_mask            (train_mask),
    .train_round           (train_round),
    .train_echo            (train_echo),
    .align_error           (align_error),
    .row_timeout           (row_timeout),
    .rx_busy               (rx_busy),
    .crc_error_count       (crc_error_count),
    .nak_count             (nak_count),
    .ack_request           (ack_request),
    .ack_request_seq       (ack_request_seq),
    .nak_request           (nak_request),
    .nak_request_seq       (nak_request_seq),
    .grant                 (grant),
    .received_ack          (received_ack),
    .received_ack_seq      (received_ack_seq),
    .received_nak          (received_nak),
    .received_nak_seq      (received_nak_seq),
    .received_credit       (received_credit),
    .received_credit_vl    (received_credit_vl),
    .received_credit_grant (received_credit_grant),
    .received_control      (received_control),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tdest          (m_axis_tdest),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tuser          (m_axis_tuser),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tready         (m_axis_tready)
  );

  // transmit path, in the replay and transmit region
  lnk_tx_path u_tx (
    .clk                   (txrp_clk),
    .rst_n                 (core_rst_n_sync),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tdest          (s_axis_tdest),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .tready_hold           (tready_hold),
    .tx_train              (tx_train),
    .train_own_map         (train_own_map),
    .train_own_flag        (train_own_flag),
    .train_own_round       (train_own_round),
    .train_echo_round      (train_echo_round),
    .active_mask           (tx_active_mask),
    .send_align            (send_align),
    .link_up               (link_up),
    .link_start            (link_start),
    .link_cut              (tx_link_cut),
    .restripe_link_up      (restripe_link_up),
    .restripe_link_cut     (restripe_link_cut),
    .rebase                (tx_rebase),
    .tx_wake               (tx_wake),
    .frames_allowed        (frames_allowed),
    .align_sent            (align_sent),
    .tx_busy               (tx_busy),
    .retrain_request       (retrain_request),
    .rewind_count          (rewind_count),
    .ack_request           (ack_request),
    .ack_request_seq       (ack_request_seq),
    .nak_request           (nak_request),
    .nak_request_seq       (nak_request_seq),
    .grant                 (grant),
    .received_ack          (received_ack),
    .received_ack_seq      (received_ack_seq),
    .received_nak          (received_nak),
    .received_nak_seq      (received_nak_seq),
    .received_credit       (received_credit),
    .received_credit_vl    (received_credit_vl),
    .received_credit_grant (received_credit_grant),
    .tx_running            (tx_running),
    .tx_space              (tx_space),
    .tx_write              (tx_write),
    .tx_block              (tx_block)
  );

  // top ring node
  lnk_ring_top u_ring (
    .clk                  (ring_clk),
    .rst_n                (ring_rst_n_sync),
    .core_rst_n           (core_rst_n_ring),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_lane_data[0]),
    .ring_out_valid       (ring_lane_valid[0]),
    .lane_allow           (ring_lane_allow),
    .retrain_toggle       (ring_retrain_toggle),
    .access_toggle        (ring_access_toggle),
    .snap_request         (snap_request),
    .snap_ack             (snap_ack),
    .snap_status          (snap_status),
    .snap_retrain_count   (snap_retrain_count),
    .snap_crc_error_count (snap_crc_error_count),
    .snap_nak_count       (snap_nak_count),
    .snap_rewind_count    (snap_rewind_count)
  );

endmodule
