module lnk_lane #(
  parameter DESKEW_DEPTH = 24
) (
  input         core_clk,
  input         core_rst_n,
  input         rx_clk,
  input         rx_rst_n,
  input         tx_clk,
  input         tx_rst_n,
  input         ring_clk,
  input         ring_rst_n,

  input  [65:0] serdes_rx_data,
  output [65:0] serdes_tx_data,

  input         lane_enable,
  output [65:0] rx_head_block,
  output [1:0]  rx_head_count,
  input         rx_pop,
  input  [65:0] tx_block,
  input         tx_write,
  output [3:0]  tx_space,
  output        rx_locked,
  output        rx_pending,

  input  [15:0] ring_in_data,
  input         ring_in_valid,
  output [15:0] ring_out_data,
  output        ring_out_valid,

  input         scan_en,
  input         test_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

endmodule
