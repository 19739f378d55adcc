`timescale 1ps/1fs
module four_state_tb;

  parameter real CORE_PERIOD_PS = 941.0;
  parameter real RX_PERIOD_PS = 2560.0;
  parameter real TX_PERIOD_PS = 2560.0;
  parameter real RING_PERIOD_PS = 10000.0;
  parameter real RESET_MINIMUM_NS = 100.0;
  parameter real RUN_NS = 2000.0;

  reg         core_clk = 1'b0;
  reg  [3:0]  rx_clk = 4'b0000;
  reg         tx_clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg  [3:0]  rx_rst_n = 4'b1111;
  reg         tx_rst_n = 1'b1;
  reg         ring_rst_n = 1'b1;

  wire [65:0]  serdes_tx0_data;
  wire [65:0]  serdes_tx1_data;
  wire [65:0]  serdes_tx2_data;
  wire [65:0]  serdes_tx3_data;
  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [2:0]   m_axis_tdest;
  wire         m_axis_tlast;
  wire [0:0]   m_axis_tuser;
  wire         m_axis_tvalid;
  wire [15:0]  ring_out_data;
  wire         ring_out_valid;
  wire [7:0]   scan_out;

  lnk_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk0         (rx_clk[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_rst0_n       (rx_rst_n[0]),
    .rx_rst1_n       (rx_rst_n[1]),
    .rx_rst2_n       (rx_rst_n[2]),
    .rx_rst3_n       (rx_rst_n[3]),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .serdes_rx0_data (66'd0),
    .serdes_rx1_data (66'd0),
    .serdes_rx2_data (66'd0),
    .serdes_rx3_data (66'd0),
    .serdes_tx0_data (serdes_tx0_data),
    .serdes_tx1_data (serdes_tx1_data),
    .serdes_tx2_data (serdes_tx2_data),
    .serdes_tx3_data (serdes_tx3_data),
    .s_axis_tdata    (128'd0),
    .s_axis_tdest    (3'd0),
    .s_axis_tlast    (1'b0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tdest    (m_axis_tdest),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b1),
    .ring_in_data    (16'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // clocks start at unrelated phases, as the domains are asynchronous
  initial begin
    #(0.31 * CORE_PERIOD_PS);
    forever #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_rx_clock
      initial begin
        #((0.13 + 0.19 * lane) * RX_PERIOD_PS);
        forever #(RX_PERIOD_PS / 2) rx_clk[lane] = ~rx_clk[lane];
      end
    end
  endgenerate

  initial begin
    #(0.57 * TX_PERIOD_PS);
    forever #(TX_PERIOD_PS / 2) tx_clk = ~tx_clk;
  end

  initial begin
    #(0.71 * RING_PERIOD_PS);
    forever #(RING_PERIOD_PS / 2) ring_clk = ~ring_clk;
  end

  // every reset from an unknown state, held for the minimum length
  realtime released;

  initial begin
    #(2.0 * RING_PERIOD_PS);
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    tx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MINIMUM_NS * 1000.0);
    core_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    tx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = $realtime;
  end

  // a domain's outputs are judged from the third rising edge after the release
  integer core_edges = 0;
  integer tx_edges = 0;
  integer ring_edges = 0;

  always @(posedge core_clk) if (core_rst_n === 1'b1 && released > 0) core_edges = core_edges + 1;
  always @(posedge tx_clk) if (tx_rst_n === 1'b1 && released > 0) tx_edges = tx_edges + 1;
  always @(posedge ring_clk) if (ring_rst_n === 1'b1 && released > 0) ring_edges = ring_edges + 1;

  localparam OUTPUTS = 9;
  reg [8*24-1:0] names [0:OUTPUTS-1];
  reg [8*10-1:0] clocks [0:OUTPUTS-1];
  integer unknown [0:OUTPUTS-1];
  integer samples [0:OUTPUTS-1];
  integer index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown[index] = 0;
      samples[index] = 0;
    end
  end

  task judge;
    input integer slot;
    input value_unknown;
    begin
      samples[slot] = samples[slot] + 1;
      if (value_unknown) begin
        if (unknown[slot] == 0)
          $display("first unknown sample of %0s at %0.3f ns", names[slot], $realtime / 1000.0);
        unknown[slot] = unknown[slot] + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      judge(0, ^s_axis_tready === 1'bx);
      judge(1, ^m_axis_tvalid === 1'bx);
      judge(2, ^m_axis_tlast === 1'bx);
      judge(3, ^m_axis_tuser === 1'bx);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 3)
      judge(4, ^ring_out_valid === 1'bx);
  end

  always @(negedge tx_clk) begin
    if (tx_edges >= 3) begin
      judge(5, ^serdes_tx0_data === 1'bx);
      judge(6, ^serdes_tx1_data === 1'bx);
      judge(7, ^serdes_tx2_data === 1'bx);
      judge(8, ^serdes_tx3_data === 1'bx);
    end
  end

  integer failed;

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "m_axis_tvalid";
    names[2] = "m_axis_tlast";
    names[3] = "m_axis_tuser[0]";
    names[4] = "ring_out_valid";
    names[5] = "serdes_tx0_data[65:0]";
    names[6] = "serdes_tx1_data[65:0]";
    names[7] = "serdes_tx2_data[65:0]";
    names[8] = "serdes_tx3_data[65:0]";
    clocks[0] = "core_clk";
    clocks[1] = "core_clk";
    clocks[2] = "core_clk";
    clocks[3] = "core_clk";
    clocks[4] = "ring_clk";
    clocks[5] = "tx_clk";
    clocks[6] = "tx_clk";
    clocks[7] = "tx_clk";
    clocks[8] = "tx_clk";
    wait (released > 0);
    #(RUN_NS * 1000.0);
    failed = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      $display("four-state %0s (%0s): %0d unknown of %0d samples after reset, limit 0",
        names[index], clocks[index], unknown[index], samples[index]);
      // an output never sampled has not been judged
      if (unknown[index] != 0 || samples[index] == 0)
        failed = 1;
    end
    $display("four-state: %0s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
