module lnk_ring_top (
  input         clk,
  input         rst_n,

  input  [15:0] ring_in_data,
  input         ring_in_valid,
  output [15:0] ring_out_data,
  output        ring_out_valid,

  output [3:0]  lane_allow,
  output        retrain_toggle,
  output        access_toggle,
  output        snap_request,
  input         snap_ack,
  input  [15:0] snap_status,
  input  [15:0] snap_retrain_count,
  input  [15:0] snap_crc_error_count,
  input  [15:0] snap_nak_count,
  input  [15:0] snap_rewind_count
);

endmodule
