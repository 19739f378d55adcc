Chaffinch-LNK design review
===========================

The plan was reviewed against the Chaffinch-LNK requirements before design
work began. Each finding was shown by working a concrete case through the
plan by hand (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the protocol's own
hazards). Nothing was simulated, synthesized or laid out for the review. Rows
R1 to R15 are the findings on the plan. The six rows after them are later
cases, found in the same way in the revised plan, CE7 is a case found by the
protocol model, and the last row is a case found by the testbench's ring
run. The fixes are carried in
the specification (Chaffinch-LNK interface) and the Chaffinch-LNK plan.

The coverage column names the tests written for each case: runs of the
top-level testbench (``+test=...``), layout and timing runs (run), and the
Murphi models of the link protocol (``make model``). Their results are in the
testbench's runs and the run records, and no result is claimed here.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 30 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At x4 a bit error turns a SKIP on lane 2 into an ERROR block. Lane 2
       then runs one block ahead of the others, every frame and every replay
       fails its CRC, and nothing starts a retrain.
     - serious
     - An ALIGN row is sent at each wake and every 16,384 rows. A popped row
       with ALIGN on some but not all active lanes starts a retrain, as do
       eight rewinds without ACK progress.
     - ``+test=line_errors``
   * - R2
     - With the host holding VL0 back, four 64-line frames use all its credit.
       The second fails its CRC after its cut-through write, and the next two
       are gaps. The replay needs 192 lines where 128 are free, so unread
       lines of the first frame are overwritten. A frame cut by a width change
       does the same.
     - serious
     - A failed or cut frame moves the write point back to the later of its
       first line and the host's read point, and the reader closes it with
       one beat carrying m_axis_tlast and m_axis_tuser[0]. The writer never
       overwrites an unread line.
     - ``+test=retry``
   * - R3
     - VL3 is at zero credit and the host drains 256 lines. No frame ends, so
       no CREDIT is sent, and the link goes idle before the 1,024-cycle
       refresh. The partner waits forever.
     - serious
     - A CREDIT is queued whenever a VL's grant differs from the last one
       sent, and a waiting ACK or CREDIT keeps the link awake.
     - ``+test=credits``
   * - R4
     - s_axis_tready is frozen high behind the stopped transmit gate. The
       host's first beat after idle completes on an edge that only samples the
       enable, and the frame is sent one beat short with a good CRC.
     - serious
     - An ungated flop holds s_axis_tready low from the edge at which the
       transmit enable falls until one cycle after the gate passes its first
       edge again.
     - ``+test=wake``
   * - R5
     - After one CRC error at x4 with one-beat frames, about 24 gap frames
       arrive before the replay, each is NAKed, and each NAK rewinds to the
       same frame. A frame cut by a width change is rewound by the link-up
       and again by its late NAK.
     - serious
     - The receiver sends one NAK per expected sequence number and none for
       a frame cut by a retrain. Rewinds act only at frame boundaries, and a
       NAK for a replay already started is ignored. The replay timer recovers
       a lost NAK.
     - ``+test=retry``, ``+test=width_change``
   * - R6
     - A line error turns a CREDIT grant of 0x100 into 0x900 and the sender
       overruns the partner's buffer. A corrupted ACK releases frames that
       were never delivered, and a corrupted VL in START writes into a buffer
       without credit.
     - serious
     - Every control block, START included, carries a CRC-8 and is dropped
       when it fails. The frame CRC-32 covers START. A CREDIT above 256 lines
       and an ACK outside the window are dropped.
     - ``+test=line_errors``
   * - R7
     - After a core reset of one side alone, the partner's absolute credit and
       sequence counts no longer match, its replay is NAKed forever and the
       next frames are dropped as duplicates. Gated flops are not reset behind
       closed gates, and a crossing FIFO reset on one side sends stale blocks.
     - serious
     - TRAIN carries a reset flag and both sides rebase at link-up. A core
       reset opens every gate. A reset on either side of a crossing FIFO
       flushes both sides. The specification states what each reset loses.
     - ``+test=resets``, ``+test=credits``
   * - R8
     - A lane fails after the lane maps are exchanged. One side picks x2 and
       the other x4, which then waits for ALIGN on lanes 2 and 3 forever.
     - serious
     - ALIGN is sent only once the partner's TRAIN proposes the same lanes,
       and training times out after 8,192 cycles.
     - ``+test=training``
   * - R9
     - s_axis_tready depended on s_axis_tdest through the credit select.
       TDEST arrives 470 ps after the edge and tready is due 441 ps after it,
       so the path fails by about 110 ps.
     - serious
     - s_axis enters a two-entry input stage. s_axis_tready is registered
       from its occupancy, and the credit and room checks use the staged beat's
       registered TDEST.
     - run: placed and routed timing of the s_axis port paths at the slow
       corner
   * - R10
     - The credit-return budget left out the VL buffer. Freeing a line only
       after the host read adds six cycles, and a TERMINATE on lane 3 adds a
       restripe cycle, 28 cycles against the bound of 24.
     - serious
     - A line is freed when the SRAM read of its last beat is issued, and the
       slip shifter and descrambler share one rx_clk stage. The budget comes
       to 22 cycles.
     - ``+test=workload`` (credit_return_cycles, TERMINATE on each lane)
   * - R11
     - Enable flops on a short ungated branch (about 50 ps) against regional
       sinks at about 450 ps give 400 ps of skew, and their hold to the gate
       is marginal.
     - serious
     - The enable flops are ordinary sinks at the common insertion beside the
       gates. Their one-cycle path keeps about 400 ps of slack.
     - run: clock report of insertion, skew and gate positions, and the enable
       paths in setup and hold at both corners
   * - R12
     - The early lane's deskew entry frees only after the late lane's pointer
       is synchronized and the row popped, so 24 entries tolerate about 54 ns
       rather than 61 ns.
     - minor
     - An entry is freed when its block moves to the head register, and the
       write side compares the synchronized read pointer without a register.
       The tolerance is (DESKEW_DEPTH - 4) x 2.56 ns, with four entries
       reserved for the row pop, a restripe hold and the pointer return
       synchronizer.
     - ``+test=skew`` at 22 words. The run ``skew_limit`` of ``make bench``
       at the tolerance in eight phases of lane 0, and one block beyond it.
   * - R13
     - The partitions stand on the south edge and own M1 to M6, and the top's
       M7 runs vertically, so no route reaches a tx_clk pin on their south
       edges.
     - minor
     - A 6 um strip south of the partitions carries the tx_clk tree, tx_rst_n
       and the SerDes connections.
     - run: the top's floorplan and routing
   * - R14
     - After a downgrade a block stranded in lane 3's deskew buffer holds
       rx_pending high, and the link never goes idle.
     - minor
     - rx_pending is masked by lane_enable.
     - ``+test=wake``
   * - R15
     - The figure of 1.36 is the raw line rate. With START, TERMINATE and
       control blocks the host sees 129/128 x 1.36 = 1.37 cycles per beat for
       128-beat frames.
     - minor
     - The lane-level figure is the requirement's, because framing cannot
       exceed the line rate. The testbench prints the host-side figure beside
       it.
     - ``+test=workload`` (both figures)
   * - ACK overtaking
     - A rewind moves the read pointer back, and before the replay reaches a
       frame an ACK releases it. Its lines are refilled from s_axis, and the
       replay sends the new data under the old sequence number.
     - serious
     - At the next frame boundary the sender skips to the oldest
       unacknowledged frame, and the lines of the frame being sent are not
       reused before it ends.
     - ``+test=retry``, ``make model``
   * - Reset flag
     - After a core reset of one side, that side reaches link-up, rebases and
       clears its flag, but the partner misses the link-up and retrains. The
       next training carries no flag, so the partner never rebases and the
       two sides' sequence numbers and credits stay apart.
     - serious
     - The flag is kept until a valid CREDIT arrives after link-up, and no
       frame is sent before it.
     - ``+test=training``, ``make model``
   * - Wake ALIGN
     - Two idle ports. The ALIGN row that one sends on waking raises the
       other's rx_pending, whose wake sends an ALIGN row back, and the two
       wake each other in turn without end.
     - serious
     - The wake ALIGN row is sent only ahead of a row with something to
       send. A wake caused only by rx_pending sends nothing.
     - ``+test=wake``
   * - Credit at rebase
     - At a rebase the sender set its credit from the partner's free space
       alone. Lines of that VL still in the replay buffer are sent again on
       top of it, and the partner's buffer overruns.
     - serious
     - At a rebase the debit is set to the VL's lines held in the replay
       buffer, and the credit stays 0 until the VL's CREDIT arrives.
     - ``+test=credits``, ``make model``
   * - START after buffering
     - The framer starts a frame whose remaining beats still need room in the
       replay buffer. A NAK for an earlier frame waits for the frame boundary,
       the frame cannot end until ACKs free room, and the ACKs wait for the
       replay.
     - serious
     - START is sent only once the frame's last beat is in the replay buffer.
     - ``+test=retry``
   * - FILL
     - Rows must be whole, and no block type can fill a partial row. A lone
       ACK or CREDIT waits until enough other blocks are ready, which on a
       quiet link may never happen.
     - serious
     - The FILL block pads a partial row and is discarded by the receiver.
       FILL blocks are not counted in the throughput figures.
     - ``+test=workload``
   * - CE7
     - A core reset falls inside a training round. The partner sends an
       ALIGN row in answer to a TRAIN from before the reset, the reset side
       comes up on it with a rebase and the partner without one, and
       sequence numbers and credits stay apart.
     - serious
     - Fixed. TRAIN carries the own training round number, 0 for the first
       round after a core reset and 1 to 7 later, and echoes the round of the
       partner's last TRAIN. A side sends ALIGN only after a TRAIN that
       proposes the same mask and echoes its current round, so an answer to a
       round from before the reset is refused. The message model with this
       rule runs in three configurations within its time limit.
     - ``make model-ce7``, ``+test=reset_in_training``
   * - Round echo
     - A side agrees on the first TRAIN of the partner's new round, which
       already echoes its own round. Its ALIGN row follows TRAIN rows that
       still echo the partner's old round, so the partner waits for the
       training timeout before the link comes up.
     - minor
     - Fixed. A side sends ALIGN only once TRAIN rows echoing the partner's
       current round have been sent and that round has held for 16 core
       cycles.
     - ``+test=ring``, ``make model-ce7``

Checked with no fault found: the SRAM read path at the slow corner (about
310 ps of the 941 ps cycle with the 10% derate, on the typical-only SRAM
model), the farthest read-select wire (one pipeline stage), the fit of the
floorplan at the planned sizes, the partition's south-edge pin pitch, the
SerDes and ring port margins, the link controller's share of the flops, the
12-bit sequence wrap, a lost ACK, a lost CREDIT, a full replay buffer, and the
change between the shift and functional modes.
