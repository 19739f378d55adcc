module lnk_rx_reader (
  input             clk,
  input             rst_n,

  input             phase,
  input             rebase,

  input             beat_valid,
  input             beat_index,
  input      [2:0]  event_vl,
  input      [8:0]  beat_line,
  input             end_valid,
  input      [8:0]  end_line,
  input             end_odd,
  input             fail_valid,
  input      [8:0]  fail_first,

  input             queue_taken,

  output reg        issue_read,
  output reg [2:0]  issue_vl,
  output reg [7:0]  issue_line,
  output reg        data_valid,
  output reg [2:0]  data_vl,
  output reg        data_beat,
  output reg        tag_valid,
  output reg [2:0]  tag_vl,
  output reg        tag_last,
  output reg        tag_error,

  output     [71:0] read_line_flat,
  output     [95:0] grant,
  output reg        reader_busy
);

  localparam SLOTS = 3'd6;

  // events from the parser
  wire       beat0_event;
  wire [7:0] event_here;

  assign beat0_event = beat_valid & ~beat_index;

  // per-VL pointers
  reg [8:0]  read_line [0:7];
  reg [8:0]  commit_line [0:7];
  reg [8:0]  limit_line [0:7];
  reg [6:0]  pending [0:7];
  reg [11:0] grant_count [0:7];

  wire [7:0] avail;
  wire [7:0] event_here_current;

  // declared ahead of their first use, which Icarus requires
  reg [2:0]  current_vl;
  reg [7:0]  freed;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_state
      assign event_here[g] = event_vl == g;
      assign event_here_current[g] = current_vl == g;
      assign avail[g] = read_line[g] != limit_line[g];
      assign read_line_flat[9*g +: 9] = read_line[g];
      assign grant[12*g +: 12] = grant_count[g];
    end
  endgenerate

  // frame flags of the current line, looked up every cycle
  reg        busy;
  reg        started;
  reg        closing;
  reg        next_beat;
  reg        resolve;
  reg [8:0]  current_line;
  reg [8:0]  frame_start;
  reg        moved;
  reg [2:0]  slots;
  reg [63:0] lookup_line_n;
  wire [7:0] vl_end;
  wire [7:0] vl_odd;
  wire       line_end;
  wire       line_odd;

  // The lookup has its own copy of current_line, so that the 2,048 flag
  // selects do not load the issue logic, and one copy per VL (8 bits each),
  // so that each VL's 512 flags are selected from a register beside them
  // rather than through one fanout tree across the flag array. The copies
  // are held inverted, because synthesis merges a plain copy back into
  // current_line, and kept, so that it does not merge them with each other.
  lnk_rx_flags u_flags (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (beat0_event | end_valid),
    .write_vl   (event_vl),
    .write_line (end_valid ? end_line[7:0] : beat_line[7:0]),
    .write_end  (end_valid),
    .write_odd  (end_valid & end_odd),
    .read_line  (~lookup_line_n),
    .read_end   (vl_end),
    .read_odd   (vl_odd)
  );

  // every VL's flags are looked up, and the current VL is picked here; a new
  // VL is always chosen with moved set, so the pick never mixes two VLs
  assign line_end = (vl_end & event_here_current) != 8'd0;
  assign line_odd = (vl_odd & event_here_current) != 8'd0;

  // Issue decision. The access is two cycles later, and the reader owns
  // SRAM A then while phase is 1 now. Beat 0 may go out before the flags of
  // its line have been looked up. It is then resolved in the next cycle,
  // which is the cycle of beat 1, so a line takes two cycles.
  wire flags_ready;
  wire avail_current;
  wire fail_current;
  wire room;
  wire single_last;
  wire issue_beat0;
  wire issue_beat1;
  wire issue_close;
  wire resolved_last;
  wire last_beat;
  wire free_line;
  wire drop_select;
  wire finishing;

  assign flags_ready = ~moved;
  assign fail_current = fail_valid && event_vl == current_vl && busy && frame_start == fail_first;
  assign room = slots != 3'd0;
  assign single_last = line_end & line_odd;
  assign avail_current = current_line != limit_line[current_vl];
  assign issue_beat0 = busy & ~fail_current & ~rebase & ~next_beat & ~resolve & phase & avail_current & room;
  assign resolved_last = resolve & ~fail_current & single_last;
  assign issue_beat1 = busy & ~fail_current & ~rebase & (next_beat | (resolve & ~single_last)) & ~phase & room;
  assign issue_close = closing & room;
  assign last_beat = issue_beat1 ? line_end : (flags_ready & single_last);
  assign free_line = issue_beat1 | (issue_beat0 & flags_ready & single_last) | resolved_last;
  assign drop_select = busy & ~started & ~avail_current & ~fail_current;
  assign finishing = (issue_beat0 & flags_ready & single_last) | resolved_last | (issue_beat1 & line_end);

  // Round robin over VLs with data, starting behind the last one served:
  // the lowest VL above the last one, else the lowest of all. The next frame
  // is chosen in the cycle in which the current one issues its last beat, so
  // that its first beat can go out in the next cycle that the phase allows.
  // The current VL's read line then moves to the line after the current one
  // only in two cycles, so its data and its line are taken from there.
  reg  [7:0] above_last;
  wire [8:0] line_after;
  wire [7:0] avail_after;
  wire [7:0] avail_choice;
  wire [7:0] request_high;
  wire [7:0] pick_high;
  wire [7:0] pick_low;
  wire [7:0] pick;
  wire       found;
  reg  [2:0] choice;
  reg  [8:0] choice_line;
  reg  [7:0] pick_above;
  integer    bit_index;

  assign line_after = current_line + 9'd1;

  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_after
      assign avail_after[g] = line_after != limit_line[g];
      assign avail_choice[g] = (busy & event_here_current[g]) ? avail_after[g] : avail[g];
    end
  endgenerate

  assign request_high = avail_choice & above_last;
  assign pick_high = request_high & (~request_high + 8'd1);
  assign pick_low = avail_choice & (~avail_choice + 8'd1);
  assign pick = (request_high != 8'd0) ? pick_high : pick_low;
  assign found = avail_choice != 8'd0;

  always @(*) begin
    choice = 3'd0;
    choice_line = 9'd0;
    pick_above[0] = 1'b0;
    for (bit_index = 1; bit_index < 8; bit_index = bit_index + 1) begin
      pick_above[bit_index] = pick_above[bit_index - 1] | pick[bit_index - 1];
    end
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
      choice = choice | ({3{pick[bit_index]}} & bit_index[2:0]);
      choice_line = choice_line | ({9{pick[bit_index]}} &
                    ((busy & event_here_current[bit_index]) ? line_after : read_line[bit_index]));
    end
  end

  wire select_now;

  // A freed line moves the VL's read line and is counted in the next
  // cycle. Only the current VL's read line can be behind at a choice made
  // with the last beat, and its line is taken from line_after; an idle
  // reader chooses only once every read line is current.
  assign select_now = ~closing & found &
                      ((~busy & (freed == 8'd0)) | (finishing & ((freed & ~event_here_current) == 8'd0)));

  reg       freed_counted;
  reg [8:0] freed_next_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      freed <= 8'd0;
      freed_counted <= 1'b0;
      freed_next_line <= 9'd0;
    end else begin
      freed <= {8{free_line}} & event_here_current;
      freed_next_line <= current_line + 9'd1;
      // the reader is in the frame still arriving only if it began at that
      // frame's first line, which is the commit line
      freed_counted <= frame_start != commit_line[current_vl] || (end_valid && event_vl == current_vl);
    end
  end

  // pointer, credit and reader state
  integer vl;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (vl = 0; vl < 8; vl = vl + 1) begin
        read_line[vl] <= 9'd0;
        commit_line[vl] <= 9'd0;
        limit_line[vl] <= 9'd0;
        pending[vl] <= 7'd0;
        grant_count[vl] <= 12'd0;
      end
      busy <= 1'b0;
      started <= 1'b0;
      closing <= 1'b0;
      next_beat <= 1'b0;
      resolve <= 1'b0;
      current_vl <= 3'd0;
      current_line <= 9'd0;
      frame_start <= 9'd0;
      moved <= 1'b1;
      above_last <= 8'd0;
      slots <= SLOTS;
    end else begin
      for (vl = 0; vl < 8; vl = vl + 1) begin
        if (freed[vl]) begin
          read_line[vl] <= freed_next_line;
        end
        if (event_here[vl] && beat0_event) begin
          limit_line[vl] <= beat_line;
        end
        if (event_here[vl] && end_valid) begin
          commit_line[vl] <= end_line + 9'd1;
          limit_line[vl] <= end_line + 9'd1;
        end
        if (event_here[vl] && fail_valid) begin
          commit_line[vl] <= fail_first;
          limit_line[vl] <= fail_first;
        end

        // a line counts once its frame has ended good
        if (rebase) begin
          grant_count[vl] <= 12'd256 - {3'd0, commit_line[vl] - read_line[vl]} + {11'd0, freed[vl]};
          pending[vl] <= 7'd0;
        end else begin
          grant_count[vl] <= grant_count[vl] + ((event_here[vl] && end_valid) ? {5'd0, pending[vl]} : 12'd0) + {11'd0, freed[vl] && (freed_counted || (event_here[vl] && end_valid))};
          if (event_here[vl] && (end_valid || fail_valid)) begin
            pending[vl] <= 7'd0;
          end else if (freed[vl] && !freed_counted) begin
            pending[vl] <= pending[vl] + 7'd1;
          end
        end
      end

      slots <= slots - {2'd0, issue_beat0 | issue_beat1 | issue_close} + {2'd0, queue_taken};

      // the flags just looked up are stale when this line's frame ended now
      moved <= end_valid && event_vl == current_vl;

      if (issue_close) begin
        closing <= 1'b0;
      end

      if (fail_current) begin
        // the failed frame's lines are reused from its first line on
        read_line[current_vl] <= fail_first;
        busy <= 1'b0;
        resolve <= 1'b0;
        closing <= started;
      end else if (drop_select) begin
        busy <= 1'b0;
      end else if (select_now) begin
        busy <= 1'b1;
        started <= 1'b0;
        next_beat <= 1'b0;
        resolve <= 1'b0;
        current_vl <= choice;
        current_line <= choice_line;
        frame_start <= choice_line;
        above_last <= pick_above;
        moved <= 1'b1;
      end else begin
        if (issue_beat0) begin
          started <= 1'b1;
          resolve <= ~flags_ready;
          next_beat <= flags_ready & ~single_last;
        end
        if (resolve) begin
          resolve <= 1'b0;
          next_beat <= ~single_last & ~issue_beat1;
        end
        if (issue_beat1) begin
          next_beat <= 1'b0;
        end
        if (free_line) begin
          current_line <= current_line + 9'd1;
          moved <= 1'b1;
        end
        if ((issue_beat0 & last_beat) | resolved_last | (issue_beat1 & last_beat)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // the per-VL copies of the lookup line, loaded as current_line is
  wire lookup_choice = ~fail_current & ~drop_select & select_now;
  wire lookup_next = ~fail_current & ~drop_select & ~select_now & free_line;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_line_n <= {8{8'hFF}};
    end else if (lookup_choice) begin
      lookup_line_n <= {8{~choice_line[7:0]}};
    end else if (lookup_next) begin
      lookup_line_n <= {8{~(current_line[7:0] + 8'd1)}};
    end
  end

  // read and tag pipeline: issue register, SRAM input register, SRAM
  // access, read data register, output queue
  reg       tag1_valid;
  reg       tag1_last;
  reg       tag1_error;
  reg       tag2_read;
  reg       tag2_valid;
  reg [2:0] tag2_vl;
  reg       tag2_beat;
  reg       tag2_last;
  reg       tag2_error;
  reg       tag3_valid;
  reg [2:0] tag3_vl;
  reg       tag3_last;
  reg       tag3_error;
  reg       issue_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_read <= 1'b0;
      issue_vl <= 3'd0;
      issue_line <= 8'd0;
      issue_beat <= 1'b0;
      tag1_valid <= 1'b0;
      tag1_last <= 1'b0;
      tag1_error <= 1'b0;
      tag2_read <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_vl <= 3'd0;
      tag2_beat <= 1'b0;
      tag2_last <= 1'b0;
      tag2_error <= 1'b0;
      data_valid <= 1'b0;
      data_vl <= 3'd0;
      data_beat <= 1'b0;
      tag3_valid <= 1'b0;
      tag3_vl <= 3'd0;
      tag3_last <= 1'b0;
      tag3_error <= 1'b0;
      tag_valid <= 1'b0;
      tag_vl <= 3'd0;
      tag_last <= 1'b0;
      tag_error <= 1'b0;
      reader_busy <= 1'b0;
    end else begin
      issue_read <= issue_beat0 | issue_beat1;
      issue_vl <= current_vl;
      issue_line <= current_line[7:0];
      issue_beat <= issue_beat1;
      tag1_valid <= issue_beat0 | issue_beat1 | issue_close;
      tag1_last <= last_beat | issue_close;
      tag1_error <= issue_close;

      tag2_read <= issue_read;
      tag2_valid <= tag1_valid;
      tag2_vl <= issue_vl;
      tag2_beat <= issue_beat;
      tag2_last <= tag1_last | resolved_last;
      tag2_error <= tag1_error;

      data_valid <= tag2_read;
      data_vl <= tag2_vl;
      data_beat <= tag2_beat;
      tag3_valid <= tag2_valid;
      tag3_vl <= tag2_vl;
      tag3_last <= tag2_last;
      tag3_error <= tag2_error;

      tag_valid <= tag3_valid;
      tag_vl <= tag3_vl;
      tag_last <= tag3_last;
      tag_error <= tag3_error;

      reader_busy <= busy | closing | avail != 8'd0 | tag1_valid | tag2_valid | tag3_valid | tag_valid;
    end
  end

endmodule
