`timescale 1ns/1ps

module lnk_tb_lane;
  import lnk_tb_pkg::*;

  // clocks
  real core_period = 0.941;
  real rx_period = 2.56;
  real tx_period = 2.56;
  real ring_period = 10.0;
  bit clocks_on = 0;
  bit core_clock_on = 0;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic ring_clk = 1'b0;

  // stops and starts in its low phase, as behind a clock gate
  initial begin
    realtime next_edge;
    wait (core_clock_on);
    next_edge = $realtime;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime) core_clk = ~core_clk;
      if (!core_clk && !core_clock_on) begin
        wait (core_clock_on);
        next_edge = $realtime;
      end
    end
  end

  real rx_phase_ns = 0.0;
  real tx_phase_ns = 0.0;

  initial begin
    realtime next_edge;
    wait (clocks_on);
    next_edge = $realtime + rx_phase_ns;
    forever begin
      next_edge += rx_period / 2.0;
      #(next_edge - $realtime) rx_clk = ~rx_clk;
    end
  end

  initial begin
    realtime next_edge;
    wait (clocks_on);
    next_edge = $realtime + tx_phase_ns;
    forever begin
      next_edge += tx_period / 2.0;
      #(next_edge - $realtime) tx_clk = ~tx_clk;
    end
  end

  initial begin
    realtime next_edge;
    wait (clocks_on);
    next_edge = $realtime + 3.3;
    forever begin
      next_edge += ring_period / 2.0;
      #(next_edge - $realtime) ring_clk = ~ring_clk;
    end
  end

  // outside its own runs the lane stays in reset with its clocks running, as
  // the copies inside the design do before their resets end
  initial begin
    if (!$test$plusargs("test=lane_")) begin
      clocks_on = 1'b1;
      core_clock_on = 1'b1;
    end
  end

  // resets
  localparam real RESET_NS = 100.0;

  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // lane
  logic [65:0] serdes_rx_data = '0;
  logic [65:0] serdes_tx_data;
  logic lane_enable = 1'b0;
  logic [65:0] rx_head_block;
  logic [1:0] rx_head_count;
  logic rx_pop = 1'b0;
  logic [65:0] tx_block = '0;
  logic tx_write = 1'b0;
  logic [3:0] tx_space;
  logic rx_locked;
  logic rx_pending;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic [3:0] scan_out;

  lnk_lane u_lane (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .serdes_rx_data (serdes_rx_data),
    .serdes_tx_data (serdes_tx_data),
    .lane_enable    (lane_enable),
    .rx_head_block  (rx_head_block),
    .rx_head_count  (rx_head_count),
    .rx_pop         (rx_pop),
    .tx_block       (tx_block),
    .tx_write       (tx_write),
    .tx_space       (tx_space),
    .rx_locked      (rx_locked),
    .rx_pending     (rx_pending),
    .ring_in_data   (16'h0000),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out)
  );

  string test_name;

  task automatic note(string message);
    $display("%t %s: %s", $realtime, test_name, message);
  endtask

  task automatic give_up(string message);
    fail(message);
    if (!stopping) begin
      stopping = 1;
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
    wait (0);
  endtask

  task automatic wait_for(ref logic signal, input logic level, input real timeout_ns, input string what);
    realtime start;
    start = $realtime;
    while (signal !== level) begin
      @(negedge rx_clk);
      if ($realtime - start > timeout_ns)
        give_up($sformatf("%s not seen within %0.0f ns", what, timeout_ns));
    end
  endtask

  // each released in its clock's low phase
  task automatic reset_all();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    fork
      begin @(negedge core_clk); core_rst_n = 1'b1; end
      begin @(negedge rx_clk); rx_rst_n = 1'b1; end
      begin @(negedge tx_clk); tx_rst_n = 1'b1; end
      begin @(negedge ring_clk); ring_rst_n = 1'b1; end
    join
  endtask

  // receive stimulus
  typedef struct {
    logic [65:0] block;
    bit bad_header;
    bit counted;
  } rx_entry_t;

  typedef struct {
    longint due_edge;
    logic [65:0] block;
  } rx_flight_t;

  rx_entry_t rx_queue[$];
  rx_flight_t rx_flight[$];
  bit rx_raw = 0;
  int rx_delay_bits = 0;
  logic [65:0] line_previous = '0;
  logic [57:0] rx_scrambler = '0;
  bit pattern_phase = 0;
  longint rx_edges = 0;

  // Lock pattern: at the block's own position every header is valid, and at
  // each of the other 65 positions every header reads 00 or 11.
  localparam logic [65:0] PATTERN_DATA = 66'h1;
  localparam logic [65:0] PATTERN_CONTROL = ~66'h1;

  always @(negedge rx_clk) begin
    rx_entry_t entry;
    logic [65:0] line;
    logic [121:0] scrambled;
    logic [131:0] both;
    if (rx_queue.size() != 0) begin
      entry = rx_queue.pop_front();
    end else begin
      entry.block = rx_raw ? (pattern_phase ? PATTERN_CONTROL : PATTERN_DATA) : skip_block();
      entry.bad_header = 0;
      entry.counted = 0;
      pattern_phase = !pattern_phase;
    end
    if (rx_raw) begin
      line = entry.block;
    end else begin
      scrambled = scramble64(rx_scrambler, entry.block[65:2]);
      rx_scrambler = scrambled[121:64];
      line = {scrambled[63:0], entry.bad_header ? {entry.block[0], entry.block[0]} : entry.block[1:0]};
    end
    both = {line, line_previous} >> (66 - rx_delay_bits);
    serdes_rx_data = both[65:0];
    line_previous = line;

    // written at the edge after the one that samples the block's last bit
    if (entry.counted && !(entry.block == skip_block() && !entry.bad_header))
      rx_flight.push_back('{rx_edges + 2 + (rx_delay_bits > 0 ? 1 : 0),
                            entry.bad_header ? error_block() : entry.block});
  end

  // deskew bookkeeping
  localparam real EDGE_MARGIN_NS = 0.02;

  logic [65:0] written_blocks[$];
  realtime unseen_times[$];
  int unseen_edges[$];
  int writes_total = 0;
  int visible_total = 0;
  int pops_total = 0;
  bit bounds_on = 0;
  longint last_write_edge = -1;

  always @(posedge rx_clk) begin
    rx_edges++;
    while (rx_flight.size() != 0 && rx_flight[0].due_edge == rx_edges) begin
      written_blocks.push_back(rx_flight[0].block);
      unseen_times.push_back($realtime);
      unseen_edges.push_back(0);
      writes_total++;
      last_write_edge = rx_edges;
      void'(rx_flight.pop_front());
    end
  end

  always @(posedge core_clk) begin
    if (rx_pop)
      pops_total++;
    for (int i = 0; i < unseen_times.size(); i++)
      if (unseen_times[i] + EDGE_MARGIN_NS < $realtime)
        unseen_edges[i]++;
    while (unseen_edges.size() != 0 && unseen_edges[0] >= 3) begin
      visible_total++;
      void'(unseen_times.pop_front());
      void'(unseen_edges.pop_front());
    end
  end

  function automatic int at_most_three(int value);
    return value > 3 ? 3 : value < 0 ? 0 : value;
  endfunction

  // reader
  int pop_percent = 0;
  int min_fill = 0;
  int max_fill = 22;
  bit resync = 0;
  int popped_blocks = 0;
  int count_checks = 0;
  int count_three = 0;

  always @(negedge core_clk) begin
    int low;
    int high;
    bit pop;
    if (bounds_on) begin
      low = at_most_three(visible_total - pops_total);
      high = at_most_three(writes_total - pops_total);
      count_checks++;
      if (rx_head_count == 2'd3) count_three++;
      if (rx_head_count < low || rx_head_count > high)
        fail($sformatf("rx_head_count is %0d with %0d blocks written and %0d of them due to be visible, %0d popped",
                       rx_head_count, writes_total, visible_total, pops_total));
    end
    pop = core_rst_n && rx_head_count != 2'd0 &&
          (writes_total - pops_total > max_fill ||
           ($urandom_range(99) < pop_percent && writes_total - pops_total > min_fill));
    if (pop) begin
      if (resync) begin
        int found = -1;
        foreach (written_blocks[i])
          if (found < 0 && written_blocks[i] == rx_head_block)
            found = i;
        if (found < 0)
          fail($sformatf("popped block %h is none of those sent after the rx reset", rx_head_block));
        else
          repeat (found) void'(written_blocks.pop_front());
        resync = 0;
      end
      if (written_blocks.size() == 0) begin
        fail($sformatf("popped block %h while the bench has none written", rx_head_block));
      end else begin
        if (rx_head_block != written_blocks[0])
          fail($sformatf("popped block %h, expected %h", rx_head_block, written_blocks[0]));
        void'(written_blocks.pop_front());
      end
      popped_blocks++;
    end
    rx_pop = pop;
  end

  // The specification gives no latency from a pop or from lane_enable to
  // rx_pending, so its clear check waits 16 rx_clk cycles.
  int empty_rx_cycles = 0;
  int disabled_rx_cycles = 0;
  int pending_set_checks = 0;
  int pending_clear_checks = 0;
  bit pending_on = 0;

  always @(negedge rx_clk) begin
    empty_rx_cycles = (writes_total == pops_total && rx_flight.size() == 0) ? empty_rx_cycles + 1 : 0;
    disabled_rx_cycles = lane_enable ? 0 : disabled_rx_cycles + 1;
    if (pending_on && last_write_edge == rx_edges && lane_enable) begin
      pending_set_checks++;
      if (!rx_pending)
        fail("rx_pending is low after the edge that wrote a block");
    end
    if (pending_on && (empty_rx_cycles > 16 || disabled_rx_cycles > 16)) begin
      pending_clear_checks++;
      if (rx_pending)
        fail($sformatf("rx_pending is high with the buffer empty for %0d rx_clk cycles and lane_enable low for %0d",
                       empty_rx_cycles, disabled_rx_cycles));
    end
  end

  int block_id = 0;

  // blocks with an id in the payload, one in four a control block
  function automatic logic [65:0] next_block();
    logic [55:8] fields;
    block_id++;
    if (block_id % 4 == 3) begin
      fields = '0;
      fields[31:8] = 24'(block_id);
      fields[47:32] = 16'h5A17;
      return control_block(TYPE_ACK, fields);
    end
    return data_block({16'h1A3E, 16'(block_id), 32'(mix64(64'(block_id)))});
  endfunction

  task automatic send_blocks(int count, int skip_percent = 20, int bad_percent = 0, bit counted = 1);
    rx_entry_t entry;
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(99) < skip_percent) begin
        entry.block = skip_block();
        entry.bad_header = 0;
      end else begin
        entry.block = next_block();
        entry.bad_header = $urandom_range(99) < bad_percent;
      end
      entry.counted = counted;
      rx_queue.push_back(entry);
    end
  endtask

  task automatic rx_idle_words(int count);
    while (rx_queue.size() != 0) @(negedge rx_clk);
    repeat (count) @(negedge rx_clk);
  endtask

  task automatic drain(string what, real timeout_ns = 2000.0);
    realtime start;
    start = $realtime;
    min_fill = 0;
    pop_percent = 100;
    while (rx_queue.size() != 0 || rx_flight.size() != 0 || written_blocks.size() != 0 || pops_total != writes_total) begin
      @(negedge core_clk);
      if ($realtime - start > timeout_ns)
        give_up($sformatf("%s: %0d blocks still in the buffer after %0.0f ns", what, written_blocks.size(), timeout_ns));
    end
  endtask

  task automatic forget_written();
    written_blocks.delete();
    unseen_times.delete();
    unseen_edges.delete();
    writes_total = 0;
    visible_total = 0;
    pops_total = 0;
  endtask

  task automatic test_receive();
    int fills[12] = '{0, 2, 3, 4, 5, 6, 8, 10, 12, 14, 3, 4};
    int before_reset;
    int first_after;
    int popped_before;
    int quiet_cycles;
    realtime start;

    lane_enable = 1'b1;
    wait_for(rx_locked, 1'b1, 3000.0, "block lock");
    rx_idle_words(8);
    bounds_on = 1;
    pending_on = 1;

    // fill levels around three, with pops at several rates
    for (int round = 0; round < 24; round++) begin
      min_fill = fills[round % 12];
      pop_percent = (round < 12) ? 40 : 85;
      send_blocks(40, 20, (round % 6 == 4) ? 3 : 0);
      rx_idle_words(0);
    end
    drain("fill rounds");
    note($sformatf("%0d blocks popped, rx_head_count checked in %0d cycles and 3 in %0d of them",
                   popped_blocks, count_checks, count_three));
    if (count_three < 200)
      fail($sformatf("rx_head_count was 3 in only %0d cycles", count_three));
    rx_idle_words(24);

    // nothing is written while lane_enable is low
    @(negedge core_clk);
    lane_enable = 1'b0;
    rx_idle_words(12);
    send_blocks(40, 10, 0, 0);
    rx_idle_words(12);
    lane_enable = 1'b1;
    rx_idle_words(12);
    if (writes_total != pops_total || rx_head_count != 2'd0)
      fail($sformatf("rx_head_count is %0d after blocks sent with lane_enable low", rx_head_count));
    note($sformatf("rx_pending checked set in %0d rx_clk cycles and clear in %0d", pending_set_checks, pending_clear_checks));

    // core reset with blocks in the buffer
    pop_percent = 0;
    send_blocks(9, 0);
    rx_idle_words(12);
    @(negedge core_clk);
    bounds_on = 0;
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    forget_written();
    bounds_on = 1;
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_idle_words(20);
    min_fill = 2;
    pop_percent = 60;
    popped_before = popped_blocks;
    send_blocks(60);
    rx_idle_words(0);
    drain("after the core reset");
    note($sformatf("core reset with 9 blocks in the buffer, %0d popped after it", popped_blocks - popped_before));

    // Rx reset with the core clock stopped. The specification gives no time
    // for the emptying once the clock runs again, so the reader waits 100
    // core_clk cycles, with only SKIP on the line, before it looks.
    bounds_on = 0;
    pending_on = 0;
    pop_percent = 0;
    send_blocks(20, 0);
    rx_idle_words(12);
    before_reset = written_blocks.size();
    core_clock_on = 0;
    @(negedge core_clk);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    forget_written();
    start = $realtime;
    while (!rx_locked || $realtime - start < 2.0 * RESET_NS) begin
      if (rx_queue.size() < 8)
        send_blocks(8, 10, 0, 0);
      @(negedge rx_clk);
      if ($realtime - start > 2000.0)
        give_up("no block lock after the rx reset");
    end
    rx_idle_words(8);
    core_clock_on = 1;
    repeat (100) @(negedge core_clk);
    if (rx_head_count != 2'd0)
      fail($sformatf("rx_head_count is %0d 100 core_clk cycles after the core clock ran again, with only SKIP since the rx reset",
                     rx_head_count));
    popped_before = popped_blocks;
    first_after = block_id + 1;
    resync = 1;
    pop_percent = 70;
    min_fill = -1;
    send_blocks(200, 10);
    rx_idle_words(40);
    quiet_cycles = 0;
    start = $realtime;
    while (quiet_cycles < 40) begin
      @(negedge core_clk);
      quiet_cycles = (rx_head_count == 2'd0) ? quiet_cycles + 1 : 0;
      if ($realtime - start > 2000.0)
        give_up("the buffer does not empty after the rx reset");
    end
    if (resync)
      fail("no block was popped after the rx reset");
    else if (written_blocks.size() != 0)
      fail($sformatf("%0d blocks sent after the first one popped were never popped", written_blocks.size()));
    note($sformatf("rx reset with %0d blocks in the buffer, %0d popped after it, of %0d sent from block %0d on",
                   before_reset, popped_blocks - popped_before, block_id - first_after + 1, first_after));
  endtask

  // After a slip of k bits the search needs k moves (65 for a slip of -1),
  // so the time from the loss of lock to the new lock must grow by the same
  // step for every move.
  task automatic relock(int slip, output int cycles);
    longint fell;
    @(negedge rx_clk);
    rx_delay_bits += slip;
    wait_for(rx_locked, 1'b0, 1000.0, $sformatf("loss of lock after a slip of %0d", slip));
    fell = rx_edges;
    wait_for(rx_locked, 1'b1, 2000.0, $sformatf("lock after a slip of %0d", slip));
    cycles = int'(rx_edges - fell);
    note($sformatf("slip of %0d bits: lock regained %0d rx_clk cycles after it was lost", slip, cycles));
  endtask

  task automatic test_lock();
    int slips[8] = '{1, 2, -1, 30, 1, 2, -1, 12};
    int moves[8] = '{1, 2, 65, 30, 1, 2, 65, 12};
    int cycles[8];
    int step;
    int base;

    lane_enable = 1'b0;
    wait_for(rx_locked, 1'b1, 3000.0, "block lock");
    for (int i = 0; i < 8; i++) begin
      relock(slips[i], cycles[i]);
      repeat (20) @(negedge rx_clk);
      if (!rx_locked)
        fail($sformatf("lock lost again after the slip of %0d", slips[i]));
    end
    step = cycles[1] - cycles[0];
    base = cycles[0] - step;
    if (step < 1)
      fail($sformatf("a slip of 2 bits relocked in %0d cycles and one of 1 bit in %0d", cycles[1], cycles[0]));
    for (int i = 2; i < 8; i++)
      if (cycles[i] != base + step * moves[i])
        fail($sformatf("a slip of %0d bits (%0d moves) relocked in %0d cycles, expected %0d at %0d cycles a move",
                       slips[i], moves[i], cycles[i], base + step * moves[i], step));
  endtask

  // transmit
  logic [65:0] tx_expected[$];
  realtime tx_write_times[$];
  bit tx_write_empty[$];
  realtime tx_edge_times[$];
  realtime core_edge_times[$];
  realtime read_times[$];
  int read_edges[$];
  int tx_writes = 0;
  int tx_sent = 0;
  int reads_visible = 0;
  int write_percent = 0;
  bit transmit_on = 0;
  int latency_checks = 0;
  int idle_checks = 0;
  int full_cycles = 0;
  logic [57:0] tx_descrambler = '0;
  int tx_id = 0;
  bit first_after_reset = 0;
  int first_checks = 0;
  bit transmit_run = 0;

  // transmit reset
  bit tx_resetting = 0;
  bit discard_write = 0;
  realtime tx_fall_time = -1.0;
  int reset_core_edges = 0;
  int reset_space_checks = 0;
  int reset_words = 0;
  logic [65:0] discarded_blocks[$];
  logic [65:0] flushed_blocks[$];

  function automatic bit listed(logic [65:0] blocks[$], logic [65:0] block);
    foreach (blocks[i])
      if (blocks[i] == block) return 1;
    return 0;
  endfunction

  always @(posedge tx_clk) begin
    tx_edge_times.push_back($realtime);
    if (tx_edge_times.size() > 64)
      void'(tx_edge_times.pop_front());
  end

  function automatic int edges_after(realtime edge_times[$], realtime time_ns);
    int count = 0;
    foreach (edge_times[i])
      if (edge_times[i] > time_ns) count++;
    return count;
  endfunction

  always @(negedge tx_clk) begin
    logic [121:0] stream;
    logic [65:0] block;
    realtime out_edge;
    bit raw_skip;
    // The line is descrambled as the partner does, self-synchronously, so
    // the unscrambled SKIPs of a transmit reset leave zero in the state. An
    // unscrambled SKIP is taken by its raw bits, since it descrambles to
    // junk after scrambled words.
    stream = descramble64(tx_descrambler, serdes_tx_data[65:2]);
    tx_descrambler = stream[121:64];
    raw_skip = serdes_tx_data == skip_block();
    block = raw_skip ? skip_block() : {stream[63:0], serdes_tx_data[1:0]};

    // first scrambled word after each transmit reset of the transmit run
    if (raw_skip) begin
      first_after_reset = 1;
    end else if (first_after_reset && transmit_run) begin
      first_after_reset = 0;
      first_checks++;
      if (block != skip_block() && (tx_expected.size() == 0 || block != tx_expected[0]))
        fail($sformatf("the first scrambled word after a transmit reset, %h, decodes to %h, which is neither SKIP nor the block written",
                       serdes_tx_data, block));
    end
    out_edge = tx_edge_times[$];
    // the reset may take one tx_clk edge to act
    if (tx_resetting && !tx_rst_n && edges_after(tx_edge_times, tx_fall_time + 0.05) >= 1) begin
      reset_words++;
      if (serdes_tx_data != skip_block())
        fail($sformatf("serdes_tx_data is %h while tx_rst_n is applied, not an unscrambled SKIP", serdes_tx_data));
    end else if (transmit_on && block != skip_block()) begin
      if (listed(discarded_blocks, block)) begin
        fail($sformatf("serdes_tx_data carries %h, which was written while tx_space was 0", block));
      end else if (listed(flushed_blocks, block)) begin
        fail($sformatf("serdes_tx_data carries %h, which was in the FIFO at a transmit reset", block));
      end else if (tx_expected.size() == 0 || tx_write_times.size() == 0) begin
        fail($sformatf("serdes_tx_data carries %h with no block written", block));
      end else begin
        if (block != tx_expected[0])
          fail($sformatf("serdes_tx_data carries %h, expected %h", block, tx_expected[0]));
        // an edge at the time of the write may count either way
        if (tx_write_empty[0]) begin
          latency_checks++;
          if (edges_after(tx_edge_times, tx_write_times[0] + 0.002) != 3 &&
              edges_after(tx_edge_times, tx_write_times[0] - 0.002) != 3)
            fail($sformatf("block written at %t into an empty FIFO left after tx_clk edge %0d",
                           tx_write_times[0], edges_after(tx_edge_times, tx_write_times[0] + 0.002)));
        end
        void'(tx_expected.pop_front());
        void'(tx_write_times.pop_front());
        void'(tx_write_empty.pop_front());
        tx_sent++;
        read_times.push_back(out_edge);
        read_edges.push_back(edges_after(core_edge_times, out_edge + EDGE_MARGIN_NS));
      end
    end
  end

  // a read is counted in tx_space after the fourth core_clk edge
  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    if (!tx_rst_n && $realtime > tx_fall_time)
      reset_core_edges++;
    core_edge_times.push_back($realtime);
    if (core_edge_times.size() > 16)
      void'(core_edge_times.pop_front());
    if (tx_write) begin
      tx_writes++;
      tx_write_times.push_back($realtime);
    end
    for (int i = 0; i < read_times.size(); i++)
      if (read_times[i] + EDGE_MARGIN_NS < $realtime)
        read_edges[i]++;
    while (read_edges.size() != 0 && read_edges[0] >= 4) begin
      reads_visible++;
      void'(read_times.pop_front());
      void'(read_edges.pop_front());
    end
  end

  int previous_space = 0;
  bit previous_write = 0;
  int idle_core_cycles = 0;

  function automatic logic [65:0] next_tx_block();
    logic [55:8] fields;
    tx_id++;
    if (tx_id % 5 == 2) begin
      fields = '0;
      fields[10:8] = 3'(tx_id);
      fields[27:16] = 12'(tx_id);
      return control_block(TYPE_CREDIT, fields);
    end
    return data_block({16'h7B0C, 16'(tx_id), 32'(mix64(64'(tx_id)))});
  endfunction

  always @(negedge core_clk) begin
    bit write;
    bit discard;
    if (transmit_on && tx_space > 4'd8)
      fail($sformatf("tx_space is %0d, above the 8 entries of the FIFO", tx_space));
    if (transmit_on && tx_resetting) begin
      idle_core_cycles = 0;
      if (!tx_rst_n && reset_core_edges >= 4) begin
        reset_space_checks++;
        if (tx_space != 4'd0)
          fail($sformatf("tx_space is %0d at core_clk edge %0d after tx_rst_n fell", tx_space, reset_core_edges));
      end
    end else if (transmit_on) begin
      if (int'(tx_space) < 8 - (tx_writes - reads_visible))
        fail($sformatf("tx_space is %0d with %0d blocks written and %0d sent four core_clk edges before",
                       tx_space, tx_writes, reads_visible));
      if (tx_space == 4'd0) full_cycles++;
      idle_core_cycles = (tx_expected.size() == 0 && !tx_write) ? idle_core_cycles + 1 : 0;
      if (idle_core_cycles > 8 && reads_visible == tx_writes) begin
        idle_checks++;
        if (tx_space != 4'd8)
          fail($sformatf("tx_space is %0d with the FIFO empty for %0d core_clk cycles", tx_space, idle_core_cycles));
      end
    end
    discard = transmit_on && discard_write;
    write = discard ||
            transmit_on && previous_space - int'(previous_write) >= 1 && $urandom_range(99) < write_percent;
    previous_space = transmit_on ? int'(tx_space) : 0;
    previous_write = write;
    tx_write = write;
    if (discard) begin
      discard_write = 0;
      tx_block = data_block({16'hD15C, 16'(discarded_blocks.size()), 32'(mix64(64'(tx_id)))});
      discarded_blocks.push_back(tx_block);
    end else if (write) begin
      tx_block = next_tx_block();
      tx_write_empty.push_back(tx_expected.size() == 0);
      tx_expected.push_back(tx_block);
    end else begin
      tx_block = $urandom_range(1) ? '0 : {$urandom, $urandom, 2'b01};
    end
  end

  task automatic write_singles(int count);
    for (int i = 0; i < count; i++) begin
      write_percent = 100;
      @(negedge core_clk);
      while (!tx_write) @(negedge core_clk);
      write_percent = 0;
      repeat ($urandom_range(30, 14)) @(negedge core_clk);
    end
  endtask

  task automatic write_bursts(int rounds, int cycles);
    for (int round = 0; round < rounds; round++) begin
      write_percent = (round % 3 == 0) ? 100 : (round % 3 == 1) ? 75 : 45;
      repeat (cycles) @(negedge core_clk);
    end
    write_percent = 0;
  endtask

  task automatic wait_sent();
    realtime start;
    start = $realtime;
    while (tx_expected.size() != 0) begin
      @(negedge core_clk);
      if ($realtime - start > 1000.0)
        give_up($sformatf("%0d written blocks never left on serdes_tx_data", tx_expected.size()));
    end
    repeat (20) @(negedge core_clk);
  endtask

  // Transmit reset in sustained writes, with the FIFO partly full. Three
  // writes are made on purpose while tx_space is 0, and neither they nor the
  // flushed blocks may be sent after the release.
  task automatic reset_in_writes(output int fill, output int return_cycles);
    realtime start;
    longint released;

    fill = $urandom_range(6, 3);
    write_percent = 60;
    start = $realtime;
    do begin
      @(negedge core_clk);
      if ($realtime - start > 1000.0)
        give_up($sformatf("the transmit FIFO never held %0d blocks", fill));
    end while (8 - int'(tx_space) != fill || tx_expected.size() < fill);

    #($urandom_range(999) / 1000.0 * core_period);
    tx_fall_time = $realtime;
    reset_core_edges = 0;
    tx_resetting = 1;
    tx_rst_n = 1'b0;

    while (reset_core_edges < 6) @(negedge core_clk);
    repeat (3) begin
      repeat ($urandom_range(12, 4)) @(negedge core_clk);
      discard_write = 1;
      while (discard_write) @(negedge core_clk);
    end
    write_percent = 0;
    if ($realtime - tx_fall_time < RESET_NS)
      #(RESET_NS - ($realtime - tx_fall_time));

    // release
    repeat (2) @(negedge core_clk);
    @(negedge tx_clk);
    foreach (tx_expected[i])
      flushed_blocks.push_back(tx_expected[i]);
    tx_expected.delete();
    tx_write_times.delete();
    tx_write_empty.delete();
    read_times.delete();
    read_edges.delete();
    tx_writes = 0;
    reads_visible = 0;
    tx_rst_n = 1'b1;

    released = core_cycles;
    start = $realtime;
    while (tx_space != 4'd8) begin
      @(negedge core_clk);
      if ($realtime - start > 200.0)
        give_up($sformatf("tx_space is %0d 200 ns after tx_rst_n rose, with the FIFO empty", tx_space));
    end
    return_cycles = int'(core_cycles - released);
    tx_resetting = 0;
  endtask

  task automatic test_transmit();
    realtime start;
    int fill;
    int return_cycles;
    int latency_before;

    start = $realtime;
    while (tx_space == 4'd0) begin
      @(negedge core_clk);
      if ($realtime - start > 200.0)
        give_up("tx_space stays 0 after the resets");
    end
    transmit_on = 1;

    // single blocks into an empty FIFO
    write_singles(30);

    // bursts that fill it
    write_bursts(6, 200);
    wait_sent();
    note($sformatf("%0d blocks sent, %0d latency checks, tx_space 0 in %0d cycles and 8 in %0d idle cycles",
                   tx_sent, latency_checks, full_cycles, idle_checks));
    if (full_cycles == 0 || idle_checks == 0 || latency_checks < 30)
      fail("the transmit FIFO was not both filled and emptied");

    // transmit resets, each followed by singles and bursts
    for (int round = 0; round < 4; round++) begin
      reset_in_writes(fill, return_cycles);
      latency_before = latency_checks;
      write_singles(8);
      write_bursts(3, 100);
      wait_sent();
      note($sformatf("transmit reset %0d with %0d blocks in the FIFO, tx_space 8 again %0d core_clk cycles after the release, %0d latency checks after it",
                     round, fill, return_cycles, latency_checks - latency_before));
      if (latency_checks - latency_before < 8)
        fail($sformatf("only %0d latency checks after transmit reset %0d", latency_checks - latency_before, round));
    end
    note($sformatf("tx_space checked 0 in %0d cycles of transmit reset, %0d SKIP words, %0d writes discarded, %0d blocks flushed, %0d first words after a reset decoded",
                   reset_space_checks, reset_words, discarded_blocks.size(), flushed_blocks.size(), first_checks));
    if (reset_space_checks == 0 || reset_words == 0 || discarded_blocks.size() < 12 || flushed_blocks.size() == 0 ||
        first_checks < 5)
      fail("the transmit resets were not all checked");
  endtask

  task automatic run(string name, real core_period_ns);
    test_name = name;
    core_period = core_period_ns;
    rx_phase_ns = $urandom_range(2550) / 1000.0;
    tx_phase_ns = $urandom_range(2550) / 1000.0;
    transmit_run = test_name == "lane_transmit";
    if (test_name == "lane_lock") begin
      rx_raw = 1;
      rx_delay_bits = $urandom_range(18);
    end else begin
      rx_delay_bits = $urandom_range(65);
    end
    clocks_on = 1;
    core_clock_on = 1;
    reset_all();
    case (test_name)
      "lane_lock": test_lock();
      "lane_receive": test_receive();
      "lane_transmit": test_transmit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
