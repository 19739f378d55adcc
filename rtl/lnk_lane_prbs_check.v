module lnk_lane_prbs_check (
  input             clk,
  input             rst_n,

  input      [65:0] word,
  input      [30:0] previous_bits,
  input             enable,

  output reg        in_step,
  output reg        word_error
);

  // each bit predicted from the bits 28 and 31 before it
  wire [68:0] history = {word[37:0], previous_bits};
  wire [65:0] predicted = history[65:0] ^ history[68:3];
  wire        mismatch = |(word ^ predicted);

  always @(posedge clk) begin
    if (!rst_n) begin
      in_step <= 1'b0;
      word_error <= 1'b0;
    end else begin
      in_step <= enable && !mismatch;
      word_error <= enable && mismatch;
    end
  end

endmodule
