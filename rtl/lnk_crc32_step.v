module lnk_crc32_step (
  input  [31:0] state,
  input  [63:0] data,
  output [31:0] next_state
);

  // reflected Ethernet CRC-32 over one block payload, data bit 0 first
  reg [31:0] value;
  reg        feedback;
  integer    bit_index;

  always @(*) begin
    value = state;
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      feedback = value[0] ^ data[bit_index];
      value = {1'b0, value[31:1]} ^ ({32{feedback}} & 32'hEDB88320);
    end
  end

  assign next_state = value;

endmodule
