module lnk_crc32_step (
  input  [31:0] state,
  input  [63:0] data,
  output [31:0] next_state
);

  // reflected Ethernet CRC-32 over one block payload, data bit 0 first.
  // Each output bit is one XOR over a constant selection of state and data
  // bits, so synthesis builds balanced trees instead of a 64-step chain.
  localparam [31:0] POLY = 32'hEDB88320;

  function [95:0] term_mask;
    input integer out_bit;
    reg [32*96-1:0] bits;
    reg [95:0]      feedback;
    integer         step;
    integer         position;
    begin
      for (position = 0; position < 32; position = position + 1) begin
        bits[position*96 +: 96] = 96'd1 << position;
      end
      for (step = 0; step < 64; step = step + 1) begin
        feedback = bits[0 +: 96] ^ (96'd1 << (32 + step));
        for (position = 0; position < 31; position = position + 1) begin
          bits[position*96 +: 96] = bits[(position+1)*96 +: 96] ^ ({96{POLY[position]}} & feedback);
        end
        bits[31*96 +: 96] = {96{POLY[31]}} & feedback;
      end
      term_mask = bits[out_bit*96 +: 96];
    end
  endfunction

  wire [95:0] inputs = {data, state};

  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : gen_bit
      localparam [95:0] MASK = term_mask(out_bit);
      assign next_state[out_bit] = ^(inputs & MASK);
    end
  endgenerate

endmodule
