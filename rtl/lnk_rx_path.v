module lnk_rx_path (
  input          clk,
  input          rst_n,

  input  [263:0] rx_head_block,
  input  [7:0]   rx_head_count,
  output [3:0]   rx_pop,

  input          rx_hunt,
  input  [3:0]   active_mask,
  input          link_up,
  input          link_cut,
  input          rebase,
  output         rx_aligned,
  output         train_valid,
  output [3:0]   train_map,
  output         train_flag,
  output [3:0]   train_mask,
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

  output [127:0] m_axis_tdata,
  output [2:0]   m_axis_tdest,
  output         m_axis_tlast,
  output [0:0]   m_axis_tuser,
  output         m_axis_tvalid,
  input          m_axis_tready
);

endmodule
