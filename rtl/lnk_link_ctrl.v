module lnk_link_ctrl (
  input         clk,
  input         rst_n,
  input         test_mode,

  input  [3:0]  rx_locked,
  input  [3:0]  rx_pending,
  input         s_axis_tvalid,

  input  [3:0]  ring_lane_allow,
  input         ring_retrain_toggle,
  input         ring_access_toggle,
  input         snap_request,
  output        snap_ack,
  output [15:0] snap_status,
  output [15:0] snap_retrain_count,
  output [15:0] snap_crc_error_count,
  output [15:0] snap_nak_count,
  output [15:0] snap_rewind_count,

  output [3:0]  enable_lane,
  output        enable_vlbuf,
  output        enable_txrp,
  output [3:0]  lane_enable,

  output        rx_hunt,
  output [3:0]  active_mask,
  output        link_up,
  output        link_start,
  output        link_cut,
  output        rebase,
  output        tx_train,
  output [3:0]  train_own_map,
  output        train_own_flag,
  output        send_align,
  output        tx_wake,
  output        frames_allowed,
  output        tready_hold,

  input         rx_aligned,
  input         train_valid,
  input  [3:0]  train_map,
  input         train_flag,
  input  [3:0]  train_mask,
  input         align_error,
  input         row_timeout,
  input         rx_busy,
  input         received_credit,
  input  [15:0] crc_error_count,
  input  [15:0] nak_count,

  input         align_sent,
  input         tx_busy,
  input         retrain_request,
  input  [15:0] rewind_count
);

endmodule
