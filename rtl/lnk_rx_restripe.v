module lnk_rx_restripe (
  input          clk,
  input          rst_n,

  input  [263:0] rx_head_block,
  input  [7:0]   rx_head_count,
  output [3:0]   rx_pop,

  input          rx_hunt,
  input  [3:0]   active_mask,
  input          link_up,
  output         rx_aligned,
  output         align_error,
  output         row_timeout,
  output         lanes_busy,
  output         fifo_busy,

  output [65:0]  head_block0,
  output [65:0]  head_block1,
  output         take0,
  output         take1
);

  localparam DEPTH = 8;

  reg [3:0]  pop_q;
  reg        hunt_q;
  reg        row_pop_q;
  reg        aligned_q;
  reg        align_error_q;
  reg        row_timeout_q;
  reg [9:0]  incomplete_cycles;
  reg        lanes_busy_q;
  reg [3:0]  occupancy;
  reg [65:0] entry_block [0:DEPTH-1];
  reg        entry_special [0:DEPTH-1];
  reg [3:0]  parked;
  reg [3:0]  mask_q;
  reg        drain_wait;
  reg [3:0]  drain_left;
  reg        drain_s1;
  reg [65:0] hunt_block [0:3];
  reg [3:0]  hunt_write;

  // lane heads
  wire [65:0] lane_block [0:3];
  wire [1:0]  lane_count [0:3];
  wire [3:0]  lane_nonempty;
  wire [3:0]  lane_avail;
  wire [3:0]  lane_align;
  wire [3:0]  lane_special;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
      assign lane_block[lane] = rx_head_block[66*lane +: 66];
      assign lane_count[lane] = rx_head_count[2*lane +: 2];
      assign lane_nonempty[lane] = lane_count[lane] != 2'd0;
      // a lane popped in this cycle shows its next head only from the next cycle
      assign lane_avail[lane] = lane_count[lane][1] | (lane_count[lane][0] & ~pop_q[lane]);
      // an ALIGN with a bad CRC-8 does not count
      wire [7:0] align_crc;
      lnk_crc8 u_align_crc (
        .data (lane_block[lane][57:2]),
        .crc  (align_crc)
      );
      assign lane_align[lane] = lane_block[lane][1:0] == 2'b10 && lane_block[lane][9:2] == 8'h2D && lane_block[lane][65:58] == align_crc;
      lnk_rx_special u_special (
        .block   (lane_block[lane][9:0]),
        .special (lane_special[lane])
      );
    end
  endgenerate

  // pair taken from the buffer head, at most one event block in it
  wire       head_valid0;
  wire       head_valid1;
  wire       take_pair;
  wire [1:0] take_count;

  // blocks behind the ALIGN row wait until rx_aligned is out, so that the
  // parser sees them with link_up
  wire       hold_all;
  wire       take_ok0;
  wire       take_ok1;

  assign hold_all = drain_s1 | (drain_wait & drain_left == 4'd0);
  assign head_valid0 = occupancy != 4'd0;
  assign head_valid1 = occupancy > 4'd1;
  assign take_ok0 = head_valid0 & ~hold_all;
  assign take_ok1 = head_valid1 & ~hold_all & ~(drain_wait & drain_left == 4'd1);
  assign take_pair = take_ok1 & ~(entry_special[0] & entry_special[1]);
  assign take_count = take_pair ? 2'd2 : {1'b0, take_ok0};

  // blocks written now: a row pop writes all; a hunt pop writes only event
  // blocks, in lane order while they fit, and drops the rest. A hunt pop is
  // written a cycle late from hunt_block, so that the block type decoded
  // from the lanes' late outputs only reaches four flops. No row pop is
  // made in the cycle of a hunt pop, so the two never write together.
  wire [3:0]  kept;
  wire [3:0]  write_cand;
  wire [65:0] source_block [0:3];
  wire [3:0]  source_special;
  reg  [3:0]  write_now;
  reg  [3:0]  fill;
  integer     cand_lane;

  assign kept = occupancy - {2'b00, take_count};
  assign write_cand = row_pop_q ? pop_q : hunt_write;
  assign source_block[0] = row_pop_q ? lane_block[0] : hunt_block[0];
  assign source_block[1] = row_pop_q ? lane_block[1] : hunt_block[1];
  assign source_block[2] = row_pop_q ? lane_block[2] : hunt_block[2];
  assign source_block[3] = row_pop_q ? lane_block[3] : hunt_block[3];
  assign source_special = row_pop_q ? lane_special : 4'b1111;

  always @(*) begin
    fill = kept;
    write_now = 4'b0000;
    for (cand_lane = 0; cand_lane < 4; cand_lane = cand_lane + 1) begin
      if (write_cand[cand_lane] && fill < DEPTH) begin
        write_now[cand_lane] = 1'b1;
        fill = fill + 4'd1;
      end
    end
  end

  // occupancy after this cycle's take and the write of the row popped now
  wire [3:0] used;
  wire [3:0] hunt_written;
  wire [3:0] room;
  wire [2:0] row_size;

  assign used = fill;
  assign hunt_written = row_pop_q ? 4'd0 : fill - kept;
  assign room = DEPTH - used;
  assign row_size = {2'b00, active_mask[0]} + {2'b00, active_mask[1]} + {2'b00, active_mask[2]} + {2'b00, active_mask[3]};

  // pop decision for the next cycle. while hunting a lane is popped every
  // cycle it holds a block; a lane of the mask stops at ALIGN, either seen
  // at its head or popped blind (parked)
  wire       hunting;
  wire       mask_same;
  wire       row_ready;
  wire [3:0] head_align;
  wire [3:0] popping_align;
  wire [3:0] lane_done;
  wire       align_row;
  wire [3:0] hunt_pop;
  reg  [3:0] pop_next;
  reg        hunt_next;
  reg        aligned_next;
  reg        row_pop_next;

  assign hunting = rx_hunt & ~drain_wait & ~drain_s1 & ~aligned_q;
  assign mask_same = active_mask == mask_q;
  assign row_ready = active_mask != 4'b0000 && (lane_avail & active_mask) == active_mask;
  assign head_align = lane_nonempty & ~pop_q & lane_align & active_mask;
  assign popping_align = pop_q & {4{hunt_q}} & lane_align & active_mask;
  assign lane_done = (parked & {4{mask_same}}) | head_align | popping_align;
  assign align_row = active_mask != 4'b0000 && (lane_done & active_mask) == active_mask;
  assign hunt_pop = lane_avail & ~(lane_done & active_mask);

  always @(*) begin
    pop_next = 4'b0000;
    hunt_next = 1'b0;
    aligned_next = 1'b0;
    row_pop_next = 1'b0;
    if (hunting) begin
      if (align_row) begin
        // the ALIGN blocks at the heads are popped and dropped
        pop_next = head_align & ~(parked & {4{mask_same}});
        aligned_next = 1'b1;
      end else begin
        pop_next = hunt_pop;
        hunt_next = 1'b1;
      end
    end else if (row_ready && room >= {1'b0, row_size} && !hunt_q) begin
      pop_next = active_mask;
      row_pop_next = 1'b1;
    end
  end

  // rx_aligned comes out with the parser's events of the last block taken
  // before the ALIGN row: decode and parser add two cycles after the take
  wire drain_done;

  assign drain_done = drain_wait && hunt_written == 4'd0 && drain_left <= {2'b00, take_count};

  // row checks
  wire [3:0] row_align;
  wire       row_incomplete;

  assign row_align = lane_align & active_mask;
  assign row_incomplete = (lane_nonempty & active_mask) != 4'b0000 && (lane_nonempty & active_mask) != active_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 4'b0000;
      hunt_q <= 1'b0;
      row_pop_q <= 1'b0;
      aligned_q <= 1'b0;
      align_error_q <= 1'b0;
      row_timeout_q <= 1'b0;
      incomplete_cycles <= 10'd0;
      lanes_busy_q <= 1'b0;
      parked <= 4'b0000;
      mask_q <= 4'b0000;
      drain_wait <= 1'b0;
      drain_left <= 4'd0;
      drain_s1 <= 1'b0;
      hunt_write <= 4'b0000;
    end else begin
      pop_q <= pop_next;
      hunt_write <= {4{hunt_q}} & pop_q & lane_special;
      hunt_q <= hunt_next;
      row_pop_q <= row_pop_next;
      mask_q <= active_mask;
      if (!hunting || align_row) begin
        parked <= 4'b0000;
      end else begin
        parked <= (parked & {4{mask_same}}) | popping_align;
      end
      if (aligned_next) begin
        drain_wait <= 1'b1;
        drain_left <= used;
      end else if (drain_done || !rx_hunt) begin
        drain_wait <= 1'b0;
        drain_left <= 4'd0;
      end else if (drain_wait) begin
        drain_left <= drain_left - {2'b00, take_count} + hunt_written;
      end
      drain_s1 <= drain_done & rx_hunt;
      aligned_q <= drain_s1 & rx_hunt;
      align_error_q <= link_up && row_pop_q && row_align != 4'b0000 && row_align != active_mask;
      lanes_busy_q <= (lane_nonempty & active_mask) != 4'b0000;
      row_timeout_q <= 1'b0;
      if (!link_up || hunting || !row_incomplete) begin
        incomplete_cycles <= 10'd0;
      end else if (incomplete_cycles == 10'd1023) begin
        incomplete_cycles <= 10'd0;
        row_timeout_q <= 1'b1;
      end else begin
        incomplete_cycles <= incomplete_cycles + 10'd1;
      end
    end
  end

  // popped heads for the hunt writes, used only under hunt_write
  integer hunt_lane;

  always @(posedge clk) begin
    for (hunt_lane = 0; hunt_lane < 4; hunt_lane = hunt_lane + 1) begin
      hunt_block[hunt_lane] <= lane_block[hunt_lane];
    end
  end

  // row buffer: the head pair leaves, the rest moves down and the popped
  // blocks are appended in lane order
  reg [3:0] lane_slot [0:3];
  reg [3:0] rank;
  integer   slot_lane;
  integer   index;
  integer   source;

  always @(*) begin
    rank = kept;
    for (slot_lane = 0; slot_lane < 4; slot_lane = slot_lane + 1) begin
      lane_slot[slot_lane] = rank;
      rank = rank + {3'b000, write_now[slot_lane]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 4'd0;
      for (index = 0; index < DEPTH; index = index + 1) begin
        entry_block[index] <= 66'd0;
        entry_special[index] <= 1'b0;
      end
    end else begin
      occupancy <= used;
      for (index = 0; index < DEPTH; index = index + 1) begin
        if (index + {30'd0, take_count} < DEPTH) begin
          entry_block[index] <= entry_block[index + {30'd0, take_count}];
          entry_special[index] <= entry_special[index + {30'd0, take_count}];
        end
        for (source = 0; source < 4; source = source + 1) begin
          if (write_now[source] && lane_slot[source] == index[3:0]) begin
            entry_block[index] <= source_block[source];
            entry_special[index] <= source_special[source];
          end
        end
      end
    end
  end

  assign rx_pop = pop_q;
  assign rx_aligned = aligned_q;
  assign align_error = align_error_q;
  assign row_timeout = row_timeout_q;
  assign lanes_busy = lanes_busy_q;
  assign fifo_busy = head_valid0;
  assign head_block0 = entry_block[0];
  assign head_block1 = entry_block[1];
  assign take0 = take_ok0;
  assign take1 = take_pair;

endmodule
