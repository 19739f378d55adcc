module lnk_lane #(
  parameter DESKEW_DEPTH = 28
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

  wire core_reset_n;
  wire rx_reset_n;
  wire tx_reset_n;
  wire ring_reset_n;

  lnk_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_reset_n)
  );

  lnk_reset_sync u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .rst_n_sync (rx_reset_n)
  );

  lnk_reset_sync u_tx_reset (
    .clk        (tx_clk),
    .rst_n      (tx_rst_n),
    .rst_n_sync (tx_reset_n)
  );

  lnk_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_reset_n)
  );

  // control crossings
  wire [1:0] lane_control;
  wire       lane_enable_rx;
  wire       prbs_check_rx;
  wire       prbs_send_tx;

  lnk_sync #(.WIDTH(2)) u_rx_control (
    .clk (rx_clk),
    .d   ({lane_control[1], lane_enable}),
    .q   ({prbs_check_rx, lane_enable_rx})
  );

  lnk_sync u_tx_control (
    .clk (tx_clk),
    .d   (lane_control[0]),
    .q   (prbs_send_tx)
  );

  // receive front end
  wire [65:0] rx_word;
  wire [65:0] rx_previous_word;
  wire [65:0] rx_block;
  wire        rx_write_request;
  wire        header_error;
  wire        lock_loss;
  wire        skip_deleted;
  wire        prbs_in_step;
  wire        prbs_word_error;

  lnk_lane_rx_front u_rx_front (
    .clk           (rx_clk),
    .rst_n         (rx_reset_n),
    .serdes_data   (serdes_rx_data),
    .word          (rx_word),
    .previous_word (rx_previous_word),
    .block         (rx_block),
    .write_request (rx_write_request),
    .locked        (rx_locked),
    .header_error  (header_error),
    .lock_loss     (lock_loss),
    .skip_deleted  (skip_deleted)
  );

  lnk_lane_prbs_check u_prbs_check (
    .clk           (rx_clk),
    .rst_n         (rx_reset_n),
    .word          (rx_word),
    .previous_bits (rx_previous_word[65:35]),
    .enable        (prbs_check_rx),
    .in_step       (prbs_in_step),
    .word_error    (prbs_word_error)
  );

  lnk_lane_deskew #(.DEPTH(DESKEW_DEPTH)) u_deskew (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_reset_n),
    .write_request (rx_write_request),
    .write_block   (rx_block),
    .lane_enable   (lane_enable_rx),
    .rx_pending    (rx_pending),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .head_block    (rx_head_block),
    .head_count    (rx_head_count),
    .pop           (rx_pop)
  );

  // status counters
  wire [15:0] header_error_gray;
  wire [15:0] lock_loss_gray;
  wire [15:0] skip_gray;
  wire [15:0] prbs_error_gray;

  lnk_lane_event_counter u_header_error_count (
    .clk         (rx_clk),
    .rst_n       (rx_reset_n),
    .event_pulse (header_error),
    .count_gray  (header_error_gray)
  );

  lnk_lane_event_counter u_lock_loss_count (
    .clk         (rx_clk),
    .rst_n       (rx_reset_n),
    .event_pulse (lock_loss),
    .count_gray  (lock_loss_gray)
  );

  lnk_lane_event_counter u_skip_count (
    .clk         (rx_clk),
    .rst_n       (rx_reset_n),
    .event_pulse (skip_deleted),
    .count_gray  (skip_gray)
  );

  lnk_lane_event_counter u_prbs_error_count (
    .clk         (rx_clk),
    .rst_n       (rx_reset_n),
    .event_pulse (prbs_word_error),
    .count_gray  (prbs_error_gray)
  );

  // transmit
  wire        tx_read_valid;
  wire [65:0] tx_read_block;

  lnk_lane_tx_fifo u_tx_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .write_block (tx_block),
    .write       (tx_write),
    .space       (tx_space),
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_reset_n),
    .read_valid  (tx_read_valid),
    .read_block  (tx_read_block)
  );

  lnk_lane_tx_back u_tx_back (
    .clk         (tx_clk),
    .rst_n       (tx_reset_n),
    .read_valid  (tx_read_valid),
    .read_block  (tx_read_block),
    .prbs_enable (prbs_send_tx),
    .serdes_data (serdes_tx_data)
  );

  // ring node
  lnk_lane_ring_node u_ring_node (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .in_data           (ring_in_data),
    .in_valid          (ring_in_valid),
    .out_data          (ring_out_data),
    .out_valid         (ring_out_valid),
    .locked            (rx_locked),
    .prbs_in_step      (prbs_in_step),
    .header_error_gray (header_error_gray),
    .lock_loss_gray    (lock_loss_gray),
    .skip_gray         (skip_gray),
    .prbs_error_gray   (prbs_error_gray),
    .control           (lane_control)
  );

  // chains are stitched by the flow
  assign scan_out = 4'b0000;

endmodule
