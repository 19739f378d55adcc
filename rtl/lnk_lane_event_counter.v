module lnk_lane_event_counter (
  input             clk,
  input             rst_n,
  input             event_pulse,
  output reg [15:0] count_gray
);

  reg  [15:0] count;
  wire [15:0] count_next = count + {15'd0, event_pulse};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
      count_gray <= 16'd0;
    end else begin
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
