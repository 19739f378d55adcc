`timescale 1ns/1ps

module lnk_tb;
  import lnk_tb_pkg::*;

  // clocks
  real core_period = 0.941;
  real tx_period = 2.56;
  real ring_period = 10.0;
  real rx_ppm[4] = '{0.0, 0.0, 0.0, 0.0};
  real rx_phase_ns[4] = '{-1.0, -1.0, -1.0, -1.0};
  real rx_phase_step[4] = '{0.0, 0.0, 0.0, 0.0};
  bit clocks_running = 0;

  logic core_clk = 1'b0;
  logic [3:0] rx_clk = 4'h0;
  logic tx_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    realtime next_edge;
    wait (clocks_running);
    next_edge = $realtime + 0.2;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime) core_clk = ~core_clk;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      realtime next_edge;
      real period;
      wait (clocks_running);
      period = tx_period * (1.0 + rx_ppm[lane] * 1.0e-6);
      if (rx_phase_ns[lane] < 0.0)
        rx_phase_ns[lane] = $urandom_range(2550) / 1000.0;
      next_edge = $realtime + rx_phase_ns[lane];
      // a phase step stretches one half period, as a CDR phase jump does
      forever begin
        next_edge += period / 2.0 + rx_phase_step[lane];
        rx_phase_step[lane] = 0.0;
        #(next_edge - $realtime) rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

  initial begin
    realtime next_edge;
    wait (clocks_running);
    next_edge = $realtime + $urandom_range(2550) / 1000.0;
    forever begin
      next_edge += tx_period / 2.0;
      #(next_edge - $realtime) tx_clk = ~tx_clk;
    end
  end

  initial begin
    realtime next_edge;
    wait (clocks_running);
    next_edge = $realtime + $urandom_range(9990) / 1000.0;
    forever begin
      next_edge += ring_period / 2.0;
      #(next_edge - $realtime) ring_clk = ~ring_clk;
    end
  end

  // core clock edges, for the credit-return figure
  realtime core_edges[$];
  longint core_cycle_count = 0;

  always @(posedge core_clk) begin
    core_cycle_count++;
    core_edges.push_back($realtime);
    if (core_edges.size() > 4096)
      void'(core_edges.pop_front());
  end

  // resets
  logic core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'h0;
  logic tx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic partner_rst_n = 1'b0;
  localparam real RESET_NS = 100.0;

  // design
  logic [3:0][65:0] serdes_rx;
  logic [3:0][65:0] serdes_tx;
  logic [127:0] s_axis_tdata;
  logic [2:0] s_axis_tdest;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [2:0] m_axis_tdest;
  logic m_axis_tlast;
  logic [0:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [15:0] ring_in_data;
  logic ring_in_valid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic [7:0] scan_out;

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
    .serdes_rx0_data (serdes_rx[0]),
    .serdes_rx1_data (serdes_rx[1]),
    .serdes_rx2_data (serdes_rx[2]),
    .serdes_rx3_data (serdes_rx[3]),
    .serdes_tx0_data (serdes_tx[0]),
    .serdes_tx1_data (serdes_tx[1]),
    .serdes_tx2_data (serdes_tx[2]),
    .serdes_tx3_data (serdes_tx[3]),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tdest    (m_axis_tdest),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  lnk_partner u_partner (
    .rst_n       (partner_rst_n),
    .tx_lane_clk (rx_clk),
    .rx_lane_clk ({4{tx_clk}}),
    .tx_data     (serdes_rx),
    .rx_data     (serdes_tx)
  );

  lnk_tb_axis_source u_source (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (s_axis_tdata),
    .tdest  (s_axis_tdest),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  lnk_tb_axis_sink u_sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (m_axis_tdata),
    .tdest  (m_axis_tdest),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  lnk_tb_ring_master u_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid)
  );

  // lane partition on its own, for the lane_* runs
  lnk_tb_lane u_lane_bench ();

  // Transmit reset: every lane sends an unscrambled SKIP once the reset has
  // acted, and until the domain leaves reset at the second tx_clk edge after
  // the rise, so the word sampled at the third edge is still a SKIP. A rise
  // that meets an edge in the same step may take one edge more.
  bit tx_reset_synchronized = 0;
  bit tx_reset_acted = 0;
  int tx_reset_words = 0;
  int tx_release_edges = 3;
  realtime tx_rise_time = -1.0;
  realtime tx_fall_time = -1.0;
  realtime tx_edge_time = -1.0;

  always @(negedge tx_rst_n)
    if ($realtime > 0) begin
      tx_reset_synchronized = 1;
      tx_fall_time = $realtime;
    end

  always @(posedge tx_rst_n)
    tx_rise_time = $realtime;

  task automatic check_tx_skip(string when);
    for (int lane = 0; lane < 4; lane++) begin
      tx_reset_words++;
      if (serdes_tx[lane] != skip_block())
        fail($sformatf("serdes_tx%0d_data is %h %s, not an unscrambled SKIP", lane, serdes_tx[lane], when));
    end
  endtask

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      if (tx_reset_acted)
        check_tx_skip("while tx_rst_n is applied");
      tx_reset_acted = tx_reset_synchronized && $realtime - tx_fall_time > 0.05;
      tx_reset_synchronized = 1;
      tx_release_edges = 0;
    end else begin
      tx_reset_synchronized = 0;
      if (tx_release_edges < 3) begin
        tx_release_edges++;
        if (tx_release_edges == 1 && (tx_rise_time == $realtime || tx_rise_time - tx_edge_time < 0.001))
          tx_release_edges = 2;
        if (tx_reset_acted)
          check_tx_skip($sformatf("at tx_clk edge %0d after tx_rst_n rose", tx_release_edges));
      end else begin
        tx_reset_acted = 0;
      end
    end
    tx_edge_time = $realtime;
  end

  // registers
  localparam logic [11:0] LINK_STATUS = 12'h000;
  localparam logic [11:0] LINK_CONTROL = 12'h001;
  localparam logic [11:0] RETRAIN_COUNT = 12'h002;
  localparam logic [11:0] CRC_ERROR_COUNT = 12'h003;
  localparam logic [11:0] NAK_COUNT = 12'h004;
  localparam logic [11:0] REWIND_COUNT = 12'h005;
  localparam logic [11:0] LANE_STATUS = 12'h000;
  localparam logic [11:0] LANE_CONTROL = 12'h001;
  localparam logic [11:0] HEADER_ERROR_COUNT = 12'h002;
  localparam logic [11:0] LOCK_LOSS_COUNT = 12'h003;
  localparam logic [11:0] SKIP_COUNT = 12'h004;
  localparam logic [11:0] PRBS_ERROR_COUNT = 12'h005;

  localparam int RING_NODES = 5;

  // a command word taken at this rising ring_clk edge after ring_rst_n rises
  // or later is served
  localparam int RING_FIRST_SERVED_EDGE = 3;

  string test_name;
  int seed;

  task automatic note(string message);
    $display("%t %s: %s", $realtime, test_name, message);
  endtask

  // a run that cannot go on ends at once, to keep the bench's time bounded
  task automatic abort(string message);
    fail(message);
    if (!stopping) begin
      stopping = 1;
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
    wait (0);
  endtask

  task automatic wait_down(string what, real timeout_ns = 5000.0);
    realtime start;
    start = $realtime;
    while (u_partner.up) begin
      #10;
      if ($realtime - start > timeout_ns)
        abort($sformatf("%s: the link did not retrain", what));
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // background traffic
  bit traffic_from_host = 0;
  bit traffic_to_host = 0;
  int traffic_min_beats = 1;
  int traffic_max_beats = 128;
  int traffic_vl_mask = 8'hFF;

  function automatic int random_vl();
    int vl;
    do vl = $urandom_range(7); while (!traffic_vl_mask[vl]);
    return vl;
  endfunction

  always @(posedge core_clk) begin
    if (traffic_from_host && u_source.queued() < 4)
      void'(u_source.queue_frame(random_vl(), $urandom_range(traffic_max_beats, traffic_min_beats)));
    if (traffic_to_host && u_partner.host_queue.size() < 4)
      void'(u_partner.queue_frame(random_vl(), $urandom_range(traffic_max_beats, traffic_min_beats)));
  end

  task automatic traffic(bit on);
    traffic_from_host = on;
    traffic_to_host = on;
  endtask

  task automatic queue_frames(int count, int min_beats, int max_beats);
    for (int i = 0; i < count; i++) begin
      void'(u_source.queue_frame(random_vl(), $urandom_range(max_beats, min_beats)));
      void'(u_partner.queue_frame(random_vl(), $urandom_range(max_beats, min_beats)));
    end
  endtask

  // link state as the partner sees it
  task automatic wait_up(string after, real timeout_ns = 40000.0);
    realtime start;
    start = $realtime;
    while (!(u_partner.up && u_partner.frames_allowed)) begin
      #20;
      if ($realtime - start > timeout_ns) begin
        abort($sformatf("link not up %0.0f ns after %s (partner up %0d, frames allowed %0d, proposals %b/%b)",
                        timeout_ns, after, u_partner.up, u_partner.frames_allowed,
                        u_partner.proposal, u_partner.peer_mask));
      end
    end
  endtask

  function automatic bit quiet();
    return host_to_partner.pending() == 0 && partner_to_host.pending() == 0 &&
           u_partner.outstanding() == 0 && u_partner.lines_held() == 0 &&
           u_source.queued() == 0 && u_sink.beats.size() == 0 && !s_axis_tvalid;
  endfunction

  function automatic int deliveries();
    return host_to_partner.good_frames + host_to_partner.repeated_frames + host_to_partner.closed_frames +
           partner_to_host.good_frames + partner_to_host.repeated_frames + partner_to_host.closed_frames;
  endfunction

  // Frames left over from a one-sided reset may still arrive late, so after
  // a reset the state must hold for a while before it counts as quiet.
  task automatic wait_quiet(string what, real timeout_ns = 50000.0);
    realtime start;
    int delivered;
    start = $realtime;
    forever begin
      while (!quiet()) begin
        #50;
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("%s: traffic not done after %0.0f ns: %0d frames to the partner and %0d to the host outstanding, partner holds %0d frames and %0d lines, source %0d queued",
                         what, timeout_ns, host_to_partner.pending(), partner_to_host.pending(),
                         u_partner.outstanding(), u_partner.lines_held(), u_source.queued()));
          for (int vl = 0; vl < 8; vl++)
            if (host_to_partner.pending_vl(vl) != 0 || partner_to_host.pending_vl(vl) != 0)
              $display("  VL %0d: to partner next %0d (%0d), to host next %0d (%0d), partner credit %0d, debit %0d",
                       vl, host_to_partner.pending_vl(vl) ? host_to_partner.expect_q[vl][0] : -1,
                       host_to_partner.pending_vl(vl), partner_to_host.pending_vl(vl) ? partner_to_host.expect_q[vl][0] : -1,
                       partner_to_host.pending_vl(vl), u_partner.credit_of(vl), u_partner.debit[vl]);
          abort("traffic stalled");
        end
      end
      if (host_to_partner.lost_ok.size() == 0 && partner_to_host.lost_ok.size() == 0 &&
          host_to_partner.repeat_ok.size() == 0 && partner_to_host.repeat_ok.size() == 0)
        break;
      delivered = deliveries();
      #3000;
      if (quiet() && deliveries() == delivered)
        break;
    end
    host_to_partner.forget_lost();
    partner_to_host.forget_lost();
    host_to_partner.repeat_ok.delete();
    partner_to_host.repeat_ok.delete();
  endtask

  // the partner's credit must equal the design's free space, which is all of
  // it once every frame has been delivered
  task automatic check_partner_credit(string what);
    cycles(300);
    for (int vl = 0; vl < 8; vl++)
      if (u_partner.credit_of(vl) != VL_LINES)
        fail($sformatf("%s: partner credit for VL %0d is %0d, the design's buffer has %0d free lines",
                       what, vl, u_partner.credit_of(vl), VL_LINES));
  endtask

  // The design's credit is read from how much it sends: with the partner's
  // readers stopped it must send exactly the partner's free lines per VL, and
  // no line more.
  task automatic probe_design_credit(string what);
    realtime start;
    u_partner.reader_hold = 8'hFF;
    for (int round = 0; round < 4; round++)
      for (int vl = 0; vl < 8; vl++)
        void'(u_source.queue_frame(vl, 128));
    start = $realtime;
    while (u_source.queued() != 0 || u_partner.lines_held() != 8 * VL_LINES) begin
      #100;
      if ($realtime - start > 40000.0) begin
        for (int vl = 0; vl < 8; vl++)
          if (u_partner.vl_used[vl] != VL_LINES)
            fail($sformatf("%s: the design stopped after %0d lines on VL %0d, the partner had %0d free",
                           what, u_partner.vl_used[vl], vl, VL_LINES));
        break;
      end
    end
    for (int vl = 0; vl < 8; vl++) begin
      void'(u_source.queue_frame(vl, 1));
      cycles(400);
      if (u_partner.vl_used[vl] > VL_LINES || u_partner.in_frame)
        fail($sformatf("%s: the design sent on VL %0d without credit", what, vl));
      u_partner.reader_hold[vl] = 1'b0;
      start = $realtime;
      while (u_source.queued() != 0) begin
        #50;
        if ($realtime - start > 10000.0) begin
          fail($sformatf("%s: frame on VL %0d not sent after its credit returned", what, vl));
          break;
        end
      end
    end
    u_partner.reader_hold = 8'h00;
    wait_quiet({what, " credit probe"});
  endtask

  task automatic check_credits(string what, bit probe = 1);
    wait_quiet(what);
    check_partner_credit(what);
    if (probe)
      probe_design_credit(what);
  endtask

  // resets
  task automatic pulse_resets(logic core, logic [3:0] rx, logic tx, logic ring, logic partner,
                              real length_ns = RESET_NS);
    if (core) core_rst_n = 1'b0;
    rx_rst_n = rx_rst_n & ~rx;
    if (tx) tx_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    if (partner) partner_rst_n = 1'b0;
    if (core || partner) begin
      host_to_partner.uncertain();
      partner_to_host.uncertain();
    end
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    rx_rst_n = rx_rst_n | rx;
    if (tx) tx_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    if (partner) partner_rst_n = 1'b1;
  endtask

  // ring_clk cycle numbers of the last edge before each change of ring_rst_n
  int ring_rise_cycle;
  int ring_fall_cycle;

  always @(posedge ring_rst_n) ring_rise_cycle = u_ring.cycle;
  always @(negedge ring_rst_n) ring_fall_cycle = u_ring.cycle;

  // Moves to the middle of a ring_clk cycle, so that a reset pulse of whole
  // cycles rises well clear of the synchronizer's sampling edge.
  task automatic ring_mid_period();
    @(posedge ring_clk);
    #(ring_period * (0.2 + $urandom_range(600) / 1000.0));
  endtask

  // Pulses ring_rst_n, with other resets if asked, from mid-cycle. The
  // access is issued so that its command word is taken at the given rising
  // ring_clk edge after the rise. It is served from RING_FIRST_SERVED_EDGE
  // on and dropped whole before that.
  task automatic ring_reset_with_access(int command_edge, bit write, int node, logic [11:0] address,
                                        logic [15:0] data, output logic [15:0] value,
                                        input logic core = 0, logic [3:0] rx = 4'h0, logic tx = 0,
                                        real length_ns = RESET_NS);
    int lead_edges;
    lead_edges = int'(length_ns / ring_period) + command_edge - 2;
    fork
      pulse_resets(core, rx, tx, 1, 0, length_ns);
      begin
        repeat (lead_edges) @(posedge ring_clk);
        u_ring.access(write, node, address, data, value,
                      command_edge >= RING_FIRST_SERVED_EDGE ? RING_SERVED : RING_DROPPED);
      end
    join
    if (u_ring.command_cycle - ring_rise_cycle != command_edge)
      abort($sformatf("ring command meant for edge %0d after the ring reset was taken at edge %0d",
                      command_edge, u_ring.command_cycle - ring_rise_cycle));
  endtask

  task automatic ring_read(int node, logic [11:0] address, output logic [15:0] value);
    u_ring.read(node, address, value);
  endtask

  task automatic ring_write(int node, logic [11:0] address, logic [15:0] value);
    u_ring.write(node, address, value);
  endtask

  task automatic retrain_by_ring(logic [3:0] lane_allow);
    ring_write(0, LINK_CONTROL, {11'h0, 1'b1, lane_allow});
  endtask

  // The ring node refreshes its copy of a read-only register all the time,
  // so while nothing is counted every read must give the same value. The
  // reads start at four different ring_clk phases of that refresh.
  task automatic ring_read_steady(int node, logic [11:0] address, string name, output logic [15:0] value);
    logic [15:0] again;
    ring_read(node, address, value);
    for (int phase = 1; phase < 4; phase++) begin
      repeat (phase) @(posedge ring_clk);
      ring_read(node, address, again);
      if (again != value)
        fail($sformatf("%s read %h and then %h with nothing counted in between", name, value, again));
    end
  endtask

  task automatic expect_width(logic [3:0] mask, string what);
    if (u_partner.active_mask != mask)
      fail($sformatf("%s: link came up on lanes %b, expected %b", what, u_partner.active_mask, mask));
  endtask

  // each frame at most twice on the line from the design
  task automatic check_appearances(string what, int limit);
    int worst = 0;
    int repeated = 0;
    foreach (u_partner.appear[id]) begin
      if (u_partner.appear[id] > worst) worst = u_partner.appear[id];
      if (u_partner.appear[id] > 1) repeated++;
      if (u_partner.appear[id] > limit)
        fail($sformatf("%s: frame %0d was sent %0d times", what, id, u_partner.appear[id]));
    end
    note($sformatf("%s: %0d frames seen on the line, %0d of them more than once, at most %0d times",
                   what, u_partner.appear.size(), repeated, worst));
  endtask

  // line throughput over a window
  int window_rx_blocks;
  int window_tx_blocks;
  int window_host_rx;
  int window_host_tx;
  int window_frame_blocks;
  int window_credit_blocks;
  int window_ack_blocks;
  int window_credits_received;
  int window_acks_received;
  realtime window_start;

  function automatic int sum4(int values[4]);
    return values[0] + values[1] + values[2] + values[3];
  endfunction

  task automatic window_open();
    window_start = $realtime;
    window_rx_blocks = sum4(u_partner.tx_carried);
    window_tx_blocks = sum4(u_partner.rx_carried);
    window_host_rx = u_sink.beats_taken;
    window_host_tx = u_source.beats_taken;
    window_frame_blocks = u_partner.tx_frame_blocks;
    window_credit_blocks = u_partner.tx_credit_blocks;
    window_ack_blocks = u_partner.tx_ack_blocks;
    window_credits_received = u_partner.credits_received;
    window_acks_received = u_partner.acks_received + u_partner.naks_received;
  endtask

  task automatic window_close();
    real window_cycles;
    real rx_blocks;
    real tx_blocks;
    int frame_blocks;
    int credit_blocks;
    int ack_blocks;
    window_cycles = ($realtime - window_start) / core_period;
    rx_blocks = sum4(u_partner.tx_carried) - window_rx_blocks;
    tx_blocks = sum4(u_partner.rx_carried) - window_tx_blocks;
    $display("FIGURE workload_start_ns %0.1f", window_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE rx_cycles_per_beat %0.2f", rx_blocks > 0 ? window_cycles / (rx_blocks / 2.0) : 0.0);
    $display("FIGURE tx_cycles_per_beat %0.2f", tx_blocks > 0 ? window_cycles / (tx_blocks / 2.0) : 0.0);
    $display("FIGURE rx_host_cycles_per_beat %0.2f",
             u_sink.beats_taken > window_host_rx ? window_cycles / (u_sink.beats_taken - window_host_rx) : 0.0);
    $display("FIGURE tx_host_cycles_per_beat %0.2f",
             u_source.beats_taken > window_host_tx ? window_cycles / (u_source.beats_taken - window_host_tx) : 0.0);

    // the partner's share of the receive line, by kind of block
    frame_blocks = u_partner.tx_frame_blocks - window_frame_blocks;
    credit_blocks = u_partner.tx_credit_blocks - window_credit_blocks;
    ack_blocks = u_partner.tx_ack_blocks - window_ack_blocks;
    note($sformatf("partner sent %0d frame blocks, %0d CREDIT and %0d ACK or NAK blocks; %0d blocks carried",
                   frame_blocks, credit_blocks, ack_blocks, int'(rx_blocks)));
    note($sformatf("design sent %0d CREDIT and %0d ACK or NAK blocks; %0d blocks carried",
                   u_partner.credits_received - window_credits_received,
                   u_partner.acks_received + u_partner.naks_received - window_acks_received, int'(tx_blocks)));
    $display("FIGURE rx_frame_cycles_per_beat %0.2f", frame_blocks > 0 ? window_cycles / (frame_blocks / 2.0) : 0.0);
  endtask

  // Credit return: from the rx_clk edge that samples the TERMINATE to the
  // latest core edge that can have written the CREDIT. The CREDIT is taken to
  // leave the transmit back end just after the third tx_clk edge after that
  // core edge.
  task automatic measure_credit_return(output int worst);
    worst = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int vl;
      int id;
      int count;
      realtime first_edge;
      realtime latest_write;
      realtime start;
      wait_quiet("credit return");
      #600;
      vl = lane;
      u_partner.watch_vl = vl;
      u_partner.watch_grant = 12'(u_partner.last_grant[vl] + 1);
      u_partner.watch_credit = 1;
      u_partner.watch_lane = -1;
      u_partner.fill_before_start = (lane + 1) % 4;
      u_partner.refresh_timer = 0;
      id = u_partner.queue_frame(vl, 1);
      u_partner.watch_id = id;
      start = $realtime;
      while (u_partner.watch_credit && $realtime - start < 5000.0) #5;
      if (u_partner.watch_credit) begin
        fail($sformatf("no CREDIT for the frame ending on lane %0d", lane));
        u_partner.watch_credit = 0;
        continue;
      end
      if (u_partner.watch_lane != lane)
        fail($sformatf("credit return: TERMINATE went out on lane %0d, meant for lane %0d", u_partner.watch_lane, lane));
      first_edge = u_partner.watch_credit_edge - 2.0 * tx_period;
      latest_write = 0;
      foreach (core_edges[i])
        if (core_edges[i] < first_edge - 0.0005) latest_write = core_edges[i];
      count = 0;
      foreach (core_edges[i])
        if (core_edges[i] > u_partner.watch_terminate_sample + 0.0005 && core_edges[i] <= latest_write + 0.0005)
          count++;
      note($sformatf("credit return with TERMINATE on lane %0d: sampled %t, CREDIT out after %t, %0d core cycles",
                     lane, u_partner.watch_terminate_sample, u_partner.watch_credit_edge, count));
      if (count > worst) worst = count;
    end
  endtask

  // with no error injected, no frame fails either way
  task automatic check_clean_link(string what);
    if (u_partner.frame_failures != 0 || u_partner.naks_sent != 0 || u_partner.gaps != 0)
      fail($sformatf("%s: on a clean link the partner failed %0d frames, saw %0d gaps and sent %0d NAKs",
                     what, u_partner.frame_failures, u_partner.gaps, u_partner.naks_sent));
    if (u_partner.naks_received != 0 || u_partner.control_crc_drops != 0)
      fail($sformatf("%s: on a clean link the design sent %0d NAKs and %0d control blocks with a bad CRC-8",
                     what, u_partner.naks_received, u_partner.control_crc_drops));
  endtask

  // Periodic CREDIT. On an awake link every VL's CREDIT must reach the
  // partner within 1,024 cycles of the one before, plus 64 cycles for the
  // path to the lanes. That path is at most three rows of queued control
  // blocks, a full 8-entry transmit FIFO (about 22 cycles at x4), three
  // tx_clk edges and the partner's deskew queue, about 40 cycles in all.
  localparam int CREDIT_REFRESH_CYCLES = 1024;
  localparam int CREDIT_REFRESH_ALLOWANCE = 64;
  bit refresh_watch = 0;
  bit refresh_late[8];
  real refresh_worst_cycles;

  task automatic refresh_watch_start();
    for (int vl = 0; vl < 8; vl++) begin
      u_partner.credit_seen[vl] = $realtime;
      refresh_late[vl] = 0;
    end
    refresh_worst_cycles = 0.0;
    refresh_watch = 1;
  endtask

  always @(posedge core_clk)
    if (refresh_watch)
      for (int vl = 0; vl < 8; vl++) begin
        real gap;
        gap = ($realtime - u_partner.credit_seen[vl]) / core_period;
        if (gap > refresh_worst_cycles) refresh_worst_cycles = gap;
        if (gap > CREDIT_REFRESH_CYCLES + CREDIT_REFRESH_ALLOWANCE && !refresh_late[vl]) begin
          refresh_late[vl] = 1;
          fail($sformatf("no CREDIT for VL %0d in %0d cycles of an awake link", vl,
                         CREDIT_REFRESH_CYCLES + CREDIT_REFRESH_ALLOWANCE));
        end
      end

  task automatic refresh_watch_stop(string what);
    refresh_watch = 0;
    note($sformatf("%s: longest wait for a VL's CREDIT %0.0f cycles", what, refresh_worst_cycles));
  endtask

  // tests
  task automatic test_workload();
    int credit_cycles;
    traffic_min_beats = 128;
    traffic_max_beats = 128;
    traffic(1);
    #4000;
    refresh_watch_start();
    window_open();
    #20000;
    window_close();

    // with no frame to the host the grants stand still, so only the
    // periodic CREDIT keeps each VL's CREDIT coming
    traffic_to_host = 0;
    #4000;
    refresh_watch_stop("workload");
    traffic(0);
    check_credits("workload", 0);
    measure_credit_return(credit_cycles);
    $display("FIGURE credit_return_cycles %0d", credit_cycles);
    check_partner_credit("workload end");
    check_clean_link("workload");
  endtask

  task automatic test_idle();
    int carried_before;
    int carried_after;
    int ready_cycles;
    logic [15:0] status;
    queue_frames(8, 1, 16);
    wait_quiet("idle");
    #2000;
    carried_before = sum4(u_partner.rx_carried);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    ready_cycles = 0;
    repeat (int'(20000.0 / core_period)) begin
      @(posedge core_clk);
      if (s_axis_tready) ready_cycles++;
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    carried_after = sum4(u_partner.rx_carried);
    if (carried_after != carried_before)
      fail($sformatf("idle: the design sent %0d blocks other than SKIP", carried_after - carried_before));
    if (ready_cycles != 0)
      fail($sformatf("idle: s_axis_tready was high in %0d cycles, so the transmit region was clocked", ready_cycles));
    ring_read(0, LINK_STATUS, status);
    if (!status[9] || !status[8] || status[7:4] != 4'hF)
      fail($sformatf("idle: LINK_STATUS %h, expected up, idle and x4", status));
  endtask

  task automatic test_width_change();
    logic [15:0] losses;
    logic [15:0] value;
    traffic_min_beats = 1;
    traffic_max_beats = 64;
    traffic(1);
    #5000;

    // x4 to x2: a lane dies with frames outstanding and the host held back
    u_sink.hold = 1;
    u_partner.hold_acks = 1;
    ring_read(4, LOCK_LOSS_COUNT, losses);
    #1500;
    u_partner.tx_lane_dead[3] = 1;
    wait_down("retrain");
    u_partner.hold_acks = 0;
    wait_up("lane 3 loss");
    expect_width(4'b0011, "lane 3 loss");
    #3000;
    u_sink.hold = 0;
    #12000;

    // x2 to x1 from the ring
    u_partner.hold_acks = 1;
    #1000;
    retrain_by_ring(4'b0001);
    wait_down("retrain");
    u_partner.hold_acks = 0;
    wait_up("lane_allow 0001");
    expect_width(4'b0001, "lane_allow 0001");
    #15000;

    // back to x4
    u_partner.tx_lane_dead[3] = 0;
    u_partner.hold_acks = 1;
    #1000;
    retrain_by_ring(4'b1111);
    wait_down("retrain");
    u_partner.hold_acks = 0;
    wait_up("lane_allow 1111");
    expect_width(4'b1111, "lane_allow 1111");
    #5000;
    ring_read(4, LOCK_LOSS_COUNT, value);
    if (16'(value - losses) != 1)
      fail($sformatf("lane 3 LOCK_LOSS_COUNT rose by %0d while the lane was down once", 16'(value - losses)));
    traffic(0);
    check_credits("width change");
    check_appearances("width change", 2);
  endtask

  task automatic inject_partner(int lane, int match, int bit_index, bit header = 0);
    realtime start;
    u_partner.tx_inject_match[lane] = match;
    u_partner.tx_inject_bit[lane] = bit_index;
    u_partner.tx_inject_header[lane] = header;
    u_partner.tx_inject_armed[lane] = 1;
    start = $realtime;
    while (u_partner.tx_inject_armed[lane] && $realtime - start < 20000.0) #10;
    if (u_partner.tx_inject_armed[lane]) begin
      note($sformatf("no %0h block went out on lane %0d to corrupt", match, lane));
      u_partner.tx_inject_armed[lane] = 0;
    end
  endtask

  task automatic send_bad_headers(int lane, int rounds, int bad, int spacing, int pause);
    realtime start;
    u_partner.header_round_bad[lane] = bad;
    u_partner.header_spacing[lane] = spacing;
    u_partner.header_pause[lane] = pause;
    u_partner.header_rounds[lane] = rounds;
    start = $realtime;
    while (u_partner.header_rounds[lane] != 0) begin
      #10;
      if ($realtime - start > 20000.0)
        abort($sformatf("bad headers on lane %0d not sent", lane));
    end
  endtask

  // Lane 0 is left out of the mask, so its bad headers reach no frame and
  // start no retrain, and only its lock counters show them.
  task automatic check_lock_window();
    logic [15:0] headers_before;
    logic [15:0] losses_before;
    logic [15:0] headers;
    logic [15:0] losses;
    logic [15:0] status;
    retrain_by_ring(4'b1100);
    wait_down("retrain");
    wait_up("lane_allow 1100");
    expect_width(4'b1100, "lane_allow 1100");
    #2000;

    // one bad header in each window keeps lock
    ring_read(1, HEADER_ERROR_COUNT, headers_before);
    ring_read(1, LOCK_LOSS_COUNT, losses_before);
    send_bad_headers(0, 20, 1, 1, 70);
    #3000;
    ring_read(1, HEADER_ERROR_COUNT, headers);
    ring_read(1, LOCK_LOSS_COUNT, losses);
    if (16'(headers - headers_before) != 20 || losses != losses_before)
      fail($sformatf("20 bad headers 71 blocks apart on lane 0: HEADER_ERROR_COUNT rose by %0d and LOCK_LOSS_COUNT by %0d, expected 20 and 0",
                     16'(headers - headers_before), 16'(losses - losses_before)));

    // One in four loses lock at the 16th of a window. The rounds of ten that
    // follow let the lane lock again in a gap, and must not lose it after.
    send_bad_headers(0, 1, 40, 4, 0);
    send_bad_headers(0, 30, 10, 2, 100);
    #3000;
    losses_before = losses;
    ring_read(1, LOCK_LOSS_COUNT, losses);
    ring_read(1, LANE_STATUS, status);
    if (16'(losses - losses_before) != 1)
      fail($sformatf("lane 0 lost lock %0d times over one burst of one bad header in four and rounds of ten",
                     16'(losses - losses_before)));
    if (!status[0])
      fail($sformatf("lane 0 has no lock after rounds of ten bad headers 100 blocks apart, LANE_STATUS %h", status));

    retrain_by_ring(4'hF);
    wait_down("retrain");
    wait_up("lane_allow 1111");
    expect_width(4'b1111, "lane_allow 1111");
  endtask

  task automatic test_line_errors();
    int control_types[8] = '{TYPE_START, TYPE_TERMINATE, TYPE_ACK, TYPE_NAK, TYPE_CREDIT,
                             TYPE_FILL, TYPE_ALIGN, TYPE_TRAIN};
    traffic_min_beats = 1;
    traffic_max_beats = 32;
    traffic_from_host = 1;
    #3000;

    // a bad header in a SKIP of one lane, with light traffic to the design
    u_partner.align_interval_rows = 2048;
    for (int i = 0; i < 20; i++)
      void'(u_partner.queue_frame(random_vl(), $urandom_range(8, 1)));
    inject_partner(2, TYPE_SKIP, 0, 1);
    for (int i = 0; i < 40; i++)
      void'(u_partner.queue_frame(random_vl(), $urandom_range(8, 1)));
    traffic(0);
    wait_quiet("bad SKIP header");
    u_partner.align_interval_rows = 16384;
    traffic(1);

    // a bad header in a data block of each lane, counted once
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] count_before;
      logic [15:0] count_after;
      ring_read(lane + 1, HEADER_ERROR_COUNT, count_before);
      inject_partner(lane, MATCH_DATA, 0, 1);
      #3000;
      ring_read(lane + 1, HEADER_ERROR_COUNT, count_after);
      if (16'(count_after - count_before) != 1)
        fail($sformatf("one bad header on lane %0d counted as %0d in HEADER_ERROR_COUNT", lane, 16'(count_after - count_before)));
    end

    // a bit error in each control block type
    for (int i = 0; i < 8; i++) begin
      int lane;
      lane = $urandom_range(3);
      if (control_types[i] == TYPE_NAK) begin
        u_partner.rx_inject_match[0] = MATCH_DATA;
        u_partner.rx_inject_bit[0] = $urandom_range(63);
        u_partner.rx_inject_armed[0] = 1;
        for (int j = 0; j < 4; j++) begin
          u_partner.tx_inject_match[j] = TYPE_NAK;
          u_partner.tx_inject_bit[j] = $urandom_range(63);
          u_partner.tx_inject_header[j] = 0;
          u_partner.tx_inject_armed[j] = 1;
        end
        #10000;
        for (int j = 0; j < 4; j++) u_partner.tx_inject_armed[j] = 0;
      end else if (control_types[i] == TYPE_TRAIN) begin
        u_partner.retrain_request = 1;
        inject_partner(lane, TYPE_TRAIN, $urandom_range(63));
        wait_up("TRAIN bit error");
      end else if (control_types[i] == TYPE_ALIGN) begin
        u_partner.align_interval_rows = 256;
        inject_partner(lane, TYPE_ALIGN, $urandom_range(63));
        u_partner.align_interval_rows = 16384;
        wait_up("ALIGN bit error");
      end else if (control_types[i] == TYPE_FILL) begin
        traffic_min_beats = 1;
        traffic_max_beats = 1;
        inject_partner(lane, TYPE_FILL, $urandom_range(63));
        traffic_max_beats = 32;
      end else begin
        inject_partner(lane, control_types[i], $urandom_range(63));
      end
      #3000;
    end
    traffic(0);
    check_credits("line errors");
    check_lock_window();
  endtask

  // A NAK rewinds at the frame boundary after the next one, which with
  // frames of one or two beats is a few rows on. The bound leaves room for
  // the NAK's way through both sides' lanes, and is well short of the 4,250
  // cycles after which the replay timer would send the frame again anyway.
  localparam int NAK_ANSWER_CYCLES = 1000;
  localparam int REPEATED_CRC_ERRORS = 130;

  task automatic check_nak_answer(string what);
    if (u_partner.nak_answer_wait)
      fail($sformatf("%s: the frame named by the partner's NAK %0d was never sent again", what, u_partner.nak_answer_seq));
    else if (u_partner.nak_answer_worst_ns > NAK_ANSWER_CYCLES * core_period)
      fail($sformatf("%s: a NAK was answered after %0.0f cycles, not within %0d", what,
                     u_partner.nak_answer_worst_ns / core_period, NAK_ANSWER_CYCLES));
  endtask

  // One bit error in a data block on its way to the partner, the frame that
  // the partner's NAK names sent again, and the replay after it done. A NAK
  // for a frame that has already been sent again since the last rewind does
  // not rewind, so the next error must fall after the replayed frames, which
  // the 16 descriptors of the replay buffer limit to 16.
  localparam int REPLAY_FRAMES = 16;

  task automatic nak_round_trip(int lane, real timeout_ns);
    int sent;
    realtime start;
    sent = u_partner.naks_sent;
    u_partner.nak_answer_worst_ns = 0.0;
    u_partner.rx_inject_match[lane] = MATCH_DATA;
    u_partner.rx_inject_bit[lane] = $urandom_range(63);
    u_partner.rx_inject_armed[lane] = 1;
    start = $realtime;
    while (u_partner.rx_inject_armed[lane] || u_partner.naks_sent == sent || u_partner.nak_answer_wait) begin
      #5;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("a bit error on lane %0d: no NAK, or its frame not sent again, after %0.0f ns", lane, timeout_ns));
        u_partner.rx_inject_armed[lane] = 0;
        u_partner.nak_answer_wait = 0;
        return;
      end
    end
    while (int'(12'(u_partner.expected_seq - u_partner.nak_answer_seq)) <= REPLAY_FRAMES) begin
      #5;
      if ($realtime - start > timeout_ns + 5000.0) begin
        fail($sformatf("the frames after NAK %0d were not accepted", u_partner.nak_answer_seq));
        return;
      end
    end
  endtask

  task automatic test_retry();
    logic [15:0] value;
    logic [15:0] crc_errors;
    logic [15:0] nak_count;
    logic [15:0] rewind_count;
    int first;
    int naks;
    int rewinds;
    int big_id;
    realtime start;

    // one CRC error on a stream of short frames, both ways
    queue_frames(10, 1, 4);
    wait_quiet("retry warm-up");
    u_partner.appear.delete();
    naks = u_partner.naks_received;
    rewinds = u_partner.rewinds;
    ring_read(0, CRC_ERROR_COUNT, crc_errors);
    ring_read(0, NAK_COUNT, nak_count);
    ring_read(0, REWIND_COUNT, rewind_count);
    // The error is armed ahead of the stream and hits one of its first
    // frames, within 32 frames of the link-up rewind. The nak_rewind run
    // checks NAKs further on.
    u_partner.corrupt_frame_id = u_partner.next_frame_id + 30;
    u_partner.rx_inject_match[1] = MATCH_DATA;
    u_partner.rx_inject_bit[1] = 17;
    u_partner.rx_inject_armed[1] = 1;
    for (int i = 0; i < 150; i++) begin
      void'(u_source.queue_frame(random_vl(), $urandom_range(2, 1)));
      void'(u_partner.queue_frame(random_vl(), $urandom_range(2, 1)));
    end
    wait_quiet("one CRC error");
    note($sformatf("one CRC error: the NAK was answered after %0.0f cycles", u_partner.nak_answer_worst_ns / core_period));
    check_nak_answer("one CRC error");
    check_appearances("one CRC error", 2);
    if (u_partner.naks_received - naks != 1)
      fail($sformatf("one CRC error: the design sent %0d NAKs", u_partner.naks_received - naks));
    if (u_partner.rewinds - rewinds != 1)
      fail($sformatf("one CRC error: the partner rewound %0d times", u_partner.rewinds - rewinds));
    #3000;
    ring_read(0, CRC_ERROR_COUNT, value);
    if (16'(value - crc_errors) != 1)
      fail($sformatf("one CRC error: CRC_ERROR_COUNT rose by %0d", 16'(value - crc_errors)));
    ring_read(0, NAK_COUNT, value);
    if (16'(value - nak_count) != 1)
      fail($sformatf("one CRC error: NAK_COUNT rose by %0d", 16'(value - nak_count)));
    ring_read(0, REWIND_COUNT, value);
    if (16'(value - rewind_count) != 1)
      fail($sformatf("one CRC error: REWIND_COUNT rose by %0d after one NAK from the partner", 16'(value - rewind_count)));

    // CRC errors one after another, enough to carry REWIND_COUNT past 128.
    // A run that has already failed stops early, to keep mutant runs short.
    ring_read(0, REWIND_COUNT, rewind_count);
    naks = u_partner.naks_sent;
    traffic_min_beats = 1;
    traffic_max_beats = 2;
    traffic_from_host = 1;
    for (int i = 0; i < REPEATED_CRC_ERRORS && error_count == 0; i++)
      nak_round_trip(i % 4, 6000.0);
    traffic_from_host = 0;
    wait_quiet("repeated CRC errors");
    note($sformatf("repeated CRC errors: %0d NAKs from the partner", u_partner.naks_sent - naks));
    #3000;
    ring_read_steady(0, REWIND_COUNT, "REWIND_COUNT", value);
    if (16'(value - rewind_count) != 16'(u_partner.naks_sent - naks))
      fail($sformatf("repeated CRC errors: REWIND_COUNT rose by %0d after %0d NAKs from the partner",
                     16'(value - rewind_count), u_partner.naks_sent - naks));

    // a CRC error with the VL full and the host held back
    u_sink.hold = 1;
    first = u_partner.next_frame_id;
    for (int i = 0; i < 4; i++)
      void'(u_partner.queue_frame(0, 128));
    u_partner.corrupt_frame_id = first + 1;
    start = $realtime;
    while (u_partner.credit_of(0) != 0 && $realtime - start < 20000.0) #50;
    if (u_partner.credit_of(0) != 0)
      fail($sformatf("VL 0 full: partner credit stays at %0d", u_partner.credit_of(0)));
    #3000;
    u_sink.hold = 0;
    check_credits("CRC error with the VL full", 0);

    // an ACK that passes the replay read pointer
    u_partner.appear.delete();
    u_partner.hold_acks = 1;
    for (int i = 0; i < 200; i++)
      void'(u_source.queue_frame(random_vl(), 1));
    start = $realtime;
    while (u_partner.duplicates == 0 && $realtime - start < 20000.0) #1;
    u_partner.hold_acks = 0;
    wait_quiet("ACK past the replay pointer");
    check_appearances("ACK past the replay pointer", 2);

    // a frame larger than the free replay space
    u_partner.hold_acks = 1;
    for (int i = 0; i < 7; i++)
      void'(u_source.queue_frame(i, 64));
    big_id = u_source.queue_frame(7, 128);
    #2500;
    if (u_partner.appear.exists(big_id))
      fail("a frame was sent before its last beat could be in the replay buffer");
    u_partner.hold_acks = 0;
    check_credits("frame larger than the replay space");
  endtask

  // A NAK must rewind however many frames have gone by since the last
  // rewind. Each round takes a rewind to start from, lets a number of new
  // frames through after its replay and then fails one of them.
  task automatic test_nak_rewind();
    int late;
    queue_frames(8, 1, 4);
    traffic_min_beats = 1;
    traffic_max_beats = 2;
    traffic_from_host = 1;
    #2000;
    late = 0;
    for (int frames = 0; frames <= 56; frames += 8) begin
      logic [11:0] first;
      realtime start;
      nak_round_trip(0, 6000.0);
      first = u_partner.expected_seq;
      start = $realtime;
      while (int'(12'(u_partner.expected_seq - first)) < frames) begin
        #5;
        if ($realtime - start > 10000.0)
          abort($sformatf("nak_rewind: %0d frames not accepted within 10000 ns", frames));
      end
      nak_round_trip(1, 6000.0);
      note($sformatf("NAK %0d frames after a replay answered after %0.0f cycles", frames,
                     u_partner.nak_answer_worst_ns / core_period));
      if (u_partner.nak_answer_worst_ns > NAK_ANSWER_CYCLES * core_period) begin
        late++;
        fail($sformatf("a NAK %0d frames after a replay was answered after %0.0f cycles, not within %0d",
                       frames, u_partner.nak_answer_worst_ns / core_period, NAK_ANSWER_CYCLES));
      end
    end
    traffic_from_host = 0;
    note($sformatf("%0d of 8 NAKs answered late", late));
    check_credits("nak_rewind", 0);
  endtask

  task automatic test_credits();
    realtime drained;
    realtime start;
    logic [11:0] full;

    // drain from zero credit
    u_sink.hold = 1;
    for (int i = 0; i < 4; i++)
      void'(u_partner.queue_frame(3, 128));
    for (int i = 0; i < 4; i++)
      void'(u_partner.queue_frame(3, 16));
    start = $realtime;
    while (u_partner.credit_of(3) != 0 && $realtime - start < 20000.0) #50;
    if (u_partner.credit_of(3) != 0)
      fail($sformatf("drain: partner credit for VL 3 stays at %0d", u_partner.credit_of(3)));
    #2000;
    u_sink.hold = 0;
    start = $realtime;
    while (u_partner.host_queue.size() != 0 && $realtime - start < 20000.0) #5;
    if (u_partner.host_queue.size() != 0)
      fail("drain: the partner got no credit back while the host drained VL 3");
    wait_quiet("drain");
    drained = u_sink.last_beat_time;
    start = $realtime;
    while (u_partner.credit_of(3) != VL_LINES && $realtime - start < 5000.0) #1;
    note($sformatf("drain: full credit back %0.1f ns after the last beat on m_axis", $realtime - drained));
    if (u_partner.credit_of(3) != VL_LINES)
      fail($sformatf("drain: partner credit for VL 3 is %0d after the drain", u_partner.credit_of(3)));
    else if ($realtime - drained > 60 * core_period)
      fail($sformatf("drain: the last CREDIT came %0.1f ns after the last beat", $realtime - drained));

    // a partner reset with lines in the design's replay buffer
    u_partner.hold_acks = 1;
    for (int i = 0; i < 24; i++)
      void'(u_source.queue_frame(random_vl(), $urandom_range(16, 1)));
    #1500;
    pulse_resets(0, 4'h0, 0, 0, 1);
    u_partner.hold_acks = 0;
    wait_up("partner reset");
    check_credits("partner reset with a full replay buffer");

    // a design reset with lines in the partner's replay buffer
    for (int i = 0; i < 40; i++)
      void'(u_partner.queue_frame(random_vl(), $urandom_range(16, 1)));
    #300;
    pulse_resets(1, 4'h0, 0, 0, 0);
    wait_up("design core reset");
    check_credits("design reset with a full replay buffer");
  endtask

  task automatic test_wake();
    int carried;
    int ready_cycles;

    // tvalid raised in each cycle after the last activity
    for (int offset = 0; offset < 48; offset++) begin
      realtime last;
      wait_quiet("idle entry");
      u_source.hold = 1;
      void'(u_source.queue_frame(random_vl(), $urandom_range(3, 1)));
      last = u_partner.last_rx_activity + 3.0 * tx_period;
      if (last > $realtime)
        #(last - $realtime);
      cycles(offset);
      u_source.hold = 0;
    end

    // tvalid raised in each cycle of a wake caused by the partner
    for (int offset = 0; offset < 32; offset++) begin
      wait_quiet("wake");
      #300;
      u_source.hold = 1;
      void'(u_source.queue_frame(random_vl(), 1));
      void'(u_partner.queue_frame(random_vl(), 1));
      cycles(offset);
      u_source.hold = 0;
    end
    wait_quiet("wake");

    // two idle ports stay idle
    #2000;
    carried = sum4(u_partner.rx_carried) + sum4(u_partner.tx_carried);
    ready_cycles = 0;
    repeat (int'(15000.0 / core_period)) begin
      @(posedge core_clk);
      if (s_axis_tready) ready_cycles++;
    end
    if (sum4(u_partner.rx_carried) + sum4(u_partner.tx_carried) != carried)
      fail("two idle ports woke each other");
    if (ready_cycles != 0)
      fail($sformatf("idle at x4: s_axis_tready high in %0d cycles", ready_cycles));

    // idle after a downgrade, with a stray block left on a lane outside the mask
    u_partner.lane_allow = 4'b0011;
    u_partner.stray_after_align = 1;
    u_partner.retrain_request = 1;
    wait_down("retrain");
    wait_up("downgrade to x2");
    expect_width(4'b0011, "downgrade to x2");
    u_partner.stray_after_align = 0;
    queue_frames(8, 1, 16);
    wait_quiet("x2 traffic");
    #3000;
    ready_cycles = 0;
    repeat (int'(5000.0 / core_period)) begin
      @(posedge core_clk);
      if (s_axis_tready) ready_cycles++;
    end
    if (ready_cycles != 0)
      fail($sformatf("idle at x2: s_axis_tready high in %0d cycles, the link does not idle", ready_cycles));
    u_partner.lane_allow = 4'b1111;
    u_partner.retrain_request = 1;
    wait_down("retrain");
    wait_up("back to x4");
    check_credits("wake");
  endtask

  task automatic kill_lane_at(int phase, bit partner_receive);
    u_partner.retrain_request = 1;
    wait_down("retrain");
    case (phase)
      0: ;
      1: wait (u_partner.peer_seen);
      2: wait (u_partner.align_sent);
      default: wait (u_partner.up);
    endcase
    if (partner_receive)
      u_partner.rx_lane_ignore[3] = 1;
    else
      u_partner.tx_lane_dead[3] = 1;
    #200;
    wait_up($sformatf("lane 3 killed in training phase %0d", phase), 60000.0);
    expect_width(4'b0011, $sformatf("lane 3 killed in training phase %0d", phase));
    queue_frames(4, 1, 16);
    wait_quiet("after a lane loss in training");
    u_partner.rx_lane_ignore[3] = 0;
    u_partner.tx_lane_dead[3] = 0;
    #500;
    retrain_by_ring(4'hF);
    wait_up("lane 3 back");
    expect_width(4'b1111, "lane 3 back");
  endtask

  task automatic test_training();
    realtime start;
    realtime align_time;
    int trains;
    int starts;

    for (int phase = 0; phase < 4; phase++)
      kill_lane_at(phase, phase % 2);

    // ALIGN lost after a design reset: the reset flag must stay set
    u_partner.tx_inject_match[1] = TYPE_ALIGN;
    u_partner.tx_inject_bit[1] = 40;
    u_partner.tx_inject_header[1] = 0;
    u_partner.tx_inject_armed[1] = 1;
    pulse_resets(1, 4'h0, 0, 0, 0);
    wait (!u_partner.tx_inject_armed[1]);
    trains = u_partner.train_flag_count;
    wait_up("lost ALIGN", 40000.0);
    if (u_partner.train_flag_count == trains)
      fail("lost ALIGN: the design's next TRAIN rows did not carry the reset flag");

    // no frame before a CREDIT, and the reset flag kept while nothing arrives
    u_partner.drop_credits = 8;
    void'(u_source.queue_frame(2, 4));
    starts = u_partner.appear.size();
    pulse_resets(1, 4'h0, 0, 0, 0);
    wait (u_partner.up);
    #1500;
    if (u_partner.appear.size() != starts)
      fail("the design sent a frame before it received a CREDIT");
    trains = u_partner.train_flag_count;
    u_partner.retrain_request = 1;
    wait_down("retrain");
    wait_up("retrain before a CREDIT");
    if (u_partner.train_flag_count == trains)
      fail("the design cleared its reset flag before any control block reached it after link-up");
    wait_quiet("reset flag");

    // training timeout: the partner never sends its ALIGN row
    u_partner.withhold_align = 1;
    u_partner.retrain_request = 1;
    wait_down("retrain");
    trains = u_partner.train_received;
    wait (u_partner.train_received > trains);
    start = $realtime;
    wait (u_partner.aligned);
    align_time = $realtime;
    trains = u_partner.train_received;
    while (u_partner.train_received == trains && $realtime - start < 20000.0) #10;
    if (u_partner.train_received == trains)
      fail("training timeout: the design never trained again");
    else if ($realtime - start < 0.9 * 8192 * core_period || $realtime - start > 8192 * core_period + 1500.0)
      fail($sformatf("training timeout: the design trained again %0.0f ns after training began", $realtime - start));
    else
      note($sformatf("training timeout after %0.0f ns", $realtime - start));
    u_partner.withhold_align = 0;
    wait_up("training timeout");
    queue_frames(8, 1, 32);
    check_credits("training", 0);
  endtask

  // Core reset in a training round. The partner's lanes carry an equal delay
  // of TRAINING_LINE_WORDS words, as a long cable would, so that the rows it
  // sends while the design is in reset reach the design after the reset ends.
  localparam int TRAINING_LINE_WORDS = 24;
  localparam int TRAINING_TIMEOUT_CYCLES = 8192;
  localparam real ALIGN_RELEASE_LEAD_NS = 35.0;
  localparam real RESET_RELEASE_LEAD_NS = 10.0;

  // Waits until the partner's receiver has stayed aligned, with no new round,
  // for the hold time, and gives up quietly after the time-out.
  task automatic wait_partner_settled(real hold_ns, real timeout_ns, output bit settled);
    realtime start;
    realtime aligned_since;
    start = $realtime;
    aligned_since = -1.0;
    settled = 0;
    while ($realtime - start < timeout_ns) begin
      if (!u_partner.aligned || u_partner.up)
        aligned_since = -1.0;
      else if (aligned_since < 0.0)
        aligned_since = $realtime;
      else if ($realtime - aligned_since >= hold_ns) begin
        settled = 1;
        return;
      end
      #1;
    end
  endtask

  task automatic wait_partner_up(bit level, real timeout_ns, output bit reached);
    realtime start;
    start = $realtime;
    while (u_partner.up != level && $realtime - start < timeout_ns) #0.5;
    reached = u_partner.up == level;
  endtask

  task automatic test_reset_in_training();
    realtime start;
    realtime partner_start;
    realtime release_time;
    int rebases;
    int duplicates;
    int gaps;
    int dropped;
    int naks;
    int taken;
    bit reached;

    // sequence numbers and grants move on from their rebase values
    queue_frames(24, 1, 16);
    wait_quiet("warm-up");
    note($sformatf("warm-up done, the partner expects sequence number %0d", u_partner.expected_seq));

    // round 1: the partner aligns on the design's ALIGN row and holds back its own
    u_partner.withhold_align = 1;
    fork
      retrain_by_ring(4'hF);
      begin
        wait (!u_partner.up);
        partner_start = $realtime;
      end
    join
    start = $realtime;
    while (!u_partner.aligned && $realtime - start < 5000.0) #1;
    if (!u_partner.aligned)
      abort("the partner did not align on the design's ALIGN row in the first round");

    // The partner comes up on round 1 just before the design's training times
    // out, so its ALIGN row reaches the design in the design's round 2.
    release_time = partner_start + TRAINING_TIMEOUT_CYCLES * core_period - ALIGN_RELEASE_LEAD_NS;
    if (release_time > $realtime)
      #(release_time - $realtime);
    u_partner.withhold_align = 0;
    wait_partner_up(1, 100.0, reached);
    u_partner.withhold_align = 1;
    if (!reached)
      abort("the partner did not come up on its first round");
    note("partner up on its first round");
    wait_partner_up(0, 2000.0, reached);
    note(reached ? "partner retrained by the design's second round" : "partner still up on its first round");

    // the sides retrain each other until the partner holds back its ALIGN row again
    wait_partner_settled(500.0, 5000.0, reached);
    if (!reached)
      note("the partner did not settle aligned on the design's ALIGN row, the reset is applied anyway");

    // Core reset of the design. The partner sends its ALIGN row and CREDIT
    // just before the reset ends, and they arrive after it, behind the TRAIN
    // rows of the partner's round.
    rebases = u_partner.rebases;
    fork
      pulse_resets(1, 4'h0, 0, 0, 0);
      begin
        #(RESET_NS - RESET_RELEASE_LEAD_NS);
        u_partner.withhold_align = 0;
        wait_partner_up(1, 50.0, reached);
        u_partner.withhold_align = 1;
        note(reached ? "partner up on the round that the design's reset overlaps" : "partner not up before the reset ended");
      end
    join

    wait_partner_settled(1000.0, 4000.0, reached);
    u_partner.withhold_align = 0;
    wait_up("core reset in training", 20000.0);
    note($sformatf("link up after the core reset, the partner rebased %0d times since the reset",
                   u_partner.rebases - rebases));

    // the next retrain
    retrain_by_ring(4'hF);
    wait_down("retrain");
    wait_partner_up(1, 20000.0, reached);
    if (!reached)
      abort("the link did not come up after the retrain that follows the core reset");
    if (u_partner.rebases == rebases)
      fail($sformatf("no link-up since the design's core reset rebased the partner, which still expects sequence number %0d",
                     u_partner.expected_seq));

    // frames both ways, with no reset since the retrain
    duplicates = u_partner.duplicates;
    gaps = u_partner.gaps;
    dropped = u_partner.credits_dropped;
    naks = u_partner.naks_received;
    taken = u_source.frames_taken;
    queue_frames(16, 1, 16);
    start = $realtime;
    while (!quiet() && $realtime - start < 30000.0) #100;
    if (u_partner.duplicates != duplicates)
      fail($sformatf("the partner dropped %0d of the design's frames as duplicates of frames before sequence number %0d",
                     u_partner.duplicates - duplicates, u_partner.expected_seq));
    if (u_partner.gaps != gaps)
      fail($sformatf("the partner saw %0d gaps in the design's sequence numbers", u_partner.gaps - gaps));
    if (u_partner.naks_received != naks)
      fail($sformatf("the design sent %0d NAKs for the partner's frames", u_partner.naks_received - naks));
    if (u_partner.credits_dropped != dropped)
      fail($sformatf("the partner dropped %0d CREDITs of the design whose grant was more than 256 lines above its debit",
                     u_partner.credits_dropped - dropped));
    if (!quiet()) begin
      fail($sformatf("30000 ns after the retrain the design has taken %0d of 16 frames from s_axis, and %0d frames to the partner and %0d to the host are not delivered",
                     u_source.frames_taken - taken, host_to_partner.pending(), partner_to_host.pending()));
      for (int vl = 0; vl < 8; vl++)
        if (host_to_partner.pending_vl(vl) != 0 || partner_to_host.pending_vl(vl) != 0)
          note($sformatf("VL %0d: %0d frames to the partner and %0d to the host outstanding, partner credit %0d",
                         vl, host_to_partner.pending_vl(vl), partner_to_host.pending_vl(vl), u_partner.credit_of(vl)));
      return;
    end
    check_credits("reset_in_training");
  endtask

  task automatic reset_recovery(string what, bit lossless);
    int lost;
    lost = host_to_partner.lost_frames + partner_to_host.lost_frames;
    wait_up(what);
    #3000;
    if (lossless && host_to_partner.lost_frames + partner_to_host.lost_frames != lost)
      fail($sformatf("%s lost frames", what));
  endtask

  task automatic settle();
    traffic(0);
    wait_quiet("after a reset");
    traffic(1);
  endtask

  // A transmit reset loses the blocks in the FIFOs, and no block is written
  // into a FIFO while the reset is applied. The partner can therefore miss at
  // most the 8 blocks of the FIFO, the three in the back end and the two that
  // the core writes while the reset reaches it, 13 blocks or 7 beats. At x1
  // no other lane's FIFO can stop the writes.
  localparam int TX_RESET_LOST_BEATS = 7;

  task automatic tx_reset_single_lane();
    realtime start;
    traffic_min_beats = 128;
    traffic_max_beats = 128;
    retrain_by_ring(4'b0100);
    wait_down("retrain");
    wait_up("lane_allow 0100");
    expect_width(4'b0100, "lane_allow 0100");
    #3000;
    start = $realtime;
    while (u_partner.beat_last_index != 16) begin
      #1;
      if ($realtime - start > 10000.0)
        abort("x1 on lane 2: no long frame reached the partner");
    end
    u_partner.beat_gap_worst = 0;
    pulse_resets(0, 4'h0, 1, 0, 0);
    reset_recovery("tx reset at x1", 1);
    note($sformatf("tx reset at x1 on lane 2: %0d beats of a frame lost", u_partner.beat_gap_worst));
    if (u_partner.beat_gap_worst > TX_RESET_LOST_BEATS)
      fail($sformatf("a transmit reset at x1 on lane 2 lost %0d beats of a frame, more than the %0d that its FIFO and back end hold",
                     u_partner.beat_gap_worst, TX_RESET_LOST_BEATS));
    traffic_min_beats = 1;
    traffic_max_beats = 64;
    retrain_by_ring(4'hF);
    wait_down("retrain");
    wait_up("lane_allow 1111");
    expect_width(4'b1111, "lane_allow 1111");
  endtask

  task automatic test_resets();
    logic [15:0] value;
    logic [15:0] after;
    int ups;
    traffic_min_beats = 1;
    traffic_max_beats = 64;
    traffic(1);
    #3000;

    // core reset alone, the host ready to send in the first cycle after it
    pulse_resets(1, 4'h0, 0, 0, 0);
    reset_recovery("core reset", 0);
    settle();

    for (int lane = 0; lane < 4; lane++) begin
      pulse_resets(0, 4'(1 << lane), 0, 0, 0);
      reset_recovery($sformatf("rx_rst%0d_n", lane), 1);
    end
    pulse_resets(0, 4'h0, 1, 0, 0);
    reset_recovery("tx reset", 1);
    tx_reset_single_lane();

    // ring reset: registers back to their reset values, traffic untouched
    ups = u_partner.link_ups;
    ring_write(0, LINK_CONTROL, 16'h0007);
    ring_write(2, LANE_CONTROL, 16'h0002);
    ring_mid_period();
    ring_reset_with_access(RING_FIRST_SERVED_EDGE, 0, 0, LINK_CONTROL, 16'h0000, value);
    if (value != 16'h000F)
      fail($sformatf("LINK_CONTROL reads %h in the first access after the ring reset", value));
    ring_read(2, LANE_CONTROL, value);
    if (value != 16'h0000)
      fail($sformatf("lane 1 LANE_CONTROL reads %h after the ring reset", value));

    // commands taken before that edge are dropped with their data words
    for (int early = 0; early < RING_FIRST_SERVED_EDGE; early++)
      for (int node = 0; node <= 4; node += 4) begin
        ring_mid_period();
        ring_reset_with_access(early, 1, node, node == 0 ? LINK_CONTROL : LANE_CONTROL,
                               node == 0 ? 16'h0005 : 16'h0002, value);
        ring_read(node, node == 0 ? LINK_CONTROL : LANE_CONTROL, value);
        if (value != (node == 0 ? 16'h000F : 16'h0000))
          fail($sformatf("a write taken at ring_clk edge %0d after the ring reset reached node %0d, which reads %h",
                         early, node, value));
      end

    // writes in the first served cycle take effect
    for (int node = 0; node <= 4; node += 4) begin
      ring_mid_period();
      ring_reset_with_access(RING_FIRST_SERVED_EDGE, 1, node, node == 0 ? LINK_CONTROL : LANE_CONTROL,
                             node == 0 ? 16'h0005 : 16'h0002, value);
      ring_read(node, node == 0 ? LINK_CONTROL : LANE_CONTROL, value);
      if (value != (node == 0 ? 16'h0005 : 16'h0002))
        fail($sformatf("a write in the first served cycle after the ring reset left node %0d reading %h", node, value));
    end
    ring_write(0, LINK_CONTROL, 16'h000F);
    ring_write(4, LANE_CONTROL, 16'h0000);
    #2000;
    if (u_partner.link_ups != ups)
      fail("the ring reset disturbed the link");

    // all resets together at the minimum length
    ring_mid_period();
    ring_reset_with_access(RING_FIRST_SERVED_EDGE, 0, 0, LINK_CONTROL, 16'h0000, value, 1, 4'hF, 1);
    if (value != 16'h000F)
      fail($sformatf("LINK_CONTROL reads %h in the first access after all resets", value));
    reset_recovery("all resets", 0);
    settle();

    // resets at each phase of a crossing
    for (int step = 0; step < 8; step++) begin
      int carried;
      carried = sum4(u_partner.rx_carried);
      while (sum4(u_partner.rx_carried) == carried) #1;
      #(step * core_period + $urandom_range(900) / 1000.0);
      case (step % 4)
        0: pulse_resets(0, 4'h0, 1, 0, 0);
        1: pulse_resets(0, 4'(1 << (step / 2 % 4)), 0, 0, 0);
        2: pulse_resets(1, 4'h0, 0, 0, 0);
        default: pulse_resets(0, 4'h0, 1, 0, 0);
      endcase
      reset_recovery($sformatf("reset at step %0d", step), step % 4 != 2);
      if (step % 4 == 2) settle();
    end

    // Ring reset asserted in each cycle of an access. Words still inside the
    // ring are lost, and an access on its way back may lose its data word
    // alone. The reset is held longer here so that the access ends before
    // the first served edge.
    for (int phase = 0; phase < 8; phase++) begin
      int node;
      int command_cycle;
      ring_outcome outcome;
      node = phase % RING_NODES;
      if (phase <= RING_NODES - 1)
        outcome = RING_DROPPED;
      else if (phase <= RING_NODES + 1)
        outcome = RING_CUT;
      else
        outcome = RING_SERVED;
      @(posedge ring_clk);
      fork
        begin
          u_ring.access(0, node, 12'h001, 16'h0000, value, outcome);
          command_cycle = u_ring.command_cycle;
        end
        begin
          repeat (phase) @(posedge ring_clk);
          ring_mid_period();
          ring_reset_with_access(RING_FIRST_SERVED_EDGE, 0, node, 12'h001, 16'h0000, after, 0, 4'h0, 0,
                                 RESET_NS + 5.0 * ring_period);
        end
      join
      if (command_cycle + phase - 1 != ring_fall_cycle)
        abort($sformatf("ring reset meant for cycle %0d of an access came in cycle %0d",
                        phase, ring_fall_cycle - command_cycle + 1));
      if (outcome == RING_SERVED && value != (node == 0 ? 16'h000F : 16'h0000))
        fail($sformatf("ring access cut by a reset in cycle %0d read %h", phase, value));
      if (after != (node == 0 ? 16'h000F : 16'h0000))
        fail($sformatf("first access after a ring reset in cycle %0d of an access read %h", phase, after));
    end
    traffic(0);
    check_credits("resets");
    if (tx_reset_words == 0)
      fail("serdes_txN_data was never checked during a transmit reset");
  endtask

  // The top ring node's retrain and access requests cross to the link
  // controller as toggles. After an odd number of them, a ring reset that
  // cleared only the ring end would look like one more request, so the reset
  // follows three retrain writes in traffic (the last to x2) and one read on
  // an idle link.
  localparam int RING_RESET_RETRAINS = 3;

  task automatic test_ring_reset_retrain();
    logic [15:0] value;
    logic [15:0] retrains;
    int ups;
    int partner_retrains;
    int carried;
    int ready_cycles;

    // idle link after one access to the top node
    ups = u_partner.link_ups;
    #3000;
    ring_read(0, LINK_STATUS, value);
    if (!value[8] || value[7:4] != 4'hF)
      fail($sformatf("LINK_STATUS %h after reset, expected up at x4", value));
    #3000;
    carried = sum4(u_partner.rx_carried);
    ready_cycles = 0;
    fork
      begin
        ring_mid_period();
        pulse_resets(0, 4'h0, 0, 1, 0);
      end
      repeat (int'(10000.0 / core_period)) begin
        @(posedge core_clk);
        if (s_axis_tready) ready_cycles++;
      end
    join
    if (ready_cycles != 0 || sum4(u_partner.rx_carried) != carried)
      fail($sformatf("a ring reset after one access woke the idle link: s_axis_tready high in %0d cycles, %0d blocks other than SKIP sent",
                     ready_cycles, sum4(u_partner.rx_carried) - carried));
    if (u_partner.link_ups != ups)
      fail("a ring reset on the idle link retrained it");

    // retrain writes in traffic
    traffic_min_beats = 1;
    traffic_max_beats = 64;
    traffic(1);
    #3000;
    ring_read(0, RETRAIN_COUNT, retrains);
    for (int i = 0; i < RING_RESET_RETRAINS; i++) begin
      retrain_by_ring(i == RING_RESET_RETRAINS - 1 ? 4'b0011 : 4'hF);
      wait_down("retrain");
      wait_up("ring retrain");
    end
    expect_width(4'b0011, "lane_allow 0011");
    #3000;
    ring_read(0, RETRAIN_COUNT, value);
    if (16'(value - retrains) != RING_RESET_RETRAINS)
      fail($sformatf("RETRAIN_COUNT went from %0d to %0d over %0d retrain writes", retrains, value, RING_RESET_RETRAINS));
    retrains = value;

    // ring reset alone, the count read in the first served access
    ups = u_partner.link_ups;
    partner_retrains = u_partner.retrains;
    ring_mid_period();
    ring_reset_with_access(RING_FIRST_SERVED_EDGE, 0, 0, RETRAIN_COUNT, 16'h0000, value);
    if (value != retrains)
      fail($sformatf("RETRAIN_COUNT reads %0d in the first access after a ring reset, %0d before it", value, retrains));
    #10000;
    if (u_partner.link_ups != ups || u_partner.retrains != partner_retrains)
      fail($sformatf("a ring reset after %0d retrain writes retrained the link: the partner saw %0d retrains and %0d link-ups",
                     RING_RESET_RETRAINS, u_partner.retrains - partner_retrains, u_partner.link_ups - ups));
    expect_width(4'b0011, "ring reset at x2");
    ring_read(0, LINK_CONTROL, value);
    if (value != 16'h000F)
      fail($sformatf("LINK_CONTROL reads %h after the ring reset", value));
    ring_read(0, LINK_STATUS, value);
    if (!value[8] || value[7:4] != 4'b0011)
      fail($sformatf("LINK_STATUS %h after a ring reset at x2, expected up on lanes 0 and 1", value));
    ring_read(0, RETRAIN_COUNT, value);
    if (value != retrains)
      fail($sformatf("RETRAIN_COUNT reads %0d after a ring reset, %0d before it", value, retrains));

    // lane_allow from the reset acts at the next retrain
    u_partner.retrain_request = 1;
    wait_down("retrain");
    wait_up("partner retrain after the ring reset");
    expect_width(4'b1111, "partner retrain after the ring reset");
    #3000;
    ring_read(0, RETRAIN_COUNT, value);
    if (16'(value - retrains) != 1)
      fail($sformatf("RETRAIN_COUNT rose by %0d over one retrain after the ring reset", 16'(value - retrains)));
    traffic(0);
    check_credits("ring reset retrain", 0);
  endtask

  // Each lane sends PRBS31, which the partner checks and loops back to the
  // lane's own checker. One flipped bit on the way back is one word error.
  task automatic prbs_loops(logic [3:0] lanes);
    logic [15:0] value;
    logic [15:0] errors[4];
    int words[4];
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        ring_write(lane + 1, LANE_CONTROL, 16'h0003);
        u_partner.prbs_check[lane] = 1;
        words[lane] = u_partner.prbs_words[lane];
      end
    #200;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) u_partner.prbs_loop[lane] = 1;
    #4000;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        if (u_partner.prbs_words[lane] - words[lane] < 1000 || u_partner.prbs_errors[lane] != 0)
          fail($sformatf("PRBS31 from lane %0d: %0d words, %0d with errors", lane,
                         u_partner.prbs_words[lane] - words[lane], u_partner.prbs_errors[lane]));
        ring_read(lane + 1, LANE_STATUS, value);
        if (value[1] != 1'b1)
          fail($sformatf("lane %0d PRBS checker not in step, LANE_STATUS %h", lane, value));
        ring_read(lane + 1, PRBS_ERROR_COUNT, errors[lane]);
        u_partner.loop_flip_bit[lane] = 20;
        u_partner.loop_flip_armed[lane] = 1;
      end
    #6000;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        ring_read(lane + 1, PRBS_ERROR_COUNT, value);
        if (16'(value - errors[lane]) != 1)
          fail($sformatf("one PRBS bit error on lane %0d counted as %0d word errors", lane, 16'(value - errors[lane])));
        ring_write(lane + 1, LANE_CONTROL, 16'h0000);
        u_partner.prbs_loop[lane] = 0;
        u_partner.prbs_check[lane] = 0;
      end
    #2000;
  endtask

  // Every lane counts the SKIP blocks that the partner sends. Both reads lag
  // the lane by about the same few ring cycles, and the partner counts a
  // block before its lane's skew delay.
  task automatic check_skip_counts();
    logic [15:0] first[4];
    logic [15:0] last;
    int sent[4];
    int counted;
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane + 1, SKIP_COUNT, first[lane]);
      sent[lane] = u_partner.tx_skips[lane];
    end
    #8000;
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane + 1, SKIP_COUNT, last);
      counted = int'(16'(last - first[lane]));
      sent[lane] = u_partner.tx_skips[lane] - sent[lane];
      note($sformatf("lane %0d SKIP_COUNT rose by %0d, the partner sent %0d SKIP blocks", lane, counted, sent[lane]));
      if (counted < sent[lane] - 16 - u_partner.skew_words[lane] ||
          counted > sent[lane] + 16 + u_partner.skew_words[lane])
        fail($sformatf("lane %0d SKIP_COUNT rose by %0d while the partner sent %0d SKIP blocks", lane, counted, sent[lane]));
    end
  endtask

  localparam int RING_RETRAINS = 33;

  // deskew tolerance in words, and the sweep of lane 0 against it
  localparam int DESKEW_DEPTH = 28;
  localparam real WORD_NS = 2.56;
  localparam int HELD_SKEW_WORDS = 22;
  localparam int SKEW_PHASES = 8;
  localparam real SKEW_STEP_NS = 8000.0;
  localparam real SKEW_DETECT_NS = 100000.0;
  int skew_bound_words = DESKEW_DEPTH - 4;
  real lane0_lag_ns = 0.0;

  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] retrains;
    int ups;
    traffic_min_beats = 1;
    traffic_max_beats = 64;
    traffic(1);
    #3000;
    ups = u_partner.link_ups;

    ring_read(0, LINK_STATUS, value);
    if (value[3:0] != 4'hF || value[7:4] != 4'hF || !value[8] || value[9] || value[10])
      fail($sformatf("LINK_STATUS %h during x4 traffic", value));
    ring_read(0, LINK_CONTROL, value);
    if (value != 16'h000F)
      fail($sformatf("LINK_CONTROL reads %h after reset", value));
    ring_read(0, RETRAIN_COUNT, retrains);
    ring_read(0, CRC_ERROR_COUNT, value);
    if (value != 0) fail($sformatf("CRC_ERROR_COUNT %0d on a clean link", value));
    ring_read(0, NAK_COUNT, value);
    if (value != 0) fail($sformatf("NAK_COUNT %0d on a clean link", value));
    ring_read(0, 12'h006, value);
    if (value != 0) fail($sformatf("top address 006 reads %h", value));
    ring_write(0, LINK_STATUS, 16'hFFFF);
    ring_write(0, 12'h0F0, 16'h1234);
    ring_read(0, 12'h0F0, value);
    if (value != 0) fail($sformatf("top address 0F0 reads %h after a write", value));
    for (int node = 1; node <= 4; node++) begin
      ring_read(node, LANE_STATUS, value);
      if (value[0] != 1'b1)
        fail($sformatf("lane %0d LANE_STATUS %h, no lock during traffic", node - 1, value));
      ring_read(node, LANE_CONTROL, value);
      if (value != 0) fail($sformatf("lane %0d LANE_CONTROL %h after reset", node - 1, value));
      ring_write(node, LANE_CONTROL, 16'h0002);
      ring_read(node, LANE_CONTROL, value);
      if (value != 16'h0002) fail($sformatf("lane %0d LANE_CONTROL reads %h after writing 2", node - 1, value));
      ring_write(node, LANE_CONTROL, 16'h0000);
      ring_read(node, HEADER_ERROR_COUNT, value);
      if (value != 0) fail($sformatf("lane %0d HEADER_ERROR_COUNT %0d on a clean link", node - 1, value));
      ring_read(node, 12'h007, value);
      if (value != 0) fail($sformatf("lane %0d address 007 reads %h", node - 1, value));
    end
    #2000;
    if (u_partner.link_ups != ups)
      fail("register accesses disturbed the link");

    // Retrains from the ring, enough to carry RETRAIN_COUNT past 32, at x1 on
    // lanes 1 and 0 in turn, with lanes 2 and 3 dead. When a round starts the
    // partner's FIFO of the lane that was active still holds traffic, so that
    // lane trails the new one by a few words and its last TRAIN blocks, now
    // outside the mask, arrive around the ALIGN row. They were sent ahead of
    // that row, and no round may end in a retrain of its own because of them.
    ups = u_partner.link_ups;
    retrain_by_ring(4'b0010);
    wait_down("retrain");
    wait_up("lane_allow 0010");
    expect_width(4'b0010, "lane_allow 0010");
    u_partner.tx_lane_dead = 4'b1100;
    #1000;
    for (int i = 1; i < RING_RETRAINS; i++) begin
      logic [3:0] lane_allow;
      lane_allow = i[0] ? 4'b0001 : 4'b0010;
      retrain_by_ring(lane_allow);
      wait_down("retrain");
      wait_up($sformatf("lane_allow %b", lane_allow));
      expect_width(lane_allow, $sformatf("lane_allow %b", lane_allow));
      #200;
    end
    u_partner.tx_lane_dead = 4'b0000;
    if (u_partner.link_ups - ups != RING_RETRAINS)
      fail($sformatf("the link came up %0d times over %0d retrains at x1 beside a live lane outside the mask",
                     u_partner.link_ups - ups, RING_RETRAINS));
    #6000;
    ring_read_steady(0, RETRAIN_COUNT, "RETRAIN_COUNT", value);
    if (16'(value - retrains) != RING_RETRAINS)
      fail($sformatf("RETRAIN_COUNT went from %0d to %0d over %0d retrains", retrains, value, RING_RETRAINS));

    // lane_allow
    retrain_by_ring(4'b1100);
    wait_down("retrain");
    wait_up("lane_allow 1100");
    expect_width(4'b1100, "lane_allow 1100");
    #3000;
    ring_read(0, LINK_STATUS, value);
    if (value[7:4] != 4'b1100)
      fail($sformatf("LINK_STATUS %h at x2 on lanes 2 and 3", value));

    // PRBS31 loops on the lanes outside the active ones
    prbs_loops(4'b0011);
    retrain_by_ring(4'b0011);
    wait_down("retrain");
    wait_up("lane_allow 0011");
    expect_width(4'b0011, "lane_allow 0011");
    prbs_loops(4'b1100);
    #2000;
    retrain_by_ring(4'hF);
    wait_down("retrain");
    wait_up("lane_allow 1111");
    expect_width(4'b1111, "lane_allow 1111");
    #2000;
    traffic(0);
    check_credits("ring", 0);
    check_skip_counts();
  endtask

  task automatic test_skew();
    int ups;
    realtime earliest;
    realtime latest;
    traffic_min_beats = 1;
    traffic_max_beats = 128;
    ups = u_partner.link_ups;
    earliest = u_partner.align_drive_time[0];
    latest = earliest;
    for (int lane = 1; lane < 4; lane++) begin
      if (u_partner.align_drive_time[lane] < earliest) earliest = u_partner.align_drive_time[lane];
      if (u_partner.align_drive_time[lane] > latest) latest = u_partner.align_drive_time[lane];
    end
    note($sformatf("lane skew of the ALIGN row %0.1f ns", latest - earliest));
    traffic(1);
    #4000;

    // SKIP_COUNT under load, where most blocks are not SKIP
    check_skip_counts();
    #18000;
    traffic(0);
    wait_quiet("skew");
    if (u_partner.link_ups != ups || u_partner.retrains != 0)
      fail("the link retrained under lane skew");
    check_partner_credit("skew");
    check_clean_link("skew");
  endtask

  // Lane 0's rx_clk is moved later while the link is up and idle, so its
  // transmit FIFO holds no extra word across the step, and the whole words
  // are set during a retrain. Returns the skew of the ALIGN row that follows.
  task automatic move_lane0(int words, real lag_ns, output real align_skew);
    real step;
    step = lag_ns - lane0_lag_ns;
    if (step < 0.0)
      step += WORD_NS;
    if (step > 0.0) begin
      rx_phase_step[0] = step;
      #(2.0 * WORD_NS);
    end
    lane0_lag_ns = lag_ns;
    retrain_by_ring(4'hF);
    wait_down("lane 0 moved");
    u_partner.skew_words[0] = words;
    wait_up("lane 0 moved");
    align_skew = u_partner.align_drive_time[0] - u_partner.align_drive_time[1];
  endtask

  // The rx_clk and core_clk periods have no common factor at 1 ps, so every
  // 941 words each lane's edges pass through all phases against core_clk.
  // The sweep moves lane 0 against lane 1 in steps of an eighth of a word,
  // each with the most whole words that stay inside the tolerance. Under
  // load the partner, whose clock is faster than the lanes', can leave lane
  // 0's transmit FIFO a word deeper than lane 1's while lane 0 lags by a
  // small fraction of a word, so the skew may then exceed the set value.
  task automatic test_skew_limit();
    int ups;
    int words;
    int closed;
    real lag;
    real align_skew;
    real bound_ns;
    realtime started;
    logic [15:0] retrains_before;
    logic [15:0] retrains_after;
    logic [15:0] crc_errors_before;
    logic [15:0] crc_errors_after;
    traffic_min_beats = 1;
    traffic_max_beats = 128;
    bound_ns = skew_bound_words * WORD_NS;
    note($sformatf("tolerance %0d words, %0.2f ns", skew_bound_words, bound_ns));

    for (int phase = 0; phase < SKEW_PHASES; phase++) begin
      lag = phase * WORD_NS / SKEW_PHASES;
      words = (phase == 0) ? skew_bound_words : skew_bound_words - 1;
      move_lane0(words, lag, align_skew);
      note($sformatf("lane 0 %0d words and %0.2f ns behind lane 1, set to %0.2f ns, ALIGN row %0.2f ns",
                     words, lag, words * WORD_NS + lag, align_skew));
      if (align_skew > bound_ns + 0.001)
        fail($sformatf("the ALIGN row came with %0.2f ns of lane skew, over the tolerance", align_skew));
      ups = u_partner.link_ups;
      traffic(1);
      #(SKEW_STEP_NS);
      traffic(0);
      wait_quiet("skew_limit");

      // A block lost while the traffic drains leaves the rows misaligned with
      // nothing left to show it, so a few more frames follow.
      queue_frames(4, 1, 16);
      wait_quiet("skew_limit closing frames");
      if (u_partner.link_ups != ups)
        fail($sformatf("the link retrained at %0.2f ns of lane skew, inside the tolerance", words * WORD_NS + lag));
      check_partner_credit("skew_limit");
    end
    check_clean_link("skew_limit");

    // one word beyond the tolerance
    move_lane0(skew_bound_words + 1, 0.0, align_skew);
    note($sformatf("lane 0 %0d words behind lane 1, ALIGN row %0.2f ns", skew_bound_words + 1, align_skew));
    ring_read(0, RETRAIN_COUNT, retrains_before);
    ring_read(0, CRC_ERROR_COUNT, crc_errors_before);
    closed = partner_to_host.closed_frames;
    started = $realtime;
    traffic(1);
    wait_down("one word beyond the tolerance", SKEW_DETECT_NS);
    note($sformatf("retrain %0.0f ns after traffic started", $realtime - started));
    traffic(0);

    // a retrain written while the link trains is not taken
    wait_up("the retrain beyond the tolerance");
    ring_read(0, RETRAIN_COUNT, retrains_after);
    ring_read(0, CRC_ERROR_COUNT, crc_errors_after);
    note($sformatf("RETRAIN_COUNT %0d to %0d, CRC_ERROR_COUNT %0d to %0d, %0d frames to the host closed as failed",
                   retrains_before, retrains_after, crc_errors_before, crc_errors_after,
                   partner_to_host.closed_frames - closed));
    if (retrains_after == retrains_before)
      fail("the link went down beyond the tolerance, but the design counted no retrain");

    // back inside, where every frame must arrive
    move_lane0(skew_bound_words, 0.0, align_skew);
    wait_quiet("skew_limit recovery");
    check_partner_credit("skew_limit recovery");
  endtask

  task automatic test_random();
    realtime stop;
    traffic_min_beats = 1;
    traffic_max_beats = 128;
    u_source.valid_percent = 70;
    u_sink.ready_percent = 60;
    u_partner.reader_stall_percent = 20;
    traffic(1);
    stop = $realtime + 40000.0;
    while ($realtime < stop) begin
      int lane;
      #($urandom_range(3000, 500));
      lane = $urandom_range(3);
      case ($urandom_range(5))
        0: begin
          u_partner.rx_inject_match[lane] = MATCH_DATA;
          u_partner.rx_inject_bit[lane] = $urandom_range(63);
          u_partner.rx_inject_armed[lane] = 1;
        end
        1: begin
          u_partner.tx_inject_match[lane] = MATCH_DATA;
          u_partner.tx_inject_bit[lane] = $urandom_range(63);
          u_partner.tx_inject_header[lane] = 0;
          u_partner.tx_inject_armed[lane] = 1;
        end
        2: u_partner.drop_acks = $urandom_range(3, 1);
        3: begin
          u_sink.hold = 1;
          #($urandom_range(2000, 200));
          u_sink.hold = 0;
        end
        4: begin
          u_partner.tx_inject_match[lane] = $urandom_range(1) ? TYPE_CREDIT : TYPE_ACK;
          u_partner.tx_inject_bit[lane] = $urandom_range(63);
          u_partner.tx_inject_header[lane] = 0;
          u_partner.tx_inject_armed[lane] = 1;
        end
        default: begin
          u_source.valid_percent = $urandom_range(100, 20);
          u_sink.ready_percent = $urandom_range(100, 20);
        end
      endcase
    end
    traffic(0);
    for (int lane = 0; lane < 4; lane++) begin
      u_partner.tx_inject_armed[lane] = 0;
      u_partner.rx_inject_armed[lane] = 0;
    end
    u_source.valid_percent = 100;
    u_sink.ready_percent = 100;
    u_partner.reader_stall_percent = 0;
    wait_up("random errors");
    check_credits("random");
  endtask

  // host receive rate: the core cycle of every beat taken while watched
  bit rate_watch = 0;
  longint rate_cycle = 0;
  longint rate_beat_cycles[$];
  bit rate_beat_last[$];

  always @(posedge core_clk) begin
    rate_cycle++;
    if (rate_watch && m_axis_tvalid && m_axis_tready) begin
      rate_beat_cycles.push_back(rate_cycle);
      rate_beat_last.push_back(m_axis_tlast);
    end
  end

  localparam int RATE_FRAMES = 40;
  localparam int RATE_BEATS = 30;

  // The steady window starts at the 11th beat taken, after the beats that
  // the reader fetched ahead while m_axis_tready was low. At least 60 beats
  // are stored, so the window ends well before the last stored frame.
  localparam int RATE_STEADY_FIRST = 10;
  localparam int RATE_STORED_BEATS = 60;

  // Cycles from the first beat of the window to the beat after its last. A
  // frame of L beats takes L cycles, and L + 1 when L is odd, since its first
  // beat waits for a cycle in which the reader owns SRAM A. One cycle more is
  // allowed for the phase in which the count starts, because beats read ahead
  // while m_axis_tready was low can end in either phase.
  function automatic int host_rate_bound(int frame_beats);
    int period;
    period = frame_beats + frame_beats % 2;
    return (RATE_BEATS / frame_beats) * period + RATE_BEATS % frame_beats + 1;
  endfunction

  function automatic int host_rate_frames(int frame_beats);
    int frames;
    frames = (RATE_STORED_BEATS + frame_beats - 1) / frame_beats;
    return frames > RATE_FRAMES ? frames : RATE_FRAMES;
  endfunction

  // judge RATE_BEATS beats from beat first on
  task automatic judge_host_rate_window(string what, string figure, int first, int frame_beats);
    int count;
    int bound;
    int excess;
    int beat;
    string pattern;
    string letter;

    count = int'(rate_beat_cycles[first + RATE_BEATS] - rate_beat_cycles[first]);
    bound = host_rate_bound(frame_beats);
    $display("FIGURE %s_L%0d %0d", figure, frame_beats, count);
    $display("FIGURE %s_per_beat_L%0d %0.2f", figure, frame_beats, real'(count) / RATE_BEATS);

    // one letter a cycle: b a beat, l a last beat, . no beat
    pattern = "";
    for (int i = 0; i < RATE_BEATS; i++) begin
      beat = first + i;
      letter = rate_beat_last[beat] ? "l" : "b";
      pattern = {pattern, letter};
      for (longint cycle = rate_beat_cycles[beat] + 1; cycle < rate_beat_cycles[beat + 1]; cycle++)
        pattern = {pattern, "."};
    end
    note($sformatf("%s: beats %0d to %0d in %0d cycles, allowed %0d: %s",
                   what, first, first + RATE_BEATS - 1, count, bound, pattern));

    if (count > bound) begin
      fail($sformatf("%s: beats %0d to %0d took %0d core cycles, allowed %0d",
                     what, first, first + RATE_BEATS - 1, count, bound));
      for (int i = 0; i < RATE_BEATS; i++) begin
        beat = first + i;
        excess = int'(rate_beat_cycles[beat + 1] - rate_beat_cycles[beat]) - 1;
        if (rate_beat_last[beat] && frame_beats % 2 == 1)
          excess--;
        if (excess > 0)
          note($sformatf("%s: %0d cycles without a beat after beat %0d (frame %0d, beat %0d), at cycles %0d to %0d of the window",
                         what, excess, beat, beat / frame_beats, beat % frame_beats,
                         int'(rate_beat_cycles[beat + 1] - rate_beat_cycles[first]) - excess,
                         int'(rate_beat_cycles[beat + 1] - rate_beat_cycles[first]) - 1));
      end
    end
  endtask

  task automatic measure_host_rate(int frame_beats);
    realtime start;
    int frames;
    int needed;
    int taken_before;
    int waited;
    string what;
    what = $sformatf("host_rate with %0d-beat frames", frame_beats);

    // fill the VL buffers with the host held off
    u_sink.hold = 1;
    cycles(2);
    taken_before = u_sink.beats_taken;
    frames = host_rate_frames(frame_beats);
    for (int i = 0; i < frames; i++)
      void'(u_partner.queue_frame(random_vl(), frame_beats));
    start = $realtime;
    while (u_partner.outstanding() != 0) begin
      #50;
      if ($realtime - start > 40000.0)
        abort($sformatf("%s: %0d of %0d frames not acknowledged after 40 us",
                        what, u_partner.outstanding(), frames));
    end
    cycles(100);
    if (u_sink.beats_taken != taken_before)
      fail($sformatf("%s: %0d beats taken while m_axis_tready was low", what, u_sink.beats_taken - taken_before));

    // release the host and time the beats of both windows
    rate_beat_cycles.delete();
    rate_beat_last.delete();
    rate_watch = 1;
    u_sink.hold = 0;
    needed = RATE_STEADY_FIRST + RATE_BEATS + 1;
    waited = 0;
    while (rate_beat_cycles.size() < needed && waited < 2000) begin
      cycles(1);
      waited++;
    end
    rate_watch = 0;
    if (rate_beat_cycles.size() < needed) begin
      fail($sformatf("%s: only %0d beats given in 2,000 cycles of m_axis_tready high, %0d needed",
                     what, rate_beat_cycles.size(), needed));
      wait_quiet(what);
      return;
    end

    judge_host_rate_window(what, "host_rate_cycles", 0, frame_beats);
    judge_host_rate_window({what, ", steady"}, "host_rate_steady_cycles", RATE_STEADY_FIRST, frame_beats);

    wait_quiet(what);
  endtask

  task automatic test_host_rate();
    int lengths[4] = '{1, 2, 3, 8};
    expect_width(4'b1111, "host_rate");
    foreach (lengths[n])
      measure_host_rate(lengths[n]);

    // the bench expects frames both ways
    for (int i = 0; i < 8; i++)
      void'(u_source.queue_frame(random_vl(), $urandom_range(8, 1)));
    wait_quiet("host_rate frames to the partner");
    check_partner_credit("host_rate");
    check_clean_link("host_rate");
  endtask

  // Lines of the partner's frames that the host has taken, per VL. A line
  // counts with its second beat, or with the last beat of its frame.
  int host_lines_taken[8] = '{default: 0};
  int host_frame_beats = 0;

  always @(posedge core_clk)
    if (core_rst_n && m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tuser[0]) begin
        host_frame_beats = 0;
      end else begin
        host_frame_beats++;
        if (host_frame_beats % 2 == 0 || m_axis_tlast)
          host_lines_taken[m_axis_tdest]++;
        if (m_axis_tlast)
          host_frame_beats = 0;
      end
    end

  // Rebase with a CREDIT due. The host holds a 6-beat frame of VL v+1 and a
  // 2-beat frame of VL v from the partner, and starts to take them a set
  // number of cycles after the partner's core reset falls. The partner's
  // reset is short, so the design starts training in the same window, and
  // the grants of both VLs move while the link goes down and comes up with
  // a rebase. Nothing else is in flight, so the reset loses no frame.
  localparam int CREDIT_REBASE_FIRST = 12;
  localparam int CREDIT_REBASE_LAST = 40;
  localparam real PARTNER_RESET_NS = 5.0;

  task automatic test_credit_rebase();
    int checked;
    checked = 0;
    for (int offset = CREDIT_REBASE_FIRST; offset <= CREDIT_REBASE_LAST; offset++) begin
      int vl;
      int held[8];
      int taken[8];
      int dropped;
      int rebases;
      realtime start;
      vl = (offset - CREDIT_REBASE_FIRST) % 7;

      // grants moved on from the last rebase
      for (int i = 0; i < 3; i++) begin
        void'(u_partner.queue_frame(vl, 2));
        void'(u_partner.queue_frame(vl + 1, 2));
      end
      void'(u_source.queue_frame(vl, 2));
      wait_quiet("credit_rebase warm-up");

      // two frames held in the design
      u_sink.hold = 1;
      void'(u_partner.queue_frame(vl + 1, 6));
      void'(u_partner.queue_frame(vl, 2));
      start = $realtime;
      while (u_partner.outstanding() != 0) begin
        #20;
        if ($realtime - start > 5000.0)
          abort("credit_rebase: the design did not acknowledge the two held frames");
      end
      cycles(200);
      held = '{default: 0};
      held[vl] = 1;
      held[vl + 1] = 3;
      taken = host_lines_taken;

      // partner core reset, and m_axis_tready high from the set edge on
      dropped = u_partner.credits_dropped;
      rebases = u_partner.rebases;
      fork
        begin
          partner_rst_n = 1'b0;
          #(PARTNER_RESET_NS);
          for (int v = 0; v < 8; v++) begin
            u_partner.credit_floor[v] = VL_LINES - held[v] + (host_lines_taken[v] - taken[v]);
            u_partner.credit_previous[v] = 0;
            u_partner.credit_checks[v] = 0;
          end
          u_partner.credit_check = 1;
          partner_rst_n = 1'b1;
        end
        begin
          cycles(offset - 1);
          u_sink.hold = 0;
        end
      join

      wait_up($sformatf("the partner's reset, host read at cycle %0d", offset));
      if (u_partner.rebases == rebases)
        fail($sformatf("credit_rebase: the link came up without a rebase after the partner's reset (read at cycle %0d)", offset));
      start = $realtime;
      while (host_lines_taken[vl] - taken[vl] < 1 || host_lines_taken[vl + 1] - taken[vl + 1] < 3) begin
        #20;
        if ($realtime - start > 5000.0)
          abort($sformatf("credit_rebase: the host did not get the frames held on VLs %0d and %0d", vl, vl + 1));
      end

      // the CREDITs of the lines freed reach the partner
      cycles(300);
      u_partner.credit_check = 0;
      for (int v = 0; v < 8; v++) begin
        checked += u_partner.credit_checks[v];
        if (u_partner.credit_checks[v] == 0)
          fail($sformatf("credit_rebase: no CREDIT for VL %0d reached the partner after the link-up (read at cycle %0d)", v, offset));
      end
      if (u_partner.credits_dropped != dropped)
        fail($sformatf("credit_rebase: the partner dropped %0d CREDITs after the link-up (read at cycle %0d)",
                       u_partner.credits_dropped - dropped, offset));
      note($sformatf("read at cycle %0d on VLs %0d and %0d: %0d CREDITs after the link-up, last grants %0d and %0d",
                     offset, vl, vl + 1, u_partner.credit_checks[vl] + u_partner.credit_checks[vl + 1],
                     u_partner.credit_previous[vl], u_partner.credit_previous[vl + 1]));
    end
    note($sformatf("%0d CREDITs checked after %0d rebases", checked, CREDIT_REBASE_LAST - CREDIT_REBASE_FIRST + 1));
    queue_frames(8, 1, 16);
    check_credits("credit_rebase", 0);
  endtask

  // Transmit resets of 100 ns with traffic both ways, first the partner's
  // and then the design's. Every frame waiting to be sent at a reset, at most
  // a replay buffer of 256 lines (512 beats, about 700 cycles at the x4 rate
  // of 1.36 cycles a beat), goes out at most twice. The NAK that starts the
  // resend waits for the rest of the cut frame, its way back and one frame
  // boundary, about 200 cycles with frames of up to 16 beats, so 1,600
  // cycles cover it. The bound of 2,000 is under half of the replay timer's
  // 4,250 cycles, and far below the eighth rewind that retrains a
  // misaligned link (about 34,000 cycles).
  localparam int TX_RESET_DELIVERY_CYCLES = 2000;
  localparam int TX_RESET_DESIGN = 6;

  // the first half of the partner's resets with one SKIP type matched
  int partner_tx_resets = 8;
  int tx_reset_worst_cycles = 0;

  function automatic void collect_waiting(lnk_tb_scoreboard sb, ref int ids[$]);
    ids.delete();
    for (int vl = 0; vl < 8; vl++)
      foreach (sb.expect_q[vl][i]) ids.push_back(sb.expect_q[vl][i]);
  endfunction

  function automatic int still_waiting(lnk_tb_scoreboard sb, int ids[$]);
    int count = 0;
    foreach (ids[i])
      for (int vl = 0; vl < 8; vl++)
        foreach (sb.expect_q[vl][j])
          if (sb.expect_q[vl][j] == ids[i]) count++;
    return count;
  endfunction

  task automatic tx_reset_round(string what, bit partner_side, bit match);
    int to_partner[$];
    int to_host[$];
    int ups;
    int drops;
    int failures;
    int align_errors;
    int timeouts;
    int taken;
    logic [15:0] crc_before;
    logic [15:0] crc_after;
    realtime start;
    realtime released;

    ups = u_partner.link_ups;
    drops = u_partner.control_crc_drops;
    failures = u_partner.frame_failures;
    align_errors = u_partner.align_errors;
    timeouts = u_partner.row_timeouts;
    ring_read(0, CRC_ERROR_COUNT, crc_before);
    #($urandom_range(2000, 300) + $urandom_range(999) / 1000.0);

    if (partner_side) begin
      u_partner.tx_reset_match = match;
      u_partner.tx_reset_search = 1;
      start = $realtime;
      while (!u_partner.tx_reset) begin
        #0.1;
        if ($realtime - start > 20000.0)
          abort($sformatf("%s: no moment found for the partner's transmit reset", what));
      end
      collect_waiting(host_to_partner, to_partner);
      collect_waiting(partner_to_host, to_host);
      #(RESET_NS);
      u_partner.tx_reset = 0;
    end else begin
      collect_waiting(host_to_partner, to_partner);
      collect_waiting(partner_to_host, to_host);
      pulse_resets(0, 4'h0, 1, 0, 0);
    end
    released = $realtime;

    // every frame waiting at the reset delivered within the bound
    taken = 0;
    while (still_waiting(host_to_partner, to_partner) + still_waiting(partner_to_host, to_host) != 0) begin
      @(posedge core_clk);
      taken++;
      if (taken > TX_RESET_DELIVERY_CYCLES)
        abort($sformatf("%s: %0d of %0d frames to the partner and %0d of %0d to the host waiting at the reset not delivered %0d cycles after it ended (partner link-ups %0d, frame failures %0d)",
                        what, still_waiting(host_to_partner, to_partner), to_partner.size(),
                        still_waiting(partner_to_host, to_host), to_host.size(), TX_RESET_DELIVERY_CYCLES,
                        u_partner.link_ups - ups, u_partner.frame_failures - failures));
    end
    if (taken > tx_reset_worst_cycles) tx_reset_worst_cycles = taken;
    if (partner_side)
      note($sformatf("%s: first SKIP on lanes 0 to 3 descrambles to types %02h %02h %02h %02h, %0d and %0d frames waiting delivered within %0d cycles",
                     what, u_partner.tx_reset_junk[0], u_partner.tx_reset_junk[1], u_partner.tx_reset_junk[2],
                     u_partner.tx_reset_junk[3], to_partner.size(), to_host.size(), taken));
    else
      note($sformatf("%s: %0d and %0d frames waiting delivered within %0d cycles", what, to_partner.size(), to_host.size(), taken));

    // rows kept on both sides
    #1000;
    ring_read(0, CRC_ERROR_COUNT, crc_after);
    if (u_partner.link_ups != ups)
      fail($sformatf("%s: the link retrained", what));
    if (16'(crc_after - crc_before) > 1)
      fail($sformatf("%s: %0d frames to the design failed CRC-32, more than the one that the reset can cut",
                     what, 16'(crc_after - crc_before)));
    if (u_partner.frame_failures - failures > 1)
      fail($sformatf("%s: %0d frames to the partner failed, more than the one that the reset can cut",
                     what, u_partner.frame_failures - failures));
    if (u_partner.control_crc_drops != drops)
      fail($sformatf("%s: the partner took %0d control blocks with a bad CRC-8, so an unscrambled SKIP was kept or a block after it did not descramble whole",
                     what, u_partner.control_crc_drops - drops));
    if (u_partner.align_errors != align_errors || u_partner.row_timeouts != timeouts)
      fail($sformatf("%s: the partner's rows came apart (%0d ALIGN rows split, %0d row timeouts)",
                     what, u_partner.align_errors - align_errors, u_partner.row_timeouts - timeouts));
  endtask

  task automatic test_tx_reset_rows();
    traffic_min_beats = 1;
    traffic_max_beats = 16;
    traffic(1);
    #3000;
    for (int round = 0; round < partner_tx_resets; round++) begin
      string kind;
      kind = round < partner_tx_resets / 2 ? "matched" : "random";
      tx_reset_round($sformatf("partner transmit reset %0d (%s)", round, kind), 1, round < partner_tx_resets / 2);
    end
    for (int round = 0; round < TX_RESET_DESIGN; round++)
      tx_reset_round($sformatf("design transmit reset %0d", round), 0, 0);
    traffic(0);
    $display("FIGURE tx_reset_delivery_cycles %0d", tx_reset_worst_cycles);
    check_credits("tx_reset_rows", 0);
    if (u_partner.tx_resets != partner_tx_resets || (partner_tx_resets != 0 && u_partner.tx_reset_skips == 0))
      fail($sformatf("the partner made %0d transmit resets and sent %0d unscrambled SKIP blocks", u_partner.tx_resets,
                     u_partner.tx_reset_skips));
  endtask

  // run
  initial begin
    real period_ns;
    $timeformat(-9, 2, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    void'($urandom(seed));
    host_to_partner = new("host to partner", MAGIC_HOST);
    partner_to_host = new("partner to host", MAGIC_PARTNER);
    u_partner.quiet_log = !$test$plusargs("verbose");
    if ($test$plusargs("blocks")) u_partner.log_blocks_until = 1.0e9;
    u_partner.sb_send = partner_to_host;
    u_partner.sb_receive = host_to_partner;

    // the lane runs leave the top's clocks stopped
    if (test_name.len() > 5 && test_name.substr(0, 4) == "lane_") begin
      u_lane_bench.run(test_name, core_period);
      if (error_count != 0)
        $display("BENCH FAIL: %0d errors", error_count);
      else
        $display("BENCH PASS");
      $finish;
    end

    case (test_name)
      // Lane 0 lags lane 1 by 22 words and 1.2 ns (57.5 ns). The lanes run
      // without drift, which would move blocks between the partner's lane
      // FIFOs and blur the lag by several words.
      "skew": begin
        rx_phase_ns = '{2.2, 1.0, 1.0, 1.0};
        u_partner.skew_words = '{HELD_SKEW_WORDS, 0, 9, 15};
        for (int lane = 2; lane < 4; lane++) u_partner.bit_offset[lane] = $urandom_range(65);
      end
      "skew_limit": begin
        if ($value$plusargs("skew_bound_words=%d", skew_bound_words))
          note($sformatf("tolerance set to %0d words", skew_bound_words));
        rx_phase_ns = '{1.0, 1.0, 1.0, 1.0};
        u_partner.skew_words = '{skew_bound_words, 0, 9, 15};
      end
      // lane 0 at offset 5 has the first bits of each block in the older word
      "ring": begin
        rx_ppm = '{60.0, 0.0, -60.0, 30.0};
        u_partner.bit_offset = '{5, 17, 44, 65};
      end
      "workload", "idle", "host_rate": rx_ppm = '{0.0, 0.0, 0.0, 0.0};
      "tx_reset_rows": begin
        if ($value$plusargs("partner_tx_resets=%d", partner_tx_resets))
          note($sformatf("%0d transmit resets of the partner", partner_tx_resets));
        for (int lane = 0; lane < 4; lane++)
          rx_ppm[lane] = real'($urandom_range(200)) - 100.0;
      end
      "reset_in_training": begin
        rx_ppm = '{0.0, 0.0, 0.0, 0.0};
        u_partner.skew_words = '{TRAINING_LINE_WORDS, TRAINING_LINE_WORDS, TRAINING_LINE_WORDS, TRAINING_LINE_WORDS};
      end
      default: begin
        for (int lane = 0; lane < 4; lane++) begin
          rx_ppm[lane] = real'($urandom_range(200)) - 100.0;
          if (test_name == "training" || test_name == "random")
            u_partner.bit_offset[lane] = $urandom_range(65);
        end
      end
    endcase

    clocks_running = 1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    tx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    partner_rst_n = 1'b1;
    wait_up("reset", 20000.0);
    note("link up");

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "width_change": test_width_change();
      "line_errors": test_line_errors();
      "retry": test_retry();
      "nak_rewind": test_nak_rewind();
      "credits": test_credits();
      "wake": test_wake();
      "training": test_training();
      "resets": test_resets();
      "ring_reset_retrain": test_ring_reset_retrain();
      "reset_in_training": test_reset_in_training();
      "ring": test_ring();
      "skew": test_skew();
      "skew_limit": test_skew_limit();
      "random": test_random();
      "host_rate": test_host_rate();
      "credit_rebase": test_credit_rebase();
      "tx_reset_rows": test_tx_reset_rows();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_cycle_count);
    if (partner_to_host.unretried() != 0)
      fail($sformatf("%0d frames closed as failed were never delivered again", partner_to_host.unretried()));
    note($sformatf("%0d frames to the host, %0d to the partner, %0d closed as failed and %0d of them delivered again, %0d lost and %0d repeated around resets",
                   partner_to_host.good_frames, host_to_partner.good_frames, partner_to_host.closed_frames,
                   partner_to_host.retried_frames,
                   partner_to_host.lost_frames + host_to_partner.lost_frames,
                   partner_to_host.repeated_frames + host_to_partner.repeated_frames));
    if (partner_to_host.good_frames == 0 || host_to_partner.good_frames == 0)
      fail("no frame was delivered in one of the directions");
    if (error_count != 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #400us;
    abort("watchdog: the run did not finish in 400 us");
  end

endmodule
