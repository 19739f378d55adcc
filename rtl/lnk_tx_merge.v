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
  output [7:0]  control_crc,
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
  reg [7:0]  held_crc;
  reg        busy_flag;

  // a VL needs a CREDIT when its grant moved since the last one sent
  wire [7:0] credit_need;

  genvar v;
  generate
    for (v = 0; v < 8; v = v + 1) begin : g_need
      assign credit_need[v] = credit_force[v] | (grant[12 * v +: 12] != sent_grant[v]);
    end
  endgenerate

  // Round robin from the VL after the last CREDIT sent, as a one-hot pick.
  // The VLs above the last one come first in a 16-bit search, which avoids a
  // select between two searches.
  reg  [7:0]  above;
  wire [15:0] candidates = {credit_need, credit_need & above};
  wire [15:0] first;
  wire [7:0]  pick;
  wire [7:0]  above_next;

  assign first[0] = candidates[0];

  genvar bit_index;
  generate
    for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin : g_first
      assign first[bit_index] = candidates[bit_index] & (candidates[bit_index - 1:0] == {bit_index{1'b0}});
    end
  endgenerate

  assign pick = first[15:8] | first[7:0];
  assign above_next[0] = 1'b0;

  generate
    for (v = 1; v < 8; v = v + 1) begin : g_above
      assign above_next[v] = pick[v - 1:0] != {v{1'b0}};
    end
  endgenerate

  wire [2:0] credit_vl = {pick[7] | pick[6] | pick[5] | pick[4],
                          pick[7] | pick[6] | pick[3] | pick[2],
                          pick[7] | pick[5] | pick[3] | pick[1]};

  // CRC-8 of each block that can be loaded, so that the restripe takes it from a flop
  wire [7:0] ack_crc;
  wire [7:0] nak_crc;
  wire [7:0] grant_crc [0:7];

  lnk_crc8 u_ack_crc (
    .data ({36'd0, ack_seq, 8'h66}),
    .crc  (ack_crc)
  );

  lnk_crc8 u_nak_crc (
    .data ({36'd0, nak_seq, 8'h78}),
    .crc  (nak_crc)
  );

  generate
    for (v = 0; v < 8; v = v + 1) begin : g_grant_crc
      localparam [2:0] VL = v;

      lnk_crc8 u_grant_crc (
        .data ({28'd0, grant[12 * v +: 12], 5'd0, VL, 8'h87}),
        .crc  (grant_crc[v])
      );
    end
  endgenerate

  reg [11:0] credit_grant;
  reg [7:0]  credit_crc;
  integer    index;

  always @(*) begin
    credit_grant = 12'd0;
    credit_crc = 8'd0;
    for (index = 0; index < 8; index = index + 1) begin
      credit_grant = credit_grant | ({12{pick[index]}} & grant[12 * index +: 12]);
      credit_crc = credit_crc | ({8{pick[index]}} & grant_crc[index]);
    end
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
      held_crc <= 8'd0;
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

      // A block held at a rebase is dropped: an ACK or NAK is numbered
      // before it, and a CREDIT carries a grant from before it, while the
      // rebase's link_start queues a CREDIT for every VL.
      if (rebase) begin
        held <= 1'b0;
      end else if (load_nak) begin
        held <= 1'b1;
        held_kind <= KIND_NAK;
        held_value <= nak_seq;
        held_crc <= nak_crc;
      end else if (load_ack) begin
        held <= 1'b1;
        held_kind <= KIND_ACK;
        held_value <= ack_seq;
        held_crc <= ack_crc;
      end else if (load_credit) begin
        held <= 1'b1;
        held_kind <= KIND_CREDIT;
        held_vl <= credit_vl;
        held_value <= credit_grant;
        held_crc <= credit_crc;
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

  // a block held at a rebase is not offered in that cycle either
  assign control_valid = held & ~rebase;
  assign control_kind = held_kind;
  assign control_vl = held_vl;
  assign control_value = held_value;
  assign control_crc = held_crc;
  assign busy = busy_flag;

endmodule
