module lnk_ring_top (
  input         clk,
  input         rst_n,
  input         core_rst_n,

  input  [15:0] ring_in_data,
  input         ring_in_valid,
  output [15:0] ring_out_data,
  output        ring_out_valid,

  output [3:0]  lane_allow,
  output        retrain_toggle,
  output        access_toggle,
  output        snap_request,
  input         snap_ack,
  input  [15:0] snap_status,
  input  [15:0] snap_retrain_count,
  input  [15:0] snap_crc_error_count,
  input  [15:0] snap_nak_count,
  input  [15:0] snap_rewind_count
);

  wire [11:0] address;
  wire        write_strobe;
  // LINK_CONTROL stores bits [4:0] of a write
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [15:0] read_data;

  lnk_ring_stage u_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_data      (ring_in_data),
    .in_valid     (ring_in_valid),
    .out_data     (ring_out_data),
    .out_valid    (ring_out_valid),
    .address      (address),
    .write_strobe (write_strobe),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // registers
  reg [3:0]  lane_allow_reg;
  reg        retrain_toggle_reg;
  reg        access_toggle_reg;
  reg        out_valid_last;
  reg        snap_request_reg;
  reg [15:0] link_status;
  reg [15:0] retrain_count;
  reg [15:0] crc_error_count;
  reg [15:0] nak_count;
  reg [15:0] rewind_count;

  always @(*) begin
    case (address)
      12'h000: read_data = link_status;
      12'h001: read_data = {12'h000, lane_allow_reg};
      12'h002: read_data = retrain_count;
      12'h003: read_data = crc_error_count;
      12'h004: read_data = nak_count;
      12'h005: read_data = rewind_count;
      default: read_data = 16'h0000;
    endcase
  end

  // A command word leaves this node with hop count 7 only if this node
  // served it, so that word marks every access, reads included.
  wire served;
  wire snap_ack_synced;

  assign served = ring_out_valid && !out_valid_last && ring_out_data[14:12] == 3'd7;

  lnk_sync u_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_synced)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_allow_reg <= 4'hf;
      out_valid_last <= 1'b0;
      snap_request_reg <= 1'b0;
      link_status <= 16'h0000;
      retrain_count <= 16'h0000;
      crc_error_count <= 16'h0000;
      nak_count <= 16'h0000;
      rewind_count <= 16'h0000;
    end else begin
      out_valid_last <= ring_out_valid;

      if (write_strobe && address == 12'h001) begin
        lane_allow_reg <= write_data[3:0];
      end

      // snapshot handshake, restarted as soon as each copy is taken
      if (snap_ack_synced == snap_request_reg) begin
        snap_request_reg <= ~snap_request_reg;
        link_status <= snap_status;
        retrain_count <= snap_retrain_count;
        crc_error_count <= snap_crc_error_count;
        nak_count <= snap_nak_count;
        rewind_count <= snap_rewind_count;
      end
    end
  end

  // toggles toward the link controller
  // The core reset clears both ends of each toggle, and the ring reset leaves
  // them alone. A ring reset that cleared only this end would turn the last
  // retrain write into a new one.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      retrain_toggle_reg <= 1'b0;
      access_toggle_reg <= 1'b0;
    end else begin
      if (write_strobe && address == 12'h001 && write_data[4]) begin
        retrain_toggle_reg <= ~retrain_toggle_reg;
      end
      if (served) begin
        access_toggle_reg <= ~access_toggle_reg;
      end
    end
  end

  assign lane_allow = lane_allow_reg;
  assign retrain_toggle = retrain_toggle_reg;
  assign access_toggle = access_toggle_reg;
  assign snap_request = snap_request_reg;

endmodule
