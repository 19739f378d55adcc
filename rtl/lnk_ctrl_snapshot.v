module lnk_ctrl_snapshot (
  input             clk,
  input             rst_n,

  input             request,
  output reg        ack,

  input      [15:0] status,
  input      [15:0] retrain_count,
  input      [15:0] crc_error_count,
  input      [15:0] nak_count,
  input      [15:0] rewind_count,

  output reg [15:0] held_status,
  output reg [15:0] held_retrain_count,
  output reg [15:0] held_crc_error_count,
  output reg [15:0] held_nak_count,
  output reg [15:0] held_rewind_count
);

  // the held values change only in the cycle that flips ack, and the ring
  // reads them only once it has seen that flip, so they cross without sync
  always @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      held_status <= 16'h0000;
      held_retrain_count <= 16'h0000;
      held_crc_error_count <= 16'h0000;
      held_nak_count <= 16'h0000;
      held_rewind_count <= 16'h0000;
    end else if (request != ack) begin
      ack <= request;
      held_status <= status;
      held_retrain_count <= retrain_count;
      held_crc_error_count <= crc_error_count;
      held_nak_count <= nak_count;
      held_rewind_count <= rewind_count;
    end
  end

endmodule
