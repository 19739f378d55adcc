module lnk_lane_rx_front (
  input             clk,
  input             rst_n,

  input      [65:0] serdes_data,
  output reg [65:0] word,
  output reg [65:0] previous_word,

  output     [65:0] block,
  output            write_request,
  output reg        locked,

  output reg        header_error,
  output reg        lock_loss,
  output reg        skip_deleted
);

  localparam [65:0] ERROR_BLOCK = {56'd0, 8'hFF, 2'b10};

  reg [6:0]  shift;
  reg [5:0]  good_count;
  reg [5:0]  window_count;
  reg [3:0]  bad_count;
  reg [57:0] descrambler_state;

  // slip shifter
  // The shift runs from 1 to 66, so the block always ends in the newest word
  // and is written one edge after that word is sampled.
  wire [131:0] window = {word, previous_word};
  wire [65:0]  aligned = window[{1'b0, shift} +: 66];

  wire [1:0] header = aligned[1:0];
  wire       header_valid = header[0] ^ header[1];

  // descrambler x^58 + x^39 + 1
  wire [82:0]  history = {aligned[26:2], descrambler_state};
  wire [63:0]  payload = aligned[65:2] ^ history[82:19] ^ history[63:0];

  // A SKIP is deleted by its descrambled type, or by its raw bits when it
  // arrives unscrambled: the first unscrambled SKIP of a transmit reset
  // descrambles with the scrambled bits before it, so its type alone would
  // be a random value on each lane.
  localparam [63:0] SKIP_PAYLOAD = {56'd0, 8'h1E};
  wire skip = (header == 2'b10) && ((payload[7:0] == 8'h1E) || (aligned[65:2] == SKIP_PAYLOAD));
  wire lose_lock = !header_valid && (bad_count == 4'd15);
  wire [6:0] shift_slipped = (shift == 7'd66) ? 7'd1 : shift + 7'd1;

  assign block = header_valid ? {payload, header} : ERROR_BLOCK;
  assign write_request = locked && !skip;

  // input register
  always @(posedge clk) begin
    if (!rst_n) begin
      word <= 66'd0;
      previous_word <= 66'd0;
    end else begin
      word <= serdes_data;
      previous_word <= word;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      descrambler_state <= 58'd0;
    end else begin
      descrambler_state <= aligned[65:8];
    end
  end

  // block lock
  always @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      shift <= 7'd66;
      good_count <= 6'd0;
      window_count <= 6'd0;
      bad_count <= 4'd0;
    end else if (!locked) begin
      window_count <= 6'd0;
      bad_count <= 4'd0;
      if (header_valid) begin
        good_count <= good_count + 6'd1;
        if (good_count == 6'd63) begin
          locked <= 1'b1;
        end
      end else begin
        good_count <= 6'd0;
        shift <= shift_slipped;
      end
    end else begin
      window_count <= window_count + 6'd1;
      if (lose_lock) begin
        locked <= 1'b0;
        good_count <= 6'd0;
        shift <= shift_slipped;
      end else if (window_count == 6'd63) begin
        bad_count <= 4'd0;
      end else if (!header_valid) begin
        bad_count <= bad_count + 4'd1;
      end
    end
  end

  // counter events
  always @(posedge clk) begin
    if (!rst_n) begin
      header_error <= 1'b0;
      lock_loss <= 1'b0;
      skip_deleted <= 1'b0;
    end else begin
      header_error <= locked && !header_valid;
      lock_loss <= locked && lose_lock;
      skip_deleted <= locked && skip;
    end
  end

endmodule
