`timescale 1ns/1ps

module lnk_deskew_probe;

  lnk_tb bench ();

  // early lane's free entries, seen at each of its rx_clk edges
  int lowest_free = 99;
  int drops = 0;
  int step_lowest_free = 99;
  int step_words = -1;
  real step_lag = -1.0;

  always @(posedge bench.rx_clk[1]) begin
    logic [6:0] raw;
    int free;
    // pointers run over twice the depth, 4 to 59
    raw = bench.dut.u_lane1.u_deskew.fill;
    free = 28 - (raw[6] ? int'(raw[5:0]) - 8 : int'(raw[5:0]));
    if (bench.u_partner.up && free < step_lowest_free)
      step_lowest_free = free;
    if (bench.u_partner.up && free < lowest_free)
      lowest_free = free;
    if (bench.dut.u_lane1.u_deskew.write_request && bench.dut.u_lane1.u_deskew.lane_enable &&
        bench.dut.u_lane1.u_deskew.core_running_rx && bench.dut.u_lane1.u_deskew.full) begin
      drops++;
      $display("PROBE %t lane 1 drops a block", $realtime);
    end
  end

  // rows ready in every active lane but not popped, and the longest run of them
  int held_cycles = 0;
  int held_run = 0;
  int longest_held_run = 0;
  int step_longest_held_run = 0;
  int held_runs[8];

  always @(posedge bench.core_clk) begin
    if (bench.u_partner.up && bench.dut.u_rx.u_restripe.row_ready && !bench.dut.u_rx.u_restripe.hunt_q &&
        bench.dut.u_rx.u_restripe.room < {1'b0, bench.dut.u_rx.u_restripe.row_size}) begin
      held_cycles++;
      held_run++;
    end else if (held_run != 0) begin
      held_runs[held_run > 7 ? 7 : held_run]++;
      if (held_run > longest_held_run) longest_held_run = held_run;
      if (held_run > step_longest_held_run) step_longest_held_run = held_run;
      held_run = 0;
    end
  end

  // From the write of a block on the late lane 0 to its pop, which moves the
  // early lane's read pointer at the same core_clk edge, and on to the moved
  // pointer leaving lane 1's synchronizer. Lane 0 is empty when the row hunt
  // ends, so its writes and pops pair up from there.
  realtime late_writes[$];
  realtime move_time = -1.0;
  real move_most = 0.0;
  real return_most = 0.0;
  real step_move_most = 0.0;
  real step_return_most = 0.0;
  logic [5:0] read_gray_rx_seen;

  bit tracking = 0;

  always @(posedge bench.core_clk) begin
    if (bench.dut.u_rx.u_restripe.aligned_q) begin
      late_writes.delete();
      tracking = 1;
    end
    if (!bench.u_partner.up && !bench.dut.u_rx.u_restripe.aligned_q)
      tracking = 0;
  end

  always @(posedge bench.rx_clk[0])
    if (tracking && bench.dut.u_lane0.u_deskew.write_allowed)
      late_writes.push_back($realtime);

  always @(posedge bench.core_clk)
    if (tracking && bench.dut.u_lane0.u_deskew.pop_taken &&
        !bench.dut.u_lane0.u_deskew.discard_active && late_writes.size() != 0) begin
      real delay;
      delay = $realtime - late_writes.pop_front();
      if (bench.u_partner.up && delay > step_move_most) step_move_most = delay;
      if (bench.u_partner.up && delay > move_most) move_most = delay;
      if (bench.dut.u_lane1.u_deskew.fetch) move_time = $realtime;
    end

  always @(posedge bench.rx_clk[1]) begin
    #0.001;
    if (bench.dut.u_lane1.u_deskew.read_gray_rx != read_gray_rx_seen) begin
      read_gray_rx_seen = bench.dut.u_lane1.u_deskew.read_gray_rx;
      if (move_time >= 0.0) begin
        if (bench.u_partner.up && $realtime - move_time > step_return_most) step_return_most = $realtime - move_time;
        if (bench.u_partner.up && $realtime - move_time > return_most) return_most = $realtime - move_time;
        move_time = -1.0;
      end
    end
  end

  // one line per setting of lane 0
  always @(posedge bench.core_clk) begin
    if (bench.u_partner.skew_words[0] != step_words || bench.lane0_lag_ns != step_lag) begin
      if (step_words >= 0)
        $display("PROBE lane 0 at %0d words and %0.2f ns: lane 1 free entries at least %0d, longest hold of a ready row %0d cycles, late write to pointer move at most %0.2f ns, move to synchronizer output at most %0.2f ns",
                 step_words, step_lag, step_lowest_free, step_longest_held_run, step_move_most, step_return_most);
      step_move_most = 0.0;
      step_return_most = 0.0;
      step_words = bench.u_partner.skew_words[0];
      step_lag = bench.lane0_lag_ns;
      step_lowest_free = 99;
      step_longest_held_run = 0;
    end
  end

  final begin
    $display("PROBE lane 0 at %0d words and %0.2f ns: lane 1 free entries at least %0d, longest hold of a ready row %0d cycles",
             step_words, step_lag, step_lowest_free, step_longest_held_run);
    $display("PROBE lane 1 free entries at least %0d, %0d blocks dropped, late write to pointer move at most %0.2f ns, move to synchronizer output at most %0.2f ns",
             lowest_free, drops, move_most, return_most);
    $display("PROBE ready rows held %0d cycles, longest %0d; runs of 1 to 7 or more cycles: %0d %0d %0d %0d %0d %0d %0d",
             held_cycles, longest_held_run, held_runs[1], held_runs[2], held_runs[3], held_runs[4],
             held_runs[5], held_runs[6], held_runs[7]);
  end

endmodule
