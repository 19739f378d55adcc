module lnk_lane (core_clk, lane_in, lane_out);
  input core_clk;
  input lane_in;
  output lane_out;

  DFFHQNx1_ASAP7_75t_L core_flop (.CLK(core_clk), .D(lane_in), .QN(lane_out));
endmodule
