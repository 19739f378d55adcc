module lnk_crc8 (
  input  [55:0] data,
  output [7:0]  crc
);

  // x^8 + x^2 + x + 1, data bit 0 first, start 0x00. Each output bit is one
  // XOR over a constant selection of data bits.
  localparam [7:0] POLY = 8'h07;

  function [55:0] term_mask;
    input integer out_bit;
    reg [8*56-1:0] bits;
    reg [55:0]     feedback;
    integer        step;
    integer        position;
    begin
      bits = {8*56{1'b0}};
      for (step = 0; step < 56; step = step + 1) begin
        feedback = bits[7*56 +: 56] ^ (56'd1 << step);
        for (position = 7; position > 0; position = position - 1) begin
          bits[position*56 +: 56] = bits[(position-1)*56 +: 56] ^ ({56{POLY[position]}} & feedback);
        end
        bits[0 +: 56] = feedback;
      end
      term_mask = bits[out_bit*56 +: 56];
    end
  endfunction

  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 8; out_bit = out_bit + 1) begin : gen_bit
      localparam [55:0] MASK = term_mask(out_bit);
      assign crc[out_bit] = ^(data & MASK);
    end
  endgenerate

endmodule
