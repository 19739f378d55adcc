module lnk_rx_decode (
  input             clk,
  input             rst_n,

  input      [65:0] block0,
  input      [65:0] block1,
  input             take0,
  input             take1,

  output reg        data0,
  output reg [63:0] payload0,
  output reg [63:0] payload1,
  output reg        pre1,
  output reg        post1,
  output reg        is_start,
  output reg        is_terminate,
  output reg        is_error,
  output reg        is_ack,
  output reg        is_nak,
  output reg        is_credit,
  output reg        is_train,
  output reg [19:0] field,
  output reg        crc_reset,
  output reg        crc_one,
  output reg        crc_two,
  output reg        crc_first,
  output reg [31:0] crc_term0,
  output reg [31:0] crc_term1,
  output reg [31:0] crc_term01,
  output reg [31:0] crc_target,
  output reg        crc_target_shift,
  output reg        busy
);

  // block kinds
  wire [63:0] p0;
  wire [63:0] p1;
  wire        control0;
  wire        control1;
  wire [7:0]  crc8_0;
  wire [7:0]  crc8_1;
  wire        good0;
  wire        good1;

  assign p0 = block0[65:2];
  assign p1 = block1[65:2];
  assign control0 = take0 && block0[1:0] == 2'b10;
  assign control1 = take1 && block1[1:0] == 2'b10;

  lnk_crc8 u_crc8_0 (
    .data (p0[55:0]),
    .crc  (crc8_0)
  );

  lnk_crc8 u_crc8_1 (
    .data (p1[55:0]),
    .crc  (crc8_1)
  );

  assign good0 = control0 && crc8_0 == p0[63:56];
  assign good1 = control1 && crc8_1 == p1[63:56];

  wire data0_next;
  wire data1_next;
  wire start0;
  wire start1;
  wire term0;
  wire term1;
  wire error0;
  wire error1;
  wire ack0;
  wire ack1;
  wire nak0;
  wire nak1;
  wire credit0;
  wire credit1;
  wire train0;
  wire train1;
  wire event1;

  assign data0_next = take0 && block0[1:0] == 2'b01;
  assign data1_next = take1 && block1[1:0] == 2'b01;
  assign start0 = good0 && p0[7:0] == 8'h4B;
  assign start1 = good1 && p1[7:0] == 8'h4B;
  assign term0 = good0 && p0[7:0] == 8'h55;
  assign term1 = good1 && p1[7:0] == 8'h55;
  assign error0 = control0 && p0[7:0] == 8'hFF;
  assign error1 = control1 && p1[7:0] == 8'hFF;
  assign ack0 = good0 && p0[7:0] == 8'h66;
  assign ack1 = good1 && p1[7:0] == 8'h66;
  assign nak0 = good0 && p0[7:0] == 8'h78;
  assign nak1 = good1 && p1[7:0] == 8'h78;
  assign credit0 = good0 && p0[7:0] == 8'h87;
  assign credit1 = good1 && p1[7:0] == 8'h87;
  assign train0 = good0 && p0[7:0] == 8'h33;
  assign train1 = good1 && p1[7:0] == 8'h33;
  assign event1 = start1 | term1 | error1 | ack1 | nak1 | credit1 | train1;

  // data block in b1 ahead of a START, TERMINATE or ERROR, and one behind
  // such a block in b0
  wire frame_event;

  assign frame_event = start0 | start1 | term0 | term1 | error0 | error1;

  // The CRC-32 step is linear, so a step from state s over block p equals
  // the step from s over zeros XOR the step from zero over p. The terms from
  // zero are formed here, and the parser adds its state stepped once or
  // twice. The parser picks the term, which keeps the CRC-8 check off this
  // path.
  wire [31:0] term_p0;
  wire [31:0] term_p1;
  wire [31:0] term_pair;
  wire        include0;
  wire        include1;

  lnk_crc32_step u_term_p0 (
    .state      (32'h00000000),
    .data       (p0),
    .next_state (term_p0)
  );

  lnk_crc32_step u_term_p1 (
    .state      (32'h00000000),
    .data       (p1),
    .next_state (term_p1)
  );

  lnk_crc32_step u_term_pair (
    .state      (term_p0),
    .data       (p1),
    .next_state (term_pair)
  );

  // a START restarts the CRC, so a block ahead of a START in b1 drops out
  wire term_type0;

  assign term_type0 = control0 && p0[7:0] == 8'h55;
  assign include0 = (data0_next | start0) & ~start1;
  assign include1 = data1_next | start1;

  // START goes to the parser's frame checks and to its CRC-32 restart, and
  // the two flops are kept apart so that the CRC's 64 selects do not load
  // the sequence check.
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      is_start <= 1'b0;
      crc_reset <= 1'b0;
    end else begin
      is_start <= start0 | start1;
      crc_reset <= start0 | start1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      data0 <= 1'b0;
      payload0 <= 64'd0;
      payload1 <= 64'd0;
      pre1 <= 1'b0;
      post1 <= 1'b0;
      is_terminate <= 1'b0;
      is_error <= 1'b0;
      is_ack <= 1'b0;
      is_nak <= 1'b0;
      is_credit <= 1'b0;
      is_train <= 1'b0;
      field <= 20'd0;
      crc_one <= 1'b0;
      crc_two <= 1'b0;
      crc_first <= 1'b0;
      crc_term0 <= 32'd0;
      crc_term1 <= 32'd0;
      crc_term01 <= 32'd0;
      crc_target <= 32'd0;
      crc_target_shift <= 1'b0;
      busy <= 1'b0;
    end else begin
      data0 <= data0_next;
      payload0 <= p0;
      payload1 <= p1;
      pre1 <= data1_next & ~frame_event;
      post1 <= data1_next & frame_event & ~event1;
      is_terminate <= term0 | term1;
      is_error <= error0 | error1;
      is_ack <= ack0 | ack1;
      is_nak <= nak0 | nak1;
      is_credit <= credit0 | credit1;
      is_train <= train0 | train1;
      field <= event1 ? p1[27:8] : p0[27:8];
      crc_one <= include0 ^ include1;
      crc_two <= include0 & include1;
      crc_first <= include0;
      crc_term0 <= term_p0;
      crc_term1 <= term_p1;
      crc_term01 <= term_pair;
      busy <= take0;

      // TERMINATE compare value. Behind a data block in the same pair the
      // parser compares its state stepped once, so that block's term is
      // folded in here.
      if (term_type0) begin
        crc_target <= ~p0[39:8];
        crc_target_shift <= 1'b0;
      end else if (data0_next) begin
        crc_target <= term_p0 ^ ~p1[39:8];
        crc_target_shift <= 1'b1;
      end else begin
        crc_target <= ~p1[39:8];
        crc_target_shift <= 1'b0;
      end
    end
  end

endmodule
