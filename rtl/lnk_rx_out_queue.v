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

  wire [WIDTH-1:0] incoming;
  wire             load_out;
  wire             from_queue;
  wire             straight;
  wire             enqueue;
  wire [2:0]       kept;

  assign incoming = {write_error, write_last, write_vl, write_data};
  assign taken = out_valid & m_axis_tready;
  assign load_out = ~out_valid | m_axis_tready;
  assign from_queue = load_out & (count != 3'd0);
  assign straight = load_out & (count == 3'd0) & write;
  assign enqueue = write & ~straight;
  assign kept = count - {2'd0, from_queue};

  integer index;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_entry <= {WIDTH{1'b0}};
      out_valid <= 1'b0;
      count <= 3'd0;
      for (index = 0; index < ENTRIES; index = index + 1) begin
        entry[index] <= {WIDTH{1'b0}};
      end
    end else begin
      if (load_out) begin
        out_valid <= from_queue | straight;
      end
      if (from_queue) begin
        out_entry <= entry[0];
      end else if (straight) begin
        out_entry <= incoming;
      end

      count <= kept + {2'd0, enqueue};
      for (index = 0; index < ENTRIES; index = index + 1) begin
        if (from_queue && index < ENTRIES - 1) begin
          entry[index] <= entry[index + 1];
        end
        if (enqueue && kept == index[2:0]) begin
          entry[index] <= incoming;
        end
      end
    end
  end

  assign m_axis_tdata = out_entry[127:0];
  assign m_axis_tdest = out_entry[130:128];
  assign m_axis_tlast = out_entry[131];
  assign m_axis_tuser = out_entry[132];
  assign m_axis_tvalid = out_valid;

endmodule
