module lnk_lane_tx_fifo (
  input             core_clk,
  input             core_rst_n,
  input      [65:0] write_block,
  input             write,
  output reg [3:0]  space,

  input             tx_clk,
  input             tx_rst_n,
  output            read_valid,
  output     [65:0] read_block
);

  function [3:0] to_gray;
    input [3:0] binary;
    begin
      to_gray = binary ^ (binary >> 1);
    end
  endfunction

  function [3:0] to_binary;
    input [3:0] gray;
    begin
      to_binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    end
  endfunction

  // pointers and reset state across the clocks
  reg  [3:0]  write_gray;
  reg  [3:0]  read_gray;
  wire        core_running_tx;

  // core side

  wire        tx_running_core;
  wire        core_running_seen;
  wire [3:0]  read_gray_core;

  reg  [3:0]  write_position;
  reg  [3:0]  read_position_core;
  reg  [527:0] storage;

  lnk_sync u_tx_reset_core (
    .clk (core_clk),
    .d   (tx_rst_n),
    .q   (tx_running_core)
  );

  // The tx side's view of the core reset, returned, so that the storage is
  // cleared only once the tx side has stopped reading it.
  lnk_sync u_core_reset_echo (
    .clk (core_clk),
    .d   (core_running_tx),
    .q   (core_running_seen)
  );

  lnk_sync #(.WIDTH(4)) u_read_pointer_core (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  wire       write_allowed = write && (space != 4'd0);
  wire [3:0] write_position_next = write_position + {3'd0, write_allowed};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_position <= 4'd0;
      write_gray <= 4'd0;
      read_position_core <= 4'd0;
      space <= 4'd0;
    end else begin
      write_position <= write_position_next;
      write_gray <= to_gray(write_position_next);
      read_position_core <= to_binary(read_gray_core);
      if (tx_running_core && core_running_seen) begin
        space <= read_position_core - write_position_next + 4'd8;
      end else begin
        space <= 4'd0;
      end
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      always @(posedge core_clk) begin
        if (!core_running_seen) begin
          storage[entry*66 +: 66] <= 66'd0;
        end else if (write_allowed && (write_position[2:0] == entry)) begin
          storage[entry*66 +: 66] <= write_block;
        end
      end
    end
  endgenerate

  // tx side

  wire [3:0] write_gray_tx;

  reg  [3:0] read_position;

  lnk_sync u_core_reset_tx (
    .clk (tx_clk),
    .d   (core_rst_n),
    .q   (core_running_tx)
  );

  lnk_sync #(.WIDTH(4)) u_write_pointer_tx (
    .clk (tx_clk),
    .d   (write_gray),
    .q   (write_gray_tx)
  );

  assign read_valid = core_running_tx && (write_gray_tx != read_gray);
  assign read_block = storage[read_position[2:0]*66 +: 66];

  // The read side keeps reading through a tx reset, so the FIFO drains while
  // the core side, which sees the reset, offers no space.
  always @(posedge tx_clk) begin
    if (!core_running_tx) begin
      read_position <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_valid) begin
      read_position <= read_position + 4'd1;
      read_gray <= to_gray(read_position + 4'd1);
    end
  end

endmodule
