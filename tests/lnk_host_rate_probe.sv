`timescale 1ns/1ps

module lnk_host_rate_probe;

  lnk_tb bench ();

  real window_start_ns = 4780.0;
  real window_end_ns = 24780.0;
  bit counting = 0;

  int cycles = 0;
  int beats_arrived = 0;
  int beats_taken = 0;
  int valid_low = 0;
  int ready_low = 0;
  int issued = 0;
  int frames_started = 0;
  int idle_no_data = 0;
  int idle_freed = 0;
  int idle_select = 0;
  int busy_at_limit = 0;
  int busy_phase = 0;
  int busy_no_room = 0;
  int busy_other = 0;
  int at_limit_of_arriving = 0;
  longint stored_lines = 0;
  int stored_most = 0;

  initial begin
    void'($value$plusargs("window_start_ns=%f", window_start_ns));
    void'($value$plusargs("window_end_ns=%f", window_end_ns));
    #(window_start_ns);
    counting = 1;
    #(window_end_ns - window_start_ns);
    counting = 0;
    $display("PROBE cycles %0d", cycles);
    $display("PROBE beats arrived %0d (written into the VL buffers), taken by the host %0d", beats_arrived, beats_taken);
    $display("PROBE m_axis_tvalid low %0d cycles, m_axis_tready low %0d cycles", valid_low, ready_low);
    $display("PROBE reader issued %0d beats, started %0d frames", issued, frames_started);
    $display("PROBE reader idle: no line stored %0d, line freed %0d, selecting %0d", idle_no_data, idle_freed, idle_select);
    $display("PROBE reader busy without issue: at the write limit %0d (of them on the frame still arriving %0d), phase %0d, no slot %0d, other %0d",
             busy_at_limit, at_limit_of_arriving, busy_phase, busy_no_room, busy_other);
    $display("PROBE stored lines ahead of the reader: mean %0.1f, most %0d", real'(stored_lines) / cycles, stored_most);
  end

  always @(posedge bench.core_clk) begin
    if (counting) begin
      int stored;
      cycles++;
      if (bench.dut.u_rx.beat_valid) beats_arrived++;
      if (bench.m_axis_tvalid && bench.m_axis_tready) beats_taken++;
      if (!bench.m_axis_tvalid) valid_low++;
      if (!bench.m_axis_tready) ready_low++;

      if (bench.dut.u_rx.u_reader.issue_beat0 || bench.dut.u_rx.u_reader.issue_beat1) begin
        issued++;
      end else if (!bench.dut.u_rx.u_reader.busy) begin
        if (bench.dut.u_rx.u_reader.avail == 8'd0) idle_no_data++;
        else if (bench.dut.u_rx.u_reader.freed != 8'd0) idle_freed++;
        else idle_select++;
      end else if (!bench.dut.u_rx.u_reader.avail_current && !bench.dut.u_rx.u_reader.next_beat &&
                   !bench.dut.u_rx.u_reader.resolve) begin
        busy_at_limit++;
        if (bench.dut.u_rx.u_reader.started &&
            bench.dut.u_rx.u_reader.commit_line[bench.dut.u_rx.u_reader.current_vl] ==
            bench.dut.u_rx.u_reader.frame_start)
          at_limit_of_arriving++;
      end else if (!bench.dut.u_rx.u_reader.room) begin
        busy_no_room++;
      end else if ((bench.dut.u_rx.u_reader.next_beat || bench.dut.u_rx.u_reader.resolve) == bench.dut.u_rx.u_reader.phase) begin
        busy_phase++;
      end else begin
        busy_other++;
      end
      if (bench.dut.u_rx.u_reader.select_now) frames_started++;

      stored = 0;
      for (int vl = 0; vl < 8; vl++)
        stored += 9'(bench.dut.u_rx.u_reader.limit_line[vl] - bench.dut.u_rx.u_reader.read_line[vl]);
      stored_lines += stored;
      if (stored > stored_most) stored_most = stored;
    end
  end

endmodule
