module lnk_rx_flags (
  input            clk,
  input            rst_n,

  input            write,
  input      [2:0] write_vl,
  input      [7:0] write_line,
  input            write_end,
  input            write_odd,

  input      [2:0] read_vl,
  input      [7:0] read_line,
  output reg       read_end,
  output reg       read_odd
);

  // end-of-frame and odd-length flags, one pair per line and VL
  reg [255:0] end_flag [0:7];
  reg [255:0] odd_flag [0:7];

  integer vl;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (vl = 0; vl < 8; vl = vl + 1) begin
        end_flag[vl] <= 256'd0;
        odd_flag[vl] <= 256'd0;
      end
      read_end <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      if (write) begin
        end_flag[write_vl][write_line] <= write_end;
        odd_flag[write_vl][write_line] <= write_odd;
      end
      read_end <= end_flag[read_vl][read_line];
      read_odd <= odd_flag[read_vl][read_line];
    end
  end

endmodule
