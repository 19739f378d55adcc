`timescale 1ns/1ps

module lnk_tb_axis_source
  import lnk_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] tdata,
  output logic [2:0]   tdest,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  typedef struct {
    int id;
    int vl;
    int beats;
  } host_frame;

  host_frame frame_queue[$];
  int valid_percent = 100;
  bit hold = 0;
  int next_id = 1;
  int beat_index = 0;
  int beats_taken = 0;
  int frames_taken = 0;
  int frames_cut = 0;
  int edges_after_reset = 3;
  bit reset_synchronized = 0;
  bit reset_acted = 0;
  realtime reset_fall_time = -1.0;

  // a fall this close before an edge may miss that edge, as a fall inside the
  // first stage's setup window does, and the reset then acts one edge later
  localparam real RESET_WINDOW_NS = 0.05;
  bit check_ready = 1;

  initial begin
    tdata = '0;
    tdest = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
  end

  function automatic int queue_frame(int vl, int beats);
    host_frame frame;
    frame.id = next_id++;
    frame.vl = vl;
    frame.beats = beats;
    frame_queue.push_back(frame);
    return frame.id;
  endfunction

  function automatic int queued();
    return frame_queue.size();
  endfunction

  // the reset has acted from the first edge at which its synchronizer was clear
  always @(negedge rst_n)
    if ($realtime > 0) begin
      reset_synchronized = 1;
      reset_fall_time = $realtime;
    end

  always @(posedge clk) begin
    host_frame frame;
    bit present;

    if (!rst_n) begin
      if (reset_acted && check_ready && tready)
        fail("s_axis_tready is high while the core reset is applied");
      reset_acted = reset_synchronized && $realtime - reset_fall_time > RESET_WINDOW_NS;
      reset_synchronized = 1;
      edges_after_reset = 0;
      if (beat_index != 0) begin
        void'(frame_queue.pop_front());
        frames_cut++;
        beat_index = 0;
      end
      tvalid <= 1'b0;
    end else begin
      // the design leaves reset at the second edge after the rise, so tready
      // is still low when sampled at the third
      if (edges_after_reset < 3) begin
        edges_after_reset++;
        if (check_ready && tready)
          fail($sformatf("s_axis_tready is high at core_clk edge %0d after the core reset rose", edges_after_reset));
      end
      reset_synchronized = 0;
      reset_acted = 0;
      present = tvalid;
      if (tvalid && tready) begin
        frame = frame_queue[0];
        beats_taken++;
        beat_index++;
        present = 0;
        // a frame is the design's to deliver once its last beat is taken
        if (beat_index == frame.beats) begin
          if (host_to_partner != null)
            host_to_partner.sent(frame.vl, frame.id);
          void'(frame_queue.pop_front());
          frames_taken++;
          beat_index = 0;
        end
      end
      if (!present && frame_queue.size() != 0 && !hold &&
          (valid_percent >= 100 || $urandom_range(99) < valid_percent)) begin
        frame = frame_queue[0];
        tdata <= frame_beat(MAGIC_HOST, frame.id, frame.vl, frame.beats, beat_index);
        tdest <= 3'(frame.vl);
        tlast <= (beat_index == frame.beats - 1);
        tvalid <= 1'b1;
      end else if (!present) begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
