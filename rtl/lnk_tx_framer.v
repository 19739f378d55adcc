module lnk_tx_framer (
  input          clk,
  input          rst_n,
  input          phase,
  input          link_cut,

  input          send_start,
  input  [7:0]   send_line,
  input  [6:0]   send_beats,
  input  [2:0]   send_vl,
  input  [11:0]  send_seq,
  output         send_ready,
  output         send_end,

  output         read_a,
  output         read_b,
  output [7:0]   read_address,
  input  [127:0] read_data_a,
  input  [127:0] read_data_b,

  output         out_valid,
  output [1:0]   out_count,
  output [65:0]  out_block0,
  output [65:0]  out_block1,
  input          out_take,
  output         idle
);

  localparam STATE_IDLE = 2'd0;
  localparam STATE_DATA = 2'd1;
  localparam STATE_TERMINATE = 2'd2;

  localparam [1:0] HEADER_DATA = 2'b01;
  localparam [1:0] HEADER_CONTROL = 2'b10;

  // the next frame waits here until its START goes out, at the latest beside the TERMINATE before it
  reg         header_valid;
  reg         header_read;
  reg [2:0]   vl;
  reg [11:0]  seq;
  reg [6:0]   header_beats;
  reg [7:0]   header_line;

  reg [1:0]   state;
  reg [6:0]   emit_left;
  reg [7:0]   read_line;
  reg         read_second;
  reg [7:0]   read_left;
  reg [31:0]  crc;

  // SRAM read pipeline: address register, then SRAM output
  reg         address_valid;
  reg         address_b;
  reg         output_valid;
  reg         output_b;

  // beat queue behind the SRAMs, deep enough for every read in flight
  reg [127:0] queue_data [0:3];
  reg [1:0]   queue_write;
  reg [1:0]   queue_read;
  reg [2:0]   queue_count;
  reg [127:0] beat;

  reg         block_valid;
  reg [1:0]   block_count;
  reg [65:0]  block0;
  reg [65:0]  block1;

  // read issue; beat 0 of a line is read from SRAM A in odd cycles, beat 1 from B in even cycles
  wire [2:0] in_flight = queue_count + {2'd0, address_valid} + {2'd0, output_valid};
  wire       read_now = (read_left != 8'd0) & (read_second ^ phase) & (in_flight <= 3'd3);

  // START block; its CRC-8 is registered with the descriptor, so the CRC-32 step starts from flops
  wire [55:0] next_start_payload = {28'd0, send_seq, 5'd0, send_vl, 8'h4B};
  wire [7:0]  next_start_crc;
  reg  [7:0]  start_crc;

  lnk_crc8 u_start_crc (
    .data (next_start_payload),
    .crc  (next_start_crc)
  );

  wire [55:0] start_payload = {28'd0, seq, 5'd0, vl, 8'h4B};
  wire [63:0] start_block = {start_crc, start_payload};
  wire [31:0] start_state;

  lnk_crc32_step u_start_step (
    .state      (32'hFFFFFFFF),
    .data       (start_block),
    .next_state (start_state)
  );

  // data blocks, two a cycle
  wire [31:0]  beat_state;

  lnk_tx_crc32 u_beat_step (
    .state      (crc),
    .data       (beat),
    .next_state (beat_state)
  );

  // TERMINATE block
  wire [55:0] terminate_payload = {16'd0, ~crc, 8'h55};
  wire [7:0]  terminate_crc;

  lnk_crc8 u_terminate_crc (
    .data (terminate_payload),
    .crc  (terminate_crc)
  );

  wire out_free = ~block_valid | out_take;
  wire load_start = (state == STATE_IDLE) & header_valid & out_free;
  wire load_data = (state == STATE_DATA) & out_free & (queue_count != 3'd0);
  wire load_terminate = (state == STATE_TERMINATE) & out_free;
  wire load_both = load_terminate & header_valid;
  wire take_reads = header_valid & ~header_read & (read_left == 8'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_read <= 1'b0;
      vl <= 3'd0;
      seq <= 12'd0;
      start_crc <= 8'd0;
      header_beats <= 7'd0;
      header_line <= 8'd0;
      state <= STATE_IDLE;
      emit_left <= 7'd0;
      read_line <= 8'd0;
      read_second <= 1'b0;
      read_left <= 8'd0;
      crc <= 32'd0;
    end else if (link_cut) begin
      header_valid <= 1'b0;
      state <= STATE_IDLE;
      read_left <= 8'd0;
    end else begin
      if (send_start) begin
        header_valid <= 1'b1;
        header_read <= 1'b0;
        vl <= send_vl;
        seq <= send_seq;
        start_crc <= next_start_crc;
        header_beats <= send_beats;
        header_line <= send_line;
      end else if (load_start | load_both) begin
        header_valid <= 1'b0;
      end

      if (take_reads) begin
        header_read <= 1'b1;
        read_line <= header_line;
        read_second <= 1'b0;
        read_left <= {1'b0, header_beats} + 8'd1;
      end else if (read_now) begin
        read_left <= read_left - 8'd1;
        read_second <= ~read_second;
        if (read_second)
          read_line <= read_line + 8'd1;
      end

      if (load_start | load_both) begin
        state <= STATE_DATA;
        crc <= start_state;
        emit_left <= header_beats;
      end else if (load_terminate) begin
        state <= STATE_IDLE;
      end

      if (load_data) begin
        crc <= beat_state;
        emit_left <= emit_left - 7'd1;
        if (emit_left == 7'd0)
          state <= STATE_TERMINATE;
      end
    end
  end

  // read pipeline and beat queue
  always @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_b <= 1'b0;
      output_valid <= 1'b0;
      output_b <= 1'b0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else if (link_cut) begin
      address_valid <= 1'b0;
      output_valid <= 1'b0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      address_valid <= read_now;
      address_b <= read_second;
      output_valid <= address_valid;
      output_b <= address_b;
      if (output_valid)
        queue_write <= queue_write + 2'd1;
      if (load_data)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'd0, output_valid} - {2'd0, load_data};
    end
  end

  wire [127:0] incoming = output_b ? read_data_b : read_data_a;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
      always @(posedge clk) begin
        if (!rst_n)
          queue_data[entry] <= 128'd0;
        else if (output_valid & (queue_write == entry))
          queue_data[entry] <= incoming;
      end
    end
  endgenerate

  // The head of the queue is kept in a register of its own, so the CRC-32
  // step and the output blocks start from flops. Both candidates are selected
  // ahead of load_data, which comes late from the restripe.
  wire [1:0]   read_after = queue_read + 2'd1;
  wire [127:0] head_stay = (output_valid & (queue_count == 3'd0)) ? incoming : queue_data[queue_read];
  wire [127:0] head_move = (output_valid & (queue_count == 3'd1)) ? incoming : queue_data[read_after];

  always @(posedge clk) begin
    if (!rst_n)
      beat <= 128'd0;
    else
      beat <= load_data ? head_move : head_stay;
  end

  // output register, taken whole by the restripe
  always @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_count <= 2'd0;
      block0 <= 66'd0;
      block1 <= 66'd0;
    end else if (link_cut) begin
      block_valid <= 1'b0;
    end else if (load_start) begin
      block_valid <= 1'b1;
      block_count <= 2'd1;
      block0 <= {start_block, HEADER_CONTROL};
    end else if (load_data) begin
      block_valid <= 1'b1;
      block_count <= 2'd2;
      block0 <= {beat[63:0], HEADER_DATA};
      block1 <= {beat[127:64], HEADER_DATA};
    end else if (load_terminate) begin
      block_valid <= 1'b1;
      block_count <= load_both ? 2'd2 : 2'd1;
      block0 <= {terminate_crc, terminate_payload, HEADER_CONTROL};
      block1 <= {start_block, HEADER_CONTROL};
    end else if (out_take) begin
      block_valid <= 1'b0;
    end
  end

  // the next frame is asked for near the end of the current one's reads, late enough that
  // an ACK passing it is rare, and early enough that its START can go beside the TERMINATE
  assign send_ready = ~header_valid & (read_left <= 8'd4);
  assign send_end = load_terminate;

  assign read_a = read_now & ~read_second;
  assign read_b = read_now & read_second;
  assign read_address = read_line;

  assign out_valid = block_valid;
  assign out_count = block_count;
  assign out_block0 = block0;
  assign out_block1 = block1;
  assign idle = (state == STATE_IDLE) & ~header_valid & ~block_valid;

endmodule
