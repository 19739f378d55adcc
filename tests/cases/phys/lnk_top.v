module lnk_top (core_clk, enable, test_mode, data_in, data_out);
  input core_clk;
  input enable;
  input test_mode;
  input data_in;
  output data_out;

  wire lane0_clk;
  wire lane1_clk;
  wire lane2_clk;
  wire lane3_clk;
  wire vlbuf_clk;
  wire txrp_clk;
  wire [5:0] chain;
  wire [4:0] ctrl_q;
  wire [2:0] lane_q;

  ICGx1_ASAP7_75t_R \gate_lane0.u_icg  (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(lane0_clk));
  ICGx1_ASAP7_75t_R \gate_lane1.u_icg  (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(lane1_clk));
  ICGx1_ASAP7_75t_R \gate_lane2.u_icg  (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(lane2_clk));
  ICGx1_ASAP7_75t_R \gate_lane3.u_icg  (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(lane3_clk));
  ICGx1_ASAP7_75t_R \gate_vlbuf.u_icg  (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(vlbuf_clk));
  ICGx1_ASAP7_75t_R \gate_txrp.u_icg  (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(txrp_clk));

  DFFHQNx1_ASAP7_75t_SL ctrl0 (.CLK(core_clk), .D(data_in), .QN(chain[0]));
  BUFx2_ASAP7_75t_SL chain1 (.A(chain[0]), .Y(chain[1]));
  BUFx2_ASAP7_75t_SL chain2 (.A(chain[1]), .Y(chain[2]));
  BUFx2_ASAP7_75t_SL chain3 (.A(chain[2]), .Y(chain[3]));
  BUFx2_ASAP7_75t_SL chain4 (.A(chain[3]), .Y(chain[4]));
  BUFx2_ASAP7_75t_SL chain5 (.A(chain[4]), .Y(chain[5]));
  DFFHQNx1_ASAP7_75t_SL ctrl1 (.CLK(core_clk), .D(chain[5]), .QN(ctrl_q[0]));
  DFFHQNx1_ASAP7_75t_SL ctrl2 (.CLK(core_clk), .D(ctrl_q[0]), .QN(ctrl_q[1]));
  DFFHQNx1_ASAP7_75t_SL ctrl3 (.CLK(core_clk), .D(ctrl_q[1]), .QN(ctrl_q[2]));
  DFFHQNx1_ASAP7_75t_SL ctrl4 (.CLK(core_clk), .D(ctrl_q[2]), .QN(ctrl_q[3]));
  DFFHQNx1_ASAP7_75t_SL ctrl5 (.CLK(core_clk), .D(ctrl_q[3]), .QN(ctrl_q[4]));

  DFFHQNx1_ASAP7_75t_L vlbuf_flop (.CLK(vlbuf_clk), .D(ctrl_q[4]), .QN(lane_q[2]));
  DFFHQNx1_ASAP7_75t_L txrp_flop (.CLK(txrp_clk), .D(lane_q[2]), .QN(data_out));

  lnk_lane u_lane0 (.core_clk(lane0_clk), .lane_in(data_in), .lane_out(lane_q[0]));
  lnk_lane u_lane1 (.core_clk(lane1_clk), .lane_in(lane_q[0]), .lane_out(lane_q[1]));
endmodule
