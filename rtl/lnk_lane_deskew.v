module lnk_lane_deskew #(
  parameter DEPTH = 24
) (
  input             rx_clk,
  input             rx_rst_n,
  input             write_request,
  input      [65:0] write_block,
  input             lane_enable,
  output reg        rx_pending,

  input             core_clk,
  input             core_rst_n,
  output reg [65:0] head_block,
  output reg [1:0]  head_count,
  input             pop
);

  // Positions run from OFFSET to LAST, centred in a reflected Gray sequence,
  // so the wrap from LAST to OFFSET changes only the top bit of the Gray code.
  localparam POINTER_WIDTH = (2 * DEPTH > 64) ? 7 : (2 * DEPTH > 32) ? 6 : (2 * DEPTH > 16) ? 5 : 4;
  localparam integer OFFSET_VALUE = (1 << (POINTER_WIDTH - 1)) - DEPTH;
  localparam integer LAST_VALUE = OFFSET_VALUE + 2 * DEPTH - 1;
  localparam integer WRAPPED_FULL_VALUE = (1 << POINTER_WIDTH) - DEPTH;
  localparam [POINTER_WIDTH-1:0] OFFSET = OFFSET_VALUE[POINTER_WIDTH-1:0];
  localparam [POINTER_WIDTH-1:0] LAST = LAST_VALUE[POINTER_WIDTH-1:0];
  localparam [POINTER_WIDTH-1:0] FULL = DEPTH[POINTER_WIDTH-1:0];
  localparam [POINTER_WIDTH-1:0] WRAPPED_FULL = WRAPPED_FULL_VALUE[POINTER_WIDTH-1:0];

  function [POINTER_WIDTH-1:0] advance;
    input [POINTER_WIDTH-1:0] position;
    begin
      advance = (position == LAST) ? OFFSET : position + 1'b1;
    end
  endfunction

  function [POINTER_WIDTH-1:0] to_gray;
    input [POINTER_WIDTH-1:0] binary;
    begin
      to_gray = binary ^ (binary >> 1);
    end
  endfunction

  function [POINTER_WIDTH-1:0] to_binary;
    input [POINTER_WIDTH-1:0] gray;
    integer bit_index;
    begin
      to_binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
      for (bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index = bit_index - 1) begin
        to_binary[bit_index] = to_binary[bit_index + 1] ^ gray[bit_index];
      end
    end
  endfunction

  // pointers and handshake across the clocks
  reg  [POINTER_WIDTH-1:0] write_gray;
  reg  [POINTER_WIDTH-1:0] read_gray;
  reg                      discard_request;
  reg                      discard_ack;

  // rx side

  wire                     core_running_rx;
  wire [POINTER_WIDTH-1:0] read_gray_rx;
  wire                     discard_ack_rx;

  reg  [POINTER_WIDTH-1:0] write_position;
  reg  [DEPTH-1:0]         write_select;
  reg  [DEPTH*66-1:0]      storage;

  lnk_sync u_core_reset_rx (
    .clk (rx_clk),
    .d   (core_rst_n),
    .q   (core_running_rx)
  );

  lnk_sync #(.WIDTH(POINTER_WIDTH)) u_read_pointer_rx (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  lnk_sync u_discard_ack_rx (
    .clk (rx_clk),
    .d   (discard_ack),
    .q   (discard_ack_rx)
  );

  // The synchronized read pointer is converted without a register, because
  // every rx_clk cycle on the way back to the write side costs an entry of skew.
  wire [POINTER_WIDTH-1:0] read_position_rx = core_running_rx ? to_binary(read_gray_rx) : OFFSET;
  wire [POINTER_WIDTH:0]   fill = {1'b0, write_position} - {1'b0, read_position_rx};
  wire                     full = fill[POINTER_WIDTH] ? (fill[POINTER_WIDTH-1:0] == WRAPPED_FULL) : (fill[POINTER_WIDTH-1:0] == FULL);
  wire                     empty = (write_position == read_position_rx);
  wire                     write_allowed = write_request && lane_enable && core_running_rx && !discard_request && !discard_ack_rx && !full;
  wire [POINTER_WIDTH-1:0] write_position_next = advance(write_position);

  // The write pointer and the storage are cleared only by the core reset.
  // An rx reset instead asks the core side to drain the buffer, which also
  // works while the lane's core clock is stopped.
  always @(posedge rx_clk) begin
    if (!core_running_rx) begin
      write_position <= OFFSET;
      write_gray <= to_gray(OFFSET);
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else begin
      if (write_allowed) begin
        write_position <= write_position_next;
        write_gray <= to_gray(write_position_next);
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      always @(posedge rx_clk) begin
        if (!core_running_rx) begin
          storage[entry*66 +: 66] <= 66'd0;
        end else if (write_allowed && write_select[entry]) begin
          storage[entry*66 +: 66] <= write_block;
        end
      end
    end
  endgenerate

  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      discard_request <= 1'b1;
      rx_pending <= 1'b0;
    end else begin
      if (discard_ack_rx) begin
        discard_request <= 1'b0;
      end
      rx_pending <= lane_enable && (write_allowed || !empty);
    end
  end

  // core side

  wire [POINTER_WIDTH-1:0] write_gray_core;
  wire                     discard_request_core;

  reg  [POINTER_WIDTH-1:0] read_position;
  reg  [POINTER_WIDTH-1:0] read_position_1;
  reg  [POINTER_WIDTH-1:0] read_position_2;
  reg  [DEPTH-1:0]         fetch_select;
  reg                      head_valid;
  reg                      discard_active;
  reg                      discard_settled;
  reg  [65:0]              fetch_block;
  integer                  fetch_index;

  lnk_sync #(.WIDTH(POINTER_WIDTH)) u_write_pointer_core (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  lnk_sync u_discard_request_core (
    .clk (core_clk),
    .d   (discard_request),
    .q   (discard_request_core)
  );

  // stored blocks behind the head, up to three
  // The synchronized Gray pointer is compared with the read positions in Gray
  // code, which saves the register of a binary conversion on the credit path.
  wire at_0 = (write_gray_core == to_gray(read_position));
  wire at_1 = (write_gray_core == to_gray(read_position_1));
  wire at_2 = (write_gray_core == to_gray(read_position_2));

  // The read pointer moves when a block is fetched into the head register, not
  // when it is popped, which frees its entry one block earlier for an early lane.
  wire       pop_taken = discard_active ? head_valid : (pop && (head_count != 2'd0));
  wire       head_kept = head_valid && !pop_taken;
  wire       fetch = !at_0 && !head_kept;
  wire [1:0] count_stored = at_0 ? 2'd0 : at_1 ? 2'd1 : at_2 ? 2'd2 : 2'd3;
  wire [1:0] count_with_head = at_0 ? 2'd1 : at_1 ? 2'd2 : 2'd3;

  // head fetch mux, one-hot select
  always @(*) begin
    fetch_block = 66'd0;
    for (fetch_index = 0; fetch_index < DEPTH; fetch_index = fetch_index + 1) begin
      fetch_block = fetch_block | ({66{fetch_select[fetch_index]}} & storage[fetch_index*66 +: 66]);
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_position <= OFFSET;
      read_position_1 <= OFFSET + 1;
      read_position_2 <= OFFSET + 2;
      read_gray <= to_gray(OFFSET);
      fetch_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      head_valid <= 1'b0;
      head_block <= 66'd0;
      head_count <= 2'd0;
    end else begin
      if (fetch) begin
        read_position <= read_position_1;
        read_position_1 <= read_position_2;
        read_position_2 <= advance(read_position_2);
        read_gray <= to_gray(read_position_1);
        fetch_select <= {fetch_select[DEPTH-2:0], fetch_select[DEPTH-1]};
        head_block <= fetch_block;
      end
      head_valid <= fetch || head_kept;
      if (discard_active) begin
        head_count <= 2'd0;
      end else if (head_kept) begin
        head_count <= count_with_head;
      end else begin
        head_count <= count_stored;
      end
    end
  end

  // drain handshake
  // The acknowledge waits until the request has been seen for two cycles and
  // the buffer and head register are empty, so that a write crossing with the
  // request is drained too.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      discard_active <= 1'b0;
      discard_settled <= 1'b0;
      discard_ack <= 1'b0;
    end else begin
      discard_active <= discard_request_core;
      discard_settled <= discard_active;
      discard_ack <= discard_settled && at_0 && !head_valid;
    end
  end

endmodule
