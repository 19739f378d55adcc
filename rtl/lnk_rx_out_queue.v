module lnk_rx_out_queue (
  input          clk,
  input          rst_n,

  input          write,
  input  [127:0] write_data,
  input  [2:0]   write_vl,
  input          write_last,
  input          write_error,
  output         taken,

  output [127:0] m_axis_tdata,
  output [2:0]   m_axis_tdest,
  output         m_axis_tlast,
  output [0:0]   m_axis_tuser,
  output         m_axis_tvalid,
  input          m_axis_tready
);

  // output register and five entries behind it, which covers the beats that
  // the reader has in flight
  localparam ENTRIES = 5;
  localparam WIDTH = 133;

  reg [WIDTH-1:0] out_entry;
  reg             out_valid;
  reg [WIDTH-1:0] entry [0:ENTRIES-1];
  reg [2:0]       count;
  reg [2:0]       write_slot;
  reg [2:0]       read_slot;

  // Every beat is written into the ring, also one that goes straight to the
  // output register, which then skips its copy. The ring is therefore
  // written without looking at m_axis_tready, which loads only the output
  // register, the read slot and the count.
  wire [WIDTH-1:0] incoming;
  wire [WIDTH-1:0] next_out;
  wire             load_out;
  wire             stored;
  wire             consume;
  wire [2:0]       write_slot_next;
  wire [2:0]       read_slot_next;

  assign incoming = {write_error, write_last, write_vl, write_data};
  assign stored = count != 3'd0;
  assign next_out = stored ? entry[read_slot] : incoming;
  assign taken = out_valid & m_axis_tready;
  assign load_out = ~out_valid | m_axis_tready;
  assign consume = load_out & (stored | write);
  assign write_slot_next = (write_slot == ENTRIES - 1) ? 3'd0 : write_slot + 3'd1;
  assign read_slot_next = (read_slot == ENTRIES - 1) ? 3'd0 : read_slot + 3'd1;

  integer index;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_entry <= {WIDTH{1'b0}};
      out_valid <= 1'b0;
      count <= 3'd0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      for (index = 0; index < ENTRIES; index = index + 1) begin
        entry[index] <= {WIDTH{1'b0}};
      end
    end else begin
      if (load_out) begin
        out_valid <= stored | write;
        out_entry <= next_out;
      end

      for (index = 0; index < ENTRIES; index = index + 1) begin
        if (write && write_slot == index[2:0]) begin
          entry[index] <= incoming;
        end
      end
      if (write) begin
        write_slot <= write_slot_next;
      end
      if (consume) begin
        read_slot <= read_slot_next;
      end
      count <= count + {2'd0, write} - {2'd0, consume};
    end
  end

  assign m_axis_tdata = out_entry[127:0];
  assign m_axis_tdest = out_entry[130:128];
  assign m_axis_tlast = out_entry[131];
  assign m_axis_tuser = out_entry[132];
  assign m_axis_tvalid = out_valid;

endmodule
