`timescale 1ns/1ps

module lnk_tb_axis_sink
  import lnk_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic [2:0]   tdest,
  input  logic         tlast,
  input  logic [0:0]   tuser,
  input  logic         tvalid,
  output logic         tready
);

  int ready_percent = 100;
  bit hold = 0;
  int beats_taken = 0;
  int frames_taken = 0;
  int frames_closed = 0;
  int edges_after_reset = 3;
  bit reset_synchronized = 0;
  bit reset_acted = 0;
  realtime reset_fall_time = -1.0;

  // a fall this close before an edge may miss that edge, as a fall inside the
  // first stage's setup window does, and the reset then acts one edge later
  localparam real RESET_WINDOW_NS = 0.05;
  realtime last_beat_time;
  logic [127:0] beats[$];
  int frame_vl = -1;

  initial tready = 1'b0;

  // The synchronizer clears at once on a falling reset. A reset that is low
  // from time zero has no such edge, so the synchronizer only clears at the
  // first clock edge and the logic behind it one edge later.
  always @(negedge rst_n)
    if ($realtime > 0) begin
      reset_synchronized = 1;
      reset_fall_time = $realtime;
    end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_acted && tvalid)
        fail("m_axis_tvalid is high while the core reset is applied");
      reset_acted = reset_synchronized && $realtime - reset_fall_time > RESET_WINDOW_NS;
      reset_synchronized = 1;
      edges_after_reset = 0;
      beats.delete();
      frame_vl = -1;
    end else begin
      if (edges_after_reset < 3) begin
        edges_after_reset++;
        if (tvalid)
          fail($sformatf("m_axis_tvalid is high at core_clk edge %0d after the core reset rose", edges_after_reset));
      end
      reset_synchronized = 0;
      reset_acted = 0;
      if (tvalid && tready) begin
        beats_taken++;
        last_beat_time = $realtime;
        if (frame_vl >= 0 && int'(tdest) != frame_vl)
          fail($sformatf("m_axis_tdest changed from %0d to %0d inside a frame", frame_vl, tdest));
        frame_vl = int'(tdest);
        if (tuser[0] && !tlast)
          fail("m_axis_tuser is set on a beat without m_axis_tlast");
        if (tuser[0]) begin
          if (tdata != '0)
            fail($sformatf("closing beat of a failed frame carries data %h", tdata));
          if (partner_to_host != null)
            partner_to_host.closed(frame_vl, beats);
          frames_closed++;
          beats.delete();
          frame_vl = -1;
        end else begin
          beats.push_back(tdata);
          if (tlast) begin
            if (partner_to_host != null)
              partner_to_host.delivered(frame_vl, beats);
            frames_taken++;
            beats.delete();
            frame_vl = -1;
          end
        end
      end
    end
    tready <= !hold && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
  end

endmodule
