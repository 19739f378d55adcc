// The partitions' transmit write rule, checked on the top's own nets through
// a bind. The file is compiled only by make bench, because the sign-off's
// bench must see the design's ports alone.
module lnk_tb_write_rule (
  input [3:0]  lane_core_clk,
  input        core_rst_n,
  input [3:0]  tx_write,
  input [15:0] tx_space
);

  longint checked[4] = '{0, 0, 0, 0};
  int violations = 0;

  function automatic void report(string message);
    violations++;
    if (violations <= 20)
      $display("ERROR %0.2f ns: %s", $realtime, message);
    $display("BENCH FAIL: transmit write rule");
  endfunction

  // Each lane is sampled on its own gated core_clk, because a cycle in which
  // its gate is closed is no cycle of the partition and takes no write.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    bit previous_valid = 0;
    logic previous_write;
    logic [3:0] previous_space;
    longint cycle = 0;

    always @(posedge lane_core_clk[lane]) begin
      cycle++;
      if (!core_rst_n) begin
        previous_valid = 0;
      end else if ($isunknown({tx_write[lane], tx_space[4 * lane +: 4]})) begin
        report($sformatf("lane %0d: tx_write %b and tx_space %b unknown out of reset in core_clk cycle %0d",
                         lane, tx_write[lane], tx_space[4 * lane +: 4], cycle));
        previous_valid = 0;
      end else begin
        if (tx_write[lane] && previous_valid) begin
          checked[lane]++;
          if (int'(previous_space) - int'(previous_write) < 1)
            report($sformatf("lane %0d: write in core_clk cycle %0d after tx_space %0d and tx_write %0d in the cycle before",
                             lane, cycle, previous_space, previous_write));
        end
        previous_write = tx_write[lane];
        previous_space = tx_space[4 * lane +: 4];
        previous_valid = 1;
      end
    end
  end

  // the lane_* runs leave the top idle
  final begin
    if (!$test$plusargs("test=lane_")) begin
      $display("- transmit write rule: %0d, %0d, %0d and %0d writes checked on lanes 0 to 3",
               checked[0], checked[1], checked[2], checked[3]);
      for (int lane = 0; lane < 4; lane++)
        if (checked[lane] == 0)
          $display("BENCH FAIL: no write to lane %0d checked against tx_space", lane);
    end
  end

endmodule

bind lnk_top lnk_tb_write_rule u_write_rule (
  .lane_core_clk (lane_core_clk),
  .core_rst_n    (core_rst_n),
  .tx_write      (tx_write),
  .tx_space      (tx_space)
);
