module lnk_tx_restripe (
  input          clk,
  input          rst_n,

  input          link_up,
  input          link_start,
  input          link_cut,
  input          tx_train,
  input  [3:0]   train_own_map,
  input          train_own_flag,
  input  [2:0]   train_own_round,
  input  [2:0]   train_echo_round,
  input  [3:0]   active_mask,
  input          send_align,
  input          tx_wake,
  input          quiet,
  output         align_sent,

  input          control_valid,
  input  [1:0]   control_kind,
  input  [2:0]   control_vl,
  input  [11:0]  control_value,
  input  [7:0]   control_crc,
  output         control_take,

  input          frame_valid,
  input  [1:0]   frame_count,
  input  [65:0]  frame_block0,
  input  [65:0]  frame_block1,
  output         frame_take,

  input          tx_running,
  input  [15:0]  tx_space,
  output [3:0]   tx_write,
  output [263:0] tx_block,
  output         busy
);

  localparam [1:0] HEADER_CONTROL = 2'b10;
  localparam [1:0] KIND_NAK = 2'd1;
  localparam [1:0] KIND_CREDIT = 2'd2;

  reg [65:0]  left [0:5];
  reg [2:0]   left_count;
  reg [3:0]   write;
  reg [3:0]   room_write;
  reg [65:0]  block [0:3];
  reg         align_request;
  reg         align_due;
  reg [13:0]  row_count;
  reg         row_last;
  reg         align_pulse;

  // control block from the merge, which computes its CRC-8
  wire [55:0] control_payload = (control_kind == KIND_CREDIT) ? {28'd0, control_value, 5'd0, control_vl, 8'h87} :
                                {36'd0, control_value, (control_kind == KIND_NAK) ? 8'h78 : 8'h66};
  wire [65:0] control_block = {control_crc, control_payload, HEADER_CONTROL};

  // fixed blocks
  wire [7:0] align_crc;
  wire [7:0] fill_crc;

  lnk_crc8 u_align_crc (
    .data ({48'd0, 8'h2D}),
    .crc  (align_crc)
  );

  lnk_crc8 u_fill_crc (
    .data ({48'd0, 8'h99}),
    .crc  (fill_crc)
  );

  wire [65:0] align_block = {align_crc, 48'd0, 8'h2D, HEADER_CONTROL};
  wire [65:0] fill_block = {fill_crc, 48'd0, 8'h99, HEADER_CONTROL};

  wire [65:0] train_block [0:3];

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_train
      localparam [1:0] LANE = lane;
      wire [55:0] train_payload = {30'd0, train_echo_round, 1'b0, LANE, active_mask, train_own_round, train_own_flag, train_own_map, 8'h33};
      wire [7:0]  train_crc;

      lnk_crc8 u_train_crc (
        .data (train_payload),
        .crc  (train_crc)
      );

      assign train_block[lane] = {train_crc, train_payload, HEADER_CONTROL};
    end
  endgenerate

  // blocks of this cycle in order: leftovers, control, frame
  // link_up is low in every cycle in which link_cut is high, so link_cut is left out of this path
  wire       accept = link_up & (left_count <= 3'd3);
  wire       control_in = accept & control_valid;
  wire       frame_in = accept & frame_valid;
  wire [2:0] frame_in_count = frame_in ? {1'b0, frame_count} : 3'd0;
  wire [2:0] control_position = left_count;
  wire [2:0] frame_position = left_count + {2'd0, control_in};
  wire [2:0] total = frame_position + frame_in_count;

  wire [65:0] queue [0:5];

  genvar position;
  generate
    for (position = 0; position < 6; position = position + 1) begin : g_queue
      localparam [2:0] POSITION = position;
      assign queue[position] = (POSITION < left_count) ? left[position] :
                               (control_in & (POSITION == control_position)) ? control_block :
                               (POSITION == frame_position) ? frame_block0 : frame_block1;
    end
  endgenerate

  // width and FIFO room
  wire       wide4 = active_mask == 4'b1111;
  wire       wide2 = (active_mask == 4'b0011) | (active_mask == 4'b1100);
  wire [2:0] width = wide4 ? 3'd4 : (wide2 ? 3'd2 : 3'd1);

  wire [3:0] lane_room;

  // tx_space is registered here, so that no path runs from a partition's
  // pin across the die into the row choice. The registered space counts
  // neither the last write nor this one, so both are taken off. It also
  // misses for a cycle the fall to 0 at a transmit reset, so the check stops
  // on the top's own synchronizer of tx_rst_n, which is at most one cycle
  // behind the partition's.
  reg [15:0] space_seen;
  reg [3:0]  room_write_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      space_seen <= 16'd0;
      room_write_last <= 4'b0000;
    end else begin
      space_seen <= tx_space;
      room_write_last <= room_write;
    end
  end

  // The check reads a copy of the write flops placed beside this logic,
  // because tx_write itself drives the partition's pin across the die.
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_room
      assign lane_room[lane] = tx_running & (space_seen[4 * lane +: 4] > ({3'd0, room_write[lane]} + {3'd0, room_write_last[lane]}));
    end
  endgenerate

  wire room_active = (lane_room | ~active_mask) == 4'b1111;
  wire room_all = lane_room == 4'b1111;

  // row choice
  wire row_full = total >= width;
  wire row_pad = (total != 3'd0) & ~row_full & quiet;
  wire row_due = link_up & room_active & (row_full | row_pad);
  wire send_requested_align = align_request & room_active;
  wire send_train = ~align_request & tx_train & room_all;
  wire send_due_align = ~align_request & ~tx_train & row_due & align_due;
  wire send_data = ~align_request & ~tx_train & row_due & ~align_due;
  wire send_align_row = send_requested_align | send_due_align;

  // leftovers after the row
  wire [65:0] left_next [0:5];

  generate
    for (position = 0; position < 6; position = position + 1) begin : g_left
      if (position < 2) begin : g_shift4
        assign left_next[position] = ~send_data ? queue[position] :
                                     wide4 ? queue[position + 4] :
                                     wide2 ? queue[position + 2] : queue[position + 1];
      end else if (position < 4) begin : g_shift2
        assign left_next[position] = ~send_data ? queue[position] :
                                     wide2 ? queue[position + 2] : queue[position + 1];
      end else if (position < 5) begin : g_shift1
        assign left_next[position] = (send_data & ~wide4 & ~wide2) ? queue[position + 1] : queue[position];
      end else begin : g_keep
        assign left_next[position] = queue[position];
      end
    end
  endgenerate

  wire [2:0] left_count_next = (link_cut | (send_data & row_pad)) ? 3'd0 :
                               send_data ? total - width : total;

  integer entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      left_count <= 3'd0;
      for (entry = 0; entry < 6; entry = entry + 1)
        left[entry] <= 66'd0;
    end else begin
      left_count <= left_count_next;
      if (control_in | frame_in | send_data)
        for (entry = 0; entry < 6; entry = entry + 1)
          left[entry] <= left_next[entry];
    end
  end

  // lane writes; at x2 and x1 the row starts on the lowest active lane
  wire [3:0] lane_writes;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      localparam [1:0] LANE = lane;
      wire [1:0] index = wide4 ? LANE : (wide2 ? {1'b0, LANE[0]} : 2'd0);
      wire [65:0] data_block = ({1'b0, index} < total) ? queue[{1'b0, index}] : fill_block;
      wire        lane_write = (send_align_row | send_data) ? active_mask[lane] : send_train;

      assign lane_writes[lane] = lane_write;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          write[lane] <= 1'b0;
        end else begin
          write[lane] <= lane_write;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          block[lane] <= 66'd0;
        end else begin
          if (lane_write) begin
            if (send_align_row)
              block[lane] <= align_block;
            else if (send_train)
              block[lane] <= train_block[lane];
            else
              block[lane] <= data_block;
          end
        end
      end

      assign tx_write[lane] = write[lane];
      assign tx_block[66 * lane +: 66] = block[lane];
    end
  endgenerate

  // copy of the lane writes for the room check
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      room_write <= 4'b0000;
    end else begin
      room_write <= lane_writes;
    end
  end

  // ALIGN rows: on request in training, after a wake and every 16,384 rows while up
  always @(posedge clk) begin
    if (!rst_n) begin
      align_request <= 1'b0;
      align_due <= 1'b0;
      row_count <= 14'd0;
      row_last <= 1'b0;
      align_pulse <= 1'b0;
    end else begin
      align_pulse <= send_requested_align;

      if (send_align)
        align_request <= 1'b1;
      else if (send_requested_align | link_cut)
        align_request <= 1'b0;

      if (link_cut | link_start | send_due_align)
        align_due <= 1'b0;
      else if ((tx_wake & link_up) | (send_data & row_last))
        align_due <= 1'b1;

      if (link_cut | link_start | send_due_align) begin
        row_count <= 14'd0;
        row_last <= 1'b0;
      end else if (send_data) begin
        row_count <= row_count + 14'd1;
        row_last <= row_count == 14'd16382;
      end
    end
  end

  assign control_take = control_in;
  assign frame_take = frame_in;
  assign align_sent = align_pulse;
  assign busy = (left_count != 3'd0) | align_request;

endmodule
