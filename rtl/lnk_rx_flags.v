module lnk_rx_flags (
  input            clk,
  input            rst_n,

  input            write,
  input      [2:0] write_vl,
  input      [7:0] write_line,
  input            write_end,
  input            write_odd,

  input     [63:0] read_line,
  output reg [7:0] read_end,
  output reg [7:0] read_odd
);

  // end-of-frame and odd-length flags, one pair per line and VL; each VL's
  // lookup has its own copy of the line (read_line, 8 bits per VL)
  reg [255:0] end_flag [0:7];
  reg [255:0] odd_flag [0:7];

  integer vl;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (vl = 0; vl < 8; vl = vl + 1) begin
        end_flag[vl] <= 256'd0;
        odd_flag[vl] <= 256'd0;
      end
      read_end <= 8'd0;
      read_odd <= 8'd0;
    end else begin
      if (write) begin
        end_flag[write_vl][write_line] <= write_end;
        odd_flag[write_vl][write_line] <= write_odd;
      end
      for (vl = 0; vl < 8; vl = vl + 1) begin
        read_end[vl] <= end_flag[vl][read_line[8 * vl +: 8]];
        read_odd[vl] <= odd_flag[vl][read_line[8 * vl +: 8]];
      end
    end
  end

endmodule
