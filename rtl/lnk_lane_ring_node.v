module lnk_lane_ring_node (
  input             clk,
  input             rst_n,

  input      [15:0] in_data,
  input             in_valid,
  output     [15:0] out_data,
  output            out_valid,

  input             locked,
  input             prbs_in_step,
  input      [15:0] header_error_gray,
  input      [15:0] lock_loss_gray,
  input      [15:0] skip_gray,
  input      [15:0] prbs_error_gray,

  output reg [1:0]  control
);

  function [15:0] to_binary;
    input [15:0] gray;
    integer bit_index;
    begin
      to_binary[15] = gray[15];
      for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1) begin
        to_binary[bit_index] = to_binary[bit_index + 1] ^ gray[bit_index];
      end
    end
  endfunction

  wire [11:0] address;
  wire        write_strobe;
  wire [15:0] write_data;
  reg  [15:0] read_data;

  wire        locked_ring;
  wire        prbs_in_step_ring;
  wire [15:0] header_error_ring;
  wire [15:0] lock_loss_ring;
  wire [15:0] skip_ring;
  wire [15:0] prbs_error_ring;

  // status from rx_clk, counters in Gray code
  lnk_sync #(.WIDTH(66)) u_status_sync (
    .clk (clk),
    .d   ({prbs_error_gray, skip_gray, lock_loss_gray, header_error_gray, prbs_in_step, locked}),
    .q   ({prbs_error_ring, skip_ring, lock_loss_ring, header_error_ring, prbs_in_step_ring, locked_ring})
  );

  lnk_ring_stage u_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .address      (address),
    .write_strobe (write_strobe),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  always @(*) begin
    case (address)
      12'h000: read_data = {14'd0, prbs_in_step_ring, locked_ring};
      12'h001: read_data = {14'd0, control};
      12'h002: read_data = to_binary(header_error_ring);
      12'h003: read_data = to_binary(lock_loss_ring);
      12'h004: read_data = to_binary(skip_ring);
      12'h005: read_data = to_binary(prbs_error_ring);
      default: read_data = 16'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b00;
    end else if (write_strobe && (address == 12'h001)) begin
      control <= write_data[1:0];
    end
  end

endmodule
