module lnk_link_ctrl (
  input         clk,
  input         rst_n,
  input         test_mode,

  input  [3:0]  rx_locked,
  input  [3:0]  rx_pending,
  input         s_axis_tvalid,

  input  [3:0]  ring_lane_allow,
  input         ring_retrain_toggle,
  input         ring_access_toggle,
  input         snap_request,
  output        snap_ack,
  output [15:0] snap_status,
  output [15:0] snap_retrain_count,
  output [15:0] snap_crc_error_count,
  output [15:0] snap_nak_count,
  output [15:0] snap_rewind_count,

  output [3:0]  enable_lane,
  output        enable_vlbuf,
  output        enable_txrp,
  output [3:0]  lane_enable,

  output        rx_hunt,
  output [3:0]  active_mask,
  output        link_up,
  output        link_start,
  output        link_cut,
  output        rx_link_down,
  output        tx_link_cut,
  output        restripe_link_up,
  output        restripe_link_cut,
  output        rebase,
  output        tx_rebase,
  output [3:0]  tx_active_mask,
  output        tx_train,
  output [3:0]  train_own_map,
  output        train_own_flag,
  output [2:0]  train_own_round,
  output [2:0]  train_echo_round,
  output        send_align,
  output        tx_wake,
  output        frames_allowed,
  output        tready_hold,

  input         rx_aligned,
  input         train_valid,
  input  [3:0]  train_map,
  input         train_flag,
  input  [3:0]  train_mask,
  input  [2:0]  train_round,
  input  [2:0]  train_echo,
  input         align_error,
  input         row_timeout,
  input         rx_busy,
  input         received_credit,
  input         received_control,
  input  [15:0] crc_error_count,
  input  [15:0] nak_count,

  input         align_sent,
  input         tx_busy,
  input         retrain_request,
  input  [15:0] rewind_count
);

  // synchronizers
  wire [3:0] locked;
  wire [3:0] pending;
  wire [3:0] lane_allow;
  wire       retrain_toggle;
  wire       access_toggle;
  wire       snap_toggle;

  lnk_sync #(
    .WIDTH (8)
  ) u_lane_sync (
    .clk (clk),
    .d   ({rx_pending, rx_locked}),
    .q   ({pending, locked})
  );

  lnk_sync #(
    .WIDTH (7)
  ) u_ring_sync (
    .clk (clk),
    .d   ({snap_request, ring_access_toggle, ring_retrain_toggle, ring_lane_allow}),
    .q   ({snap_toggle, access_toggle, retrain_toggle, lane_allow})
  );

  // state
  reg [3:0]  allowed;
  reg        retrain_seen;
  reg        access_seen;
  reg        region_enable;
  reg        region_clocked;
  reg [3:0]  idle_count;
  reg [3:0]  enable_lane_reg;
  reg [3:0]  lane_enable_reg;
  reg        tready_hold_reg;
  reg        tx_wake_reg;
  reg        s_axis_tvalid_reg;

  reg        link_up_reg;
  reg        tx_train_reg;
  reg        rx_hunt_reg;
  reg        align_done;
  reg [3:0]  active_mask_reg;
  reg [3:0]  proposal_age;
  reg [3:0]  echo_age;
  reg [12:0] train_timer;
  reg        train_timer_end;
  reg [9:0]  map_age;
  reg        map_age_full;
  reg [3:0]  own_map_reg;
  reg [3:0]  partner_map;
  reg        partner_flag;
  reg        own_flag;
  reg [2:0]  own_round;
  reg [2:0]  partner_round;
  reg        frames_allowed_reg;
  reg        link_start_reg;
  reg        rebase_reg;
  reg        tx_rebase_reg;
  reg        link_cut_reg;
  reg        rx_link_down_reg;
  reg        tx_link_cut_reg;
  reg        restripe_link_up_reg;
  reg        restripe_link_cut_reg;
  reg [3:0]  tx_active_mask_reg;
  reg        send_align_reg;
  reg [15:0] retrain_count;

  // ring events
  wire retrain_event;
  wire access_event;

  assign retrain_event = retrain_toggle != retrain_seen;
  assign access_event = access_toggle != access_seen;

  // A stopped region holds its outputs, so a pulse from u_rx or u_tx is new
  // only if the region saw the edge that started this cycle.
  wire rx_aligned_new;
  wire train_new;
  wire align_error_new;
  wire row_timeout_new;
  wire credit_new;
  wire control_new;
  wire align_sent_new;
  wire retrain_request_new;

  assign rx_aligned_new = rx_aligned & region_clocked;
  assign train_new = train_valid & region_clocked;
  assign align_error_new = align_error & region_clocked;
  assign row_timeout_new = row_timeout & region_clocked;
  assign credit_new = received_credit & region_clocked;
  assign control_new = received_control & region_clocked;
  assign align_sent_new = align_sent & region_clocked;
  assign retrain_request_new = retrain_request & region_clocked;

  // width proposal
  wire [3:0] own_map;
  wire [3:0] partner_map_next;
  wire [3:0] common_map;
  wire       maps_full;
  wire       maps_moved;
  wire       maps_settled;
  reg  [3:0] widest;
  wire [3:0] proposal;

  assign own_map = locked & allowed;
  assign partner_map_next = (tx_train_reg && train_new) ? train_map : partner_map;
  assign common_map = own_map & partner_map_next;

  always @(*) begin
    if (common_map == 4'b1111) begin
      widest = 4'b1111;
    end else if (common_map[1:0] == 2'b11) begin
      widest = 4'b0011;
    end else if (common_map[3:2] == 2'b11) begin
      widest = 4'b1100;
    end else if (common_map[0]) begin
      widest = 4'b0001;
    end else if (common_map[1]) begin
      widest = 4'b0010;
    end else if (common_map[2]) begin
      widest = 4'b0100;
    end else if (common_map[3]) begin
      widest = 4'b1000;
    end else begin
      widest = 4'b0000;
    end
  end

  // A mask that leaves out an allowed lane is proposed only once both maps
  // have held for 1,024 cycles. Lanes lock at different times on both sides,
  // and the partner leaves a narrow mask agreed while they lock, after which
  // this side waits for the training timeout.
  assign maps_full = common_map == allowed;
  assign maps_moved = own_map != own_map_reg || partner_map_next != partner_map;
  assign maps_settled = map_age_full && !maps_moved;
  assign proposal = (maps_full || maps_settled) ? widest : 4'b0000;

  // training
  wire proposal_settled;
  wire echo_settled;
  wire agree;
  wire mask_moves;
  wire aligned_now;
  wire align_done_next;
  wire still_hunting;
  wire rx_hunt_next;
  wire up_now;
  wire timeout;
  wire lock_lost;
  wire cut_now;
  wire restart;
  wire link_up_next;
  wire [3:0] active_mask_next;

  // Agreement waits until the own proposal has been held for 16 cycles, so a
  // TRAIN row carrying it goes out ahead of the ALIGN row. Otherwise a side
  // that first hears an already matching partner agrees at once, and the
  // partner never receives a TRAIN that matches its own proposal.
  // The TRAIN must also echo the own round. A TRAIN that answers a round from
  // before a core reset would otherwise bring the partner up without the
  // rebase that this side makes.
  // In the same way the partner's round must have been echoed for 16 cycles.
  // Otherwise the first TRAIN of a partner's new round can be agreed on at
  // once, and the partner, whose last TRAIN from this side still echoes its
  // old round, waits for the training timeout.
  assign proposal_settled = proposal == active_mask_reg && proposal_age == 4'd15 && active_mask_reg != 4'b0000;
  assign echo_settled = train_round == partner_round && echo_age == 4'd15;
  assign agree = tx_train_reg && train_new && train_mask == active_mask_reg && train_echo == own_round && proposal_settled &&
                 echo_settled;

  // An ALIGN row counts only on a non-zero mask that the receiver also saw
  // in the previous cycle, and a new proposal sends the receiver hunting again.
  assign mask_moves = active_mask_next != active_mask_reg;
  assign aligned_now = rx_aligned_new && active_mask_reg != 4'b0000 && proposal_age != 4'd0;
  assign align_done_next = align_done | align_sent_new;
  assign still_hunting = rx_hunt_reg & ~aligned_now;
  assign rx_hunt_next = mask_moves | still_hunting;
  assign up_now = !link_up_reg && !tx_train_reg && align_done_next && !still_hunting;
  assign timeout = !link_up_reg && train_timer_end && !up_now;

  // retrain triggers
  assign lock_lost = (active_mask_reg & ~locked) != 4'b0000;
  assign cut_now = link_up_reg && (lock_lost || align_error_new || row_timeout_new || train_new || retrain_request_new || retrain_event);
  assign restart = timeout | cut_now;
  assign link_up_next = up_now | (link_up_reg & ~cut_now);
  assign active_mask_next = restart ? 4'b0000 : (tx_train_reg ? proposal : active_mask_reg);

  always @(posedge clk) begin
    if (!rst_n) begin
      allowed <= 4'b0000;
      retrain_seen <= 1'b0;
      access_seen <= 1'b0;
      tx_train_reg <= 1'b1;
      rx_hunt_reg <= 1'b1;
      align_done <= 1'b0;
      proposal_age <= 4'd0;
      echo_age <= 4'd0;
      train_timer <= 13'd0;
      train_timer_end <= 1'b0;
      map_age <= 10'd0;
      map_age_full <= 1'b0;
      own_map_reg <= 4'b0000;
      partner_map <= 4'b0000;
      partner_flag <= 1'b0;
      own_flag <= 1'b1;
      own_round <= 3'd0;
      partner_round <= 3'd0;
      frames_allowed_reg <= 1'b0;
      link_start_reg <= 1'b0;
      send_align_reg <= 1'b0;
      retrain_count <= 16'h0000;
    end else begin
      allowed <= lane_allow;
      retrain_seen <= retrain_toggle;
      access_seen <= access_toggle;
      own_map_reg <= own_map;
      link_start_reg <= up_now;
      send_align_reg <= agree;
      frames_allowed_reg <= link_up_reg & ~cut_now & (frames_allowed_reg | credit_new);

      if (mask_moves) begin
        proposal_age <= 4'd0;
      end else if (proposal_age != 4'd15) begin
        proposal_age <= proposal_age + 4'd1;
      end

      if (restart || (tx_train_reg && train_new && train_round != partner_round)) begin
        echo_age <= 4'd0;
      end else if (echo_age != 4'd15) begin
        echo_age <= echo_age + 4'd1;
      end

      // both ages compare against their next value, so the flags are ready with them
      if (restart || maps_moved) begin
        map_age <= 10'd0;
        map_age_full <= 1'b0;
      end else if (map_age != 10'd1023) begin
        map_age <= map_age + 10'd1;
        map_age_full <= map_age == 10'd1022;
      end

      if (link_up_next || restart) begin
        train_timer <= 13'd0;
        train_timer_end <= 1'b0;
      end else begin
        train_timer <= train_timer + 13'd1;
        train_timer_end <= train_timer == 13'h1ffe;
      end

      // round 0 is left to the first round after a reset
      if (restart) begin
        tx_train_reg <= 1'b1;
        rx_hunt_reg <= 1'b1;
        align_done <= 1'b0;
        partner_map <= 4'b0000;
        partner_flag <= 1'b0;
        partner_round <= 3'd0;
        own_round <= (own_round == 3'd7) ? 3'd1 : own_round + 3'd1;
      end else begin
        rx_hunt_reg <= rx_hunt_next;
        if (agree) begin
          tx_train_reg <= 1'b0;
        end
        if (!tx_train_reg) begin
          align_done <= align_done_next;
        end
        if (tx_train_reg && train_new) begin
          partner_map <= train_map;
          partner_flag <= train_flag;
          partner_round <= train_round;
        end
      end

      if (link_up_reg && control_new) begin
        own_flag <= 1'b0;
      end

      if (link_cut_reg) begin
        retrain_count <= retrain_count + 16'd1;
      end
    end
  end

  // Copies of link_up, link_cut, rebase and active_mask for the transmit
  // path, so that each copy can be placed beside its own loads. All of these flops are
  // kept, since synthesis merges flops with the same input.
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      link_up_reg <= 1'b0;
      link_cut_reg <= 1'b0;
      rebase_reg <= 1'b0;
      active_mask_reg <= 4'b0000;
    end else begin
      link_up_reg <= link_up_next;
      link_cut_reg <= cut_now;
      rebase_reg <= up_now & (own_flag | partner_flag);
      active_mask_reg <= active_mask_next;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      rx_link_down_reg <= 1'b1;
      tx_link_cut_reg <= 1'b0;
      tx_rebase_reg <= 1'b0;
      restripe_link_up_reg <= 1'b0;
      restripe_link_cut_reg <= 1'b0;
      tx_active_mask_reg <= 4'b0000;
    end else begin
      // the receiver's copy of link_up is held inverted; link_up is low in
      // the cycle of link_cut, so the receiver needs no link_cut
      rx_link_down_reg <= ~link_up_next;
      tx_link_cut_reg <= cut_now;
      tx_rebase_reg <= up_now & (own_flag | partner_flag);
      restripe_link_up_reg <= link_up_next;
      restripe_link_cut_reg <= cut_now;
      tx_active_mask_reg <= active_mask_next;
    end
  end

  // idle detection and regional enables
  wire idle;
  wire wake;
  wire region_enable_next;
  wire [3:0] lane_enable_next;

  // The port's input delay leaves too little of the cycle for the wake
  // decision, so the host's tvalid is registered first and wakes the link a
  // cycle later.
  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid_reg <= 1'b0;
    end else begin
      s_axis_tvalid_reg <= s_axis_tvalid;
    end
  end

  assign idle = link_up_reg && !rx_busy && !tx_busy && !s_axis_tvalid_reg && pending == 4'b0000 && !access_event && !cut_now;
  assign wake = s_axis_tvalid_reg || pending != 4'b0000 || access_event || cut_now;
  assign region_enable_next = region_enable ? !(idle && idle_count == 4'd15) : wake;
  assign lane_enable_next = link_up_next ? active_mask_next : 4'b1111;

  // A lane that leaves the active mask gets one more edge so that its core
  // side sees lane_enable low before its gate stops. The gate latches its
  // enable while the clock is low, so a region first clocks on the edge after
  // its enable rises. tready_hold covers the edge at which the enable falls
  // to two edges after it rises, one cycle past the region's first edge.
  // region_clocked marks a cycle that follows a region edge, and test_mode
  // opens the gates, so it counts there too.
  always @(posedge clk) begin
    if (!rst_n) begin
      region_enable <= 1'b1;
      region_clocked <= 1'b1;
      idle_count <= 4'd0;
      enable_lane_reg <= 4'b1111;
      lane_enable_reg <= 4'b1111;
      tready_hold_reg <= 1'b1;
      tx_wake_reg <= 1'b0;
    end else begin
      region_enable <= region_enable_next;
      region_clocked <= region_enable | test_mode;
      lane_enable_reg <= lane_enable_next;
      enable_lane_reg <= {4{region_enable_next}} & (lane_enable_next | lane_enable_reg);
      tready_hold_reg <= ~(region_enable_next & region_enable & region_clocked);
      tx_wake_reg <= !region_enable && (s_axis_tvalid_reg || access_event) && !cut_now;

      if (region_enable && idle) begin
        idle_count <= idle_count + 4'd1;
      end else begin
        idle_count <= 4'd0;
      end
    end
  end

  // snapshot for the ring
  lnk_ctrl_snapshot u_snapshot (
    .clk                  (clk),
    .rst_n                (rst_n),
    .request              (snap_toggle),
    .ack                  (snap_ack),
    .status               ({5'b00000, own_flag, ~region_enable, link_up_reg, active_mask_reg, locked}),
    .retrain_count        (retrain_count),
    .crc_error_count      (crc_error_count),
    .nak_count            (nak_count),
    .rewind_count         (rewind_count),
    .held_status          (snap_status),
    .held_retrain_count   (snap_retrain_count),
    .held_crc_error_count (snap_crc_error_count),
    .held_nak_count       (snap_nak_count),
    .held_rewind_count    (snap_rewind_count)
  );

  // outputs
  assign enable_lane = enable_lane_reg;
  assign enable_vlbuf = region_enable;
  assign enable_txrp = region_enable;
  assign lane_enable = lane_enable_reg;
  assign rx_hunt = rx_hunt_reg;
  assign active_mask = active_mask_reg;
  assign link_up = link_up_reg;
  assign link_start = link_start_reg;
  assign link_cut = link_cut_reg;
  assign rx_link_down = rx_link_down_reg;
  assign tx_link_cut = tx_link_cut_reg;
  assign restripe_link_up = restripe_link_up_reg;
  assign restripe_link_cut = restripe_link_cut_reg;
  assign rebase = rebase_reg;
  assign tx_rebase = tx_rebase_reg;
  assign tx_active_mask = tx_active_mask_reg;
  assign tx_train = tx_train_reg;
  assign train_own_map = own_map_reg;
  assign train_own_flag = own_flag;
  assign train_own_round = own_round;
  assign train_echo_round = partner_round;
  assign send_align = send_align_reg;
  assign tx_wake = tx_wake_reg;
  assign frames_allowed = frames_allowed_reg;
  assign tready_hold = tready_hold_reg;

endmodule
