module lnk_tx_input (
  input          clk,
  input          rst_n,

  input  [127:0] s_axis_tdata,
  input  [2:0]   s_axis_tdest,
  input          s_axis_tlast,
  input          s_axis_tvalid,
  output         s_axis_tready,
  input          tready_hold,
  input          link_up,
  input          room,

  output         beat_valid,
  output [127:0] beat_data,
  output [2:0]   beat_dest,
  output [7:0]   beat_select,
  output         beat_last,
  input          beat_take,
  output         busy
);

  reg  [127:0] entry_data [0:1];
  reg  [2:0]   entry_dest [0:1];
  reg  [7:0]   entry_select [0:1];
  reg  [1:0]   entry_last;
  reg          write_pointer;
  reg          read_pointer;
  reg  [1:0]   count;
  reg          ready;

  wire push = s_axis_tvalid & s_axis_tready;
  wire pop = beat_take;

  reg [1:0] count_next;

  always @(*) begin
    count_next = count;
    if (push & ~pop)
      count_next = count + 2'd1;
    if (pop & ~push)
      count_next = count - 2'd1;
  end

  // tready is a flop, so it looks at the occupancy after this cycle only
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      ready <= link_up & room & (count_next != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_data[0] <= 128'd0;
      entry_data[1] <= 128'd0;
      entry_dest[0] <= 3'd0;
      entry_dest[1] <= 3'd0;
      entry_select[0] <= 8'd0;
      entry_select[1] <= 8'd0;
      entry_last <= 2'b00;
    end else if (push) begin
      entry_data[write_pointer] <= s_axis_tdata;
      entry_dest[write_pointer] <= s_axis_tdest;
      entry_select[write_pointer] <= 8'd1 << s_axis_tdest;
      entry_last[write_pointer] <= s_axis_tlast;
    end
  end

  assign s_axis_tready = ready & ~tready_hold;

  assign beat_valid = count != 2'd0;
  assign beat_data = entry_data[read_pointer];
  assign beat_dest = entry_dest[read_pointer];
  assign beat_select = entry_select[read_pointer];
  assign beat_last = entry_last[read_pointer];
  assign busy = beat_valid;

endmodule
