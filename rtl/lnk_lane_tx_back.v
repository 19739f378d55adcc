module lnk_lane_tx_back (
  input             clk,
  input             rst_n,
  input             read_valid,
  input      [65:0] read_block,
  input             prbs_enable,
  output reg [65:0] serdes_data
);

  localparam [65:0] SKIP_BLOCK = {56'd0, 8'h1E, 2'b10};

  reg [57:0]  scrambler_state;
  reg [30:0]  prbs_state;
  reg [121:0] scrambled;
  reg [96:0]  prbs_sequence;
  integer     bit_index;

  wire [65:0] block = read_valid ? read_block : SKIP_BLOCK;

  // scrambler x^58 + x^39 + 1, bits 58 and up are this block's
  always @(*) begin
    scrambled = {64'd0, scrambler_state};
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      scrambled[58 + bit_index] = block[2 + bit_index] ^ scrambled[19 + bit_index] ^ scrambled[bit_index];
    end
  end

  // PRBS31 x^31 + x^28 + 1, bits 31 and up are this word's
  always @(*) begin
    prbs_sequence = {66'd0, prbs_state};
    for (bit_index = 0; bit_index < 66; bit_index = bit_index + 1) begin
      prbs_sequence[31 + bit_index] = prbs_sequence[bit_index] ^ prbs_sequence[3 + bit_index];
    end
  end

  // The output resets to an unscrambled SKIP. The partner keeps block lock
  // through a transmit reset and deletes these words as SKIP blocks. The
  // scrambler state resets to the last 58 payload bits of that block (all
  // zero), the bits the partner's descrambler then holds, so the first
  // scrambled block after the reset descrambles whole.
  always @(posedge clk) begin
    if (!rst_n) begin
      serdes_data <= SKIP_BLOCK;
      scrambler_state <= SKIP_BLOCK[65:8];
      prbs_state <= {31{1'b1}};
    end else begin
      scrambler_state <= scrambled[121:64];
      if (prbs_enable) begin
        serdes_data <= prbs_sequence[96:31];
        prbs_state <= prbs_sequence[96:66];
      end else begin
        serdes_data <= {scrambled[121:58], block[1:0]};
      end
    end
  end

endmodule
