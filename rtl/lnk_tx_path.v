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
  input  [3:0]   active_mask,
  input          send_align,
  input          link_up,
  input          link_start,
  input          link_cut,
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

  input  [15:0]  tx_space,
  output [3:0]   tx_write,
  output [263:0] tx_block
);

endmodule
