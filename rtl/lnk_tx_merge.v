module lnk_tx_merge (
  input         clk,
  input         rst_n,
  input         link_up,
  input         link_start,
  input         rebase,

  input         ack_request,
  input  [11:0] ack_request_seq,
  input         nak_request,
  input  [11:0] nak_request_seq,
  input  [95:0] grant,

  output        control_valid,
  output [1:0]  control_kind,
  output [2:0]  control_vl,
  output [11:0] control_value,
  input         control_take,
  output        busy
);

  localparam [1:0] KIND_ACK = 2'd0;
  localparam [1:0] KIND_NAK = 2'd1;
  localparam [1:0] KIND_CREDIT = 2'd2;

  reg        ack_pending;
  reg [11:0] ack_seq;
  reg        nak_pending;
  reg [11:0] nak_seq;
  reg [7:0]  credit_force;
  reg [11:0] sent_grant [0:7];
  reg [9:0]  refresh;

  reg        held;
  reg [1:0]  held_kind;
  reg [2:0]  held_vl;
  reg [11:0] held_value;
  reg        busy_flag;

  // a VL needs a CREDIT when its grant moved since the last one sent
  wire [7:0] credit_need;

  genvar v;
  generate
    for (v = 0; v < 8; v = v + 1) begin : g_need
      assign credit_need[v] = credit_force[v] | (grant[12 * v +: 12] != sent_grant[v]);
    end
  endgenerate

  // round robin from the VL after the last CREDIT sent, as a one-hot pick
  reg  [7:0] above;
  wire [7:0] need_above = credit_need & above;
  wire [7:0] candidates = (need_above != 8'd0) ? need_above : credit_need;
  wire [7:0] pick;
  wire [7:0] above_next;

  assign pick[0] = candidates[0];
  assign above_next[0] = 1'b0;

  generate
    for (v = 1; v < 8; v = v + 1) begin : g_pick
      assign pick[v] = candidates[v] & (candidates[v - 1:0] == {v{1'b0}});
      assign above_next[v] = pick[v - 1:0] != {v{1'b0}};
    end
  endgenerate

  wire [2:0] credit_vl = {pick[7] | pick[6] | pick[5] | pick[4],
                          pick[7] | pick[6] | pick[3] | pick[2],
                          pick[7] | pick[5] | pick[3] | pick[1]};

  reg [11:0] credit_grant;
  integer    index;

  always @(*) begin
    credit_grant = 12'd0;
    for (index = 0; index < 8; index = index + 1)
      credit_grant = credit_grant | ({12{pick[index]}} & grant[12 * index +: 12]);
  end

  // a queued NAK is withdrawn once the frame it names is accepted
  wire        nak_withdrawn = ack_request & (ack_request_seq == nak_seq);
  wire        held_withdrawn = ack_request & (held_kind == KIND_NAK) & (ack_request_seq == held_value) & ~control_take;

  wire        load = (~held | control_take) & ~rebase;
  wire        load_nak = load & nak_pending & ~nak_withdrawn;
  wire        load_ack = load & ~nak_pending & ack_pending;
  wire        load_credit = load & ~nak_pending & ~ack_pending & (credit_need != 8'd0);
  wire        refresh_due = link_up & (refresh == 10'd1023);
  wire        force_all = link_start | refresh_due;

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_pending <= 1'b0;
      ack_seq <= 12'd0;
      nak_pending <= 1'b0;
      nak_seq <= 12'd0;
      refresh <= 10'd0;
      held <= 1'b0;
      held_kind <= KIND_ACK;
      held_vl <= 3'd0;
      held_value <= 12'd0;
      above <= 8'd0;
      busy_flag <= 1'b0;
    end else begin
      if (ack_request) begin
        ack_pending <= 1'b1;
        ack_seq <= ack_request_seq;
      end else if (load_ack | rebase) begin
        ack_pending <= 1'b0;
      end

      if (nak_request) begin
        nak_pending <= 1'b1;
        nak_seq <= nak_request_seq;
      end else if (load_nak | rebase | nak_withdrawn) begin
        nak_pending <= 1'b0;
      end

      if (~link_up | link_start)
        refresh <= 10'd0;
      else
        refresh <= refresh + 10'd1;

      // an ACK or NAK numbered before a rebase is dropped
      if (rebase) begin
        if (control_take | (held_kind != KIND_CREDIT))
          held <= 1'b0;
      end else if (load_nak) begin
        held <= 1'b1;
        held_kind <= KIND_NAK;
        held_value <= nak_seq;
      end else if (load_ack) begin
        held <= 1'b1;
        held_kind <= KIND_ACK;
        held_value <= ack_seq;
      end else if (load_credit) begin
        held <= 1'b1;
        held_kind <= KIND_CREDIT;
        held_vl <= credit_vl;
        held_value <= credit_grant;
      end else if (control_take | held_withdrawn) begin
        held <= 1'b0;
      end

      if (load_credit)
        above <= above_next;

      busy_flag <= held | ack_pending | nak_pending | (credit_need != 8'd0);
    end
  end

  generate
    for (v = 0; v < 8; v = v + 1) begin : g_sent
      always @(posedge clk) begin
        if (!rst_n) begin
          sent_grant[v] <= 12'd0;
          credit_force[v] <= 1'b0;
        end else begin
          if (load_credit & pick[v])
            sent_grant[v] <= grant[12 * v +: 12];

          if (force_all)
            credit_force[v] <= 1'b1;
          else if (load_credit & pick[v])
            credit_force[v] <= 1'b0;
        end
      end
    end
  endgenerate

  // an ACK or NAK held at a rebase is not offered in that cycle either
  assign control_valid = held & ~(rebase & (held_kind != KIND_CREDIT));
  assign control_kind = held_kind;
  assign control_vl = held_vl;
  assign control_value = held_value;
  assign busy = busy_flag;

endmodule
