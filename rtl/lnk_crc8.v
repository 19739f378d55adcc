module lnk_crc8 (
  input  [55:0] data,
  output [7:0]  crc
);

  // x^8 + x^2 + x + 1, data bit 0 first, start 0x00
  reg [7:0] state;
  reg       feedback;
  integer   bit_index;

  always @(*) begin
    state = 8'h00;
    for (bit_index = 0; bit_index < 56; bit_index = bit_index + 1) begin
      feedback = state[7] ^ data[bit_index];
      state = {state[6:0], 1'b0} ^ ({8{feedback}} & 8'h07);
    end
  end

  assign crc = state;

endmodule
