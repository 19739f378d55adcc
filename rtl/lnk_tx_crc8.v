module lnk_tx_crc8 (
  input  [55:0] data,
  output [7:0]  crc
);

  // the shared CRC-8 tabulated from unit inputs, so each output bit is one balanced XOR
  wire [7:0] column [0:55];

  genvar k;
  generate
    for (k = 0; k < 56; k = k + 1) begin : g_column
      lnk_crc8 u_crc (
        .data ({55'd0, 1'b1} << k),
        .crc  (column[k])
      );
    end
  endgenerate

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_row
      wire [55:0] row;

      for (k = 0; k < 56; k = k + 1) begin : g_select
        assign row[k] = column[k][j];
      end

      assign crc[j] = ^(data & row);
    end
  endgenerate

endmodule
