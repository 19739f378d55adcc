`timescale 1ps/1fs
module lnk_back_to_back;

  parameter real CORE_PERIOD_A_PS = 941.0;
  parameter real CORE_PERIOD_B_PS = 941.3;
  parameter real TX_PERIOD_PS = 2560.0;
  parameter real RING_PERIOD_PS = 10000.0;
  parameter real RESET_NS = 100.0;
  parameter real RUN_NS = 20000.0;

  reg        core_clk_a = 1'b0;
  reg        core_clk_b = 1'b0;
  reg        tx_clk_a = 1'b0;
  reg        tx_clk_b = 1'b0;
  reg        ring_clk = 1'b0;
  reg        rst_n = 1'b1;

  wire [65:0] line_ab [0:3];
  wire [65:0] line_ba [0:3];

  initial begin
    #(0.31 * CORE_PERIOD_A_PS);
    forever #(CORE_PERIOD_A_PS / 2) core_clk_a = ~core_clk_a;
  end

  initial begin
    #(0.77 * CORE_PERIOD_B_PS);
    forever #(CORE_PERIOD_B_PS / 2) core_clk_b = ~core_clk_b;
  end

  initial begin
    #(0.57 * TX_PERIOD_PS);
    forever #(TX_PERIOD_PS / 2) tx_clk_a = ~tx_clk_a;
  end

  initial begin
    #(0.12 * TX_PERIOD_PS);
    forever #(TX_PERIOD_PS / 2) tx_clk_b = ~tx_clk_b;
  end

  initial begin
    #(0.71 * RING_PERIOD_PS);
    forever #(RING_PERIOD_PS / 2) ring_clk = ~ring_clk;
  end

  // each side's receive lanes run on the other side's transmit clock
  lnk_top a (
    .core_clk        (core_clk_a),
    .core_rst_n      (rst_n),
    .rx_clk0         (tx_clk_b),
    .rx_clk1         (tx_clk_b),
    .rx_clk2         (tx_clk_b),
    .rx_clk3         (tx_clk_b),
    .rx_rst0_n       (rst_n),
    .rx_rst1_n       (rst_n),
    .rx_rst2_n       (rst_n),
    .rx_rst3_n       (rst_n),
    .tx_clk          (tx_clk_a),
    .tx_rst_n        (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (rst_n),
    .serdes_rx0_data (line_ba[0]),
    .serdes_rx1_data (line_ba[1]),
    .serdes_rx2_data (line_ba[2]),
    .serdes_rx3_data (line_ba[3]),
    .serdes_tx0_data (line_ab[0]),
    .serdes_tx1_data (line_ab[1]),
    .serdes_tx2_data (line_ab[2]),
    .serdes_tx3_data (line_ab[3]),
    .s_axis_tdata    (128'd0),
    .s_axis_tdest    (3'd0),
    .s_axis_tlast    (1'b0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (),
    .m_axis_tdata    (),
    .m_axis_tdest    (),
    .m_axis_tlast    (),
    .m_axis_tuser    (),
    .m_axis_tvalid   (),
    .m_axis_tready   (1'b1),
    .ring_in_data    (16'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (),
    .ring_out_valid  (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  lnk_top b (
    .core_clk        (core_clk_b),
    .core_rst_n      (rst_n),
    .rx_clk0         (tx_clk_a),
    .rx_clk1         (tx_clk_a),
    .rx_clk2         (tx_clk_a),
    .rx_clk3         (tx_clk_a),
    .rx_rst0_n       (rst_n),
    .rx_rst1_n       (rst_n),
    .rx_rst2_n       (rst_n),
    .rx_rst3_n       (rst_n),
    .tx_clk          (tx_clk_b),
    .tx_rst_n        (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (rst_n),
    .serdes_rx0_data (line_ab[0]),
    .serdes_rx1_data (line_ab[1]),
    .serdes_rx2_data (line_ab[2]),
    .serdes_rx3_data (line_ab[3]),
    .serdes_tx0_data (line_ba[0]),
    .serdes_tx1_data (line_ba[1]),
    .serdes_tx2_data (line_ba[2]),
    .serdes_tx3_data (line_ba[3]),
    .s_axis_tdata    (128'd0),
    .s_axis_tdest    (3'd0),
    .s_axis_tlast    (1'b0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (),
    .m_axis_tdata    (),
    .m_axis_tdest    (),
    .m_axis_tlast    (),
    .m_axis_tuser    (),
    .m_axis_tvalid   (),
    .m_axis_tready   (1'b1),
    .ring_in_data    (16'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (),
    .ring_out_valid  (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  // both sides leave reset together
  realtime released;

  initial begin
    #(2.0 * RING_PERIOD_PS);
    rst_n = 1'b0;
    #(RESET_NS * 1000.0);
    rst_n = 1'b1;
    released = $realtime;
    #(RUN_NS * 1000.0);
    $display("end of run at %0.1f ns", $realtime / 1000.0);
    $finish;
  end

  // training events of both sides, in core cycles of side A from the release
  task report(input [8*8-1:0] side, input [8*40-1:0] what);
    $display("%10.1f ns  %6.0f cycles  %0s: %0s", $realtime / 1000.0,
             ($realtime - released) / CORE_PERIOD_A_PS, side, what);
  endtask

  always @(posedge core_clk_a) if (rst_n) begin
    if (a.u_ctrl.locked != a.u_ctrl.own_map_reg) report("A", "lock map changes");
    if (a.u_ctrl.proposal != a.u_ctrl.active_mask_reg && a.u_ctrl.tx_train_reg) report("A", "proposal changes");
    if (a.u_ctrl.agree) report("A", "agrees, sends ALIGN row");
    if (a.u_ctrl.aligned_now) report("A", "receiver aligned");
    if (a.u_ctrl.timeout) report("A", "training timeout");
    if (a.u_ctrl.up_now) report("A", "link up");
    if (a.u_ctrl.cut_now) report("A", "link cut");
  end

  always @(posedge core_clk_b) if (rst_n) begin
    if (b.u_ctrl.locked != b.u_ctrl.own_map_reg) report("B", "lock map changes");
    if (b.u_ctrl.proposal != b.u_ctrl.active_mask_reg && b.u_ctrl.tx_train_reg) report("B", "proposal changes");
    if (b.u_ctrl.agree) report("B", "agrees, sends ALIGN row");
    if (b.u_ctrl.aligned_now) report("B", "receiver aligned");
    if (b.u_ctrl.timeout) report("B", "training timeout");
    if (b.u_ctrl.up_now) report("B", "link up");
    if (b.u_ctrl.cut_now) report("B", "link cut");
  end

endmodule
