module scan_case (clk,
    d,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire hold;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;

 ICGx1_ASAP7_75t_R gate (.ENA(1'b0),
    .GCLK(gated_clk),
    .SE(test_mode),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L flop0 (.CLK(clk),
    .QN(q0),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(clk),
    .QN(q1),
    .D(q0),
    .SE(scan_en),
    .SI(q0));
 SDFHx2_ASAP7_75t_SL flop2 (.CLK(clk),
    .QN(q2),
    .D(q1),
    .SE(scan_en),
    .SI(q1));
 INVx2_ASAP7_75t_L out0 (.A(q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L flop3 (.CLK(gated_clk),
    .QN(q3),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_R hold0 (.A(q3),
    .Y(hold));
 SDFHx1_ASAP7_75t_R flop4 (.CLK(gated_clk),
    .QN(q4),
    .D(q3),
    .SE(scan_en),
    .SI(hold));
 BUFx2_ASAP7_75t_L out1 (.A(q4),
    .Y(scan_out[1]));
endmodule
