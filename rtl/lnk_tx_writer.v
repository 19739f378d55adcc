module lnk_tx_writer (
  input          clk,
  input          rst_n,
  input          phase,

  input          beat_valid,
  input  [2:0]   beat_dest,
  input  [7:0]   beat_select,
  input          beat_last,
  output         beat_take,

  input  [7:0]   has_credit,
  input  [8:0]   release_line,
  input          slot_free,
  output         room,

  output         write_a,
  output         write_b,
  output [7:0]   write_address,

  output         accept_line,
  output [7:0]   accept_select,

  output         frame_done,
  output [8:0]   frame_line,
  output [6:0]   frame_beats,
  output [2:0]   frame_vl,
  output         in_frame
);

  reg [8:0] next_line;
  reg [7:0] open_line;
  reg       second_beat;
  reg       frame_open;
  reg [2:0] open_vl;
  reg [7:0] open_select;
  reg [8:0] open_start;
  reg [6:0] beat_count;
  reg       line_room;

  // a frame keeps the VL of its first beat
  wire [2:0] vl = frame_open ? open_vl : beat_dest;
  wire [7:0] vl_select = frame_open ? open_select : beat_select;
  wire       credit = (has_credit & vl_select) != 8'd0;

  // beat 0 goes to SRAM A in even cycles, beat 1 to SRAM B in odd cycles
  wire take_first = beat_valid & ~second_beat & ~phase & credit & line_room & (frame_open | slot_free);
  wire take_second = beat_valid & second_beat & phase;
  wire take = take_first | take_second;
  wire last = beat_last | (beat_count == 7'd127);

  wire [8:0] used_lines = next_line - release_line;
  wire       full = used_lines > 9'd255;

  always @(posedge clk) begin
    if (!rst_n) begin
      next_line <= 9'd0;
      open_line <= 8'd0;
      second_beat <= 1'b0;
      frame_open <= 1'b0;
      open_vl <= 3'd0;
      open_select <= 8'd0;
      open_start <= 9'd0;
      beat_count <= 7'd0;
      line_room <= 1'b0;
    end else begin
      line_room <= ~full;

      if (take_first) begin
        next_line <= next_line + 9'd1;
        open_line <= next_line[7:0];
      end

      if (take_first & ~frame_open) begin
        open_vl <= beat_dest;
        open_select <= beat_select;
        open_start <= next_line;
      end

      if (take) begin
        frame_open <= ~last;
        second_beat <= ~second_beat & ~last;
        beat_count <= last ? 7'd0 : beat_count + 7'd1;
      end
    end
  end

  assign beat_take = take;
  assign room = line_room & slot_free;

  assign write_a = take_first;
  assign write_b = take_second;
  assign write_address = take_second ? open_line : next_line[7:0];

  assign accept_line = take_first;
  assign accept_select = vl_select;

  assign frame_done = take & last;
  assign frame_line = frame_open ? open_start : next_line;
  assign frame_beats = beat_count;
  assign frame_vl = vl;
  assign in_frame = frame_open;

endmodule
