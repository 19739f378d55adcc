module lnk_rx_writer (
  input          clk,
  input          rst_n,

  input          phase,
  input          beat_valid,
  input  [2:0]   event_vl,
  input  [7:0]   beat_line,
  input          beat_index,
  input  [127:0] beat_data,

  output         write_valid,
  output [2:0]   write_vl,
  output [7:0]   write_line,
  output [127:0] write_data,
  output         skid_busy
);

  // The writer owns SRAM A in the next cycle while phase is 1 now. A beat for
  // the other SRAM waits one cycle here. A beat that follows a waiting one in
  // the next cycle is for the other SRAM too, so one entry is enough.
  reg         skid_valid;
  reg [2:0]   skid_vl;
  reg [7:0]   skid_line;
  reg [127:0] skid_data;

  wire direct;

  assign direct = beat_valid & ~skid_valid & (beat_index == ~phase);

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_vl <= 3'd0;
      skid_line <= 8'd0;
      skid_data <= 128'd0;
    end else begin
      skid_valid <= beat_valid & ~direct;
      skid_vl <= event_vl;
      skid_line <= beat_line;
      skid_data <= beat_data;
    end
  end

  assign write_valid = skid_valid | direct;
  assign write_vl = skid_valid ? skid_vl : event_vl;
  assign write_line = skid_valid ? skid_line : beat_line;
  assign write_data = skid_valid ? skid_data : beat_data;
  assign skid_busy = skid_valid;

endmodule
