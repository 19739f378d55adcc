module lnk_rx_special (
  input  [9:0] block,
  output        special
);

  // blocks that raise an event in the parser, whatever their CRC-8
  wire       control;
  wire [7:0] block_type;

  assign control = block[1:0] == 2'b10;
  assign block_type = block[9:2];
  assign special = control && (block_type == 8'h33 || block_type == 8'h4B || block_type == 8'h55 || block_type == 8'h66 || block_type == 8'h78 || block_type == 8'h87 || block_type == 8'hFF);

endmodule
