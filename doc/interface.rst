Chaffinch-LNK interface
=======================

Chaffinch-LNK joins four SerDes lanes to two 128-bit AXI4-Stream interfaces and
a register ring. This document defines what is seen at the ports of the top
level ``lnk_top`` and of the lane partition ``lnk_lane``, the block code on the
lanes, the link protocol and the registers. A testbench and a link partner can
be written from it alone.

Ports of lnk_top
----------------

All ports are synchronous to the clock named in the table. Resets are
asynchronous, active low, and are synchronized inside the design.

==========================  =====  =========  ==========================================
Port                        Dir    Clock      Use
==========================  =====  =========  ==========================================
core_clk                    in     \-         core clock, 941 ps
core_rst_n                  in     async      core reset
rx_clk0 .. rx_clk3          in     \-         recovered clock of lane N, 2.56 ns
rx_rst0_n .. rx_rst3_n      in     async      reset of lane N's receive front end
tx_clk                      in     \-         SerDes transmit clock, 2.56 ns
tx_rst_n                    in     async      reset of the four transmit back ends
ring_clk                    in     \-         register ring clock, 10 ns
ring_rst_n                  in     async      register ring reset
serdes_rx0_data[65:0] ..    in     rx_clkN    one 66-bit word per cycle, bit 0 first
serdes_rx3_data[65:0]
serdes_tx0_data[65:0] ..    out    tx_clk     one 66-bit word per cycle, bit 0 first
serdes_tx3_data[65:0]
s_axis_tdata[127:0]         in     core_clk   host transmit data
s_axis_tdest[2:0]           in     core_clk   virtual lane of the frame
s_axis_tlast                in     core_clk   last beat of a frame
s_axis_tvalid               in     core_clk
s_axis_tready               out    core_clk
m_axis_tdata[127:0]         out    core_clk   host receive data
m_axis_tdest[2:0]           out    core_clk   virtual lane of the frame
m_axis_tlast                out    core_clk   last beat of a frame
m_axis_tuser[0:0]           out    core_clk   1 on a closing beat of a failed frame
m_axis_tvalid               out    core_clk
m_axis_tready               in     core_clk
ring_in_data[15:0]          in     ring_clk   ring words from the ring master
ring_in_valid               in     ring_clk
ring_out_data[15:0]         out    ring_clk   ring words back to the ring master
ring_out_valid              out    ring_clk
scan_en                     in     \-         scan shift enable, 0 in the functional mode
test_mode                   in     \-         opens every clock gate, 0 in the functional mode
scan_in[7:0]                in     chain's    scan chain inputs
scan_out[7:0]               out    chain's    scan chain outputs
==========================  =====  =========  ==========================================

The eight scan chains each stay in one clock domain.

=====  ==========  =====================================================
Chain  Clock       Flops
=====  ==========  =====================================================
0..3   rx_clkN     lane N's receive front end
4      tx_clk      the transmit back ends of lanes 0 to 3, in that order
5      ring_clk    lanes 0 to 3, then the top's ring node
6      core_clk    the core side of lanes 0 to 3, then the link controller
7      core_clk    the VL buffer region and the replay and transmit region
=====  ==========  =====================================================

Ports of lnk_lane
-----------------

The partition's core side runs on the regional clock that the top gives it on
``core_clk``. Every output is driven by a flop.

======================  =====  =========  ==============================================
Port                    Dir    Clock      Use
======================  =====  =========  ==============================================
core_clk, core_rst_n    in     \-         gated core clock and the core reset
rx_clk, rx_rst_n        in     \-         recovered clock and its reset
tx_clk, tx_rst_n        in     \-         transmit clock and its reset
ring_clk, ring_rst_n    in     \-         ring clock and its reset
serdes_rx_data[65:0]    in     rx_clk     SerDes receive word
serdes_tx_data[65:0]    out    tx_clk     SerDes transmit word
lane_enable             in     core_clk   1 while the lane is used or trained
rx_head_block[65:0]     out    core_clk   block at the head of the deskew buffer
rx_head_count[1:0]      out    core_clk   blocks available, head included, at most 3
rx_pop                  in     core_clk   removes the head block
tx_block[65:0]          in     core_clk   block for the transmit FIFO
tx_write                in     core_clk   writes tx_block
tx_space[3:0]           out    core_clk   free transmit FIFO entries, 0 to 8
rx_locked               out    rx_clk     block lock held
rx_pending              out    rx_clk     a deskew entry in use and lane_enable set
ring_in_data[15:0]      in     ring_clk
ring_in_valid           in     ring_clk
ring_out_data[15:0]     out    ring_clk
ring_out_valid          out    ring_clk
scan_en, test_mode      in     \-
scan_in[3:0]            in     chain's    chains: 0 rx_clk, 1 tx_clk, 2 core_clk, 3 ring_clk
scan_out[3:0]           out    chain's
======================  =====  =========  ==============================================

``rx_pop`` high in a cycle takes the ``rx_head_block`` of that cycle. From the
next cycle ``rx_head_block`` and ``rx_head_count`` show the state after the
pop, so a reader that pops in cycle t may pop again in cycle t+1 only if
``rx_head_count`` was at least 2 in cycle t. ``tx_write`` high in a cycle writes
``tx_block`` into the FIFO, and ``tx_space`` counts that write from the next
cycle. The writer may write in cycle t+1 only if ``tx_space`` in cycle t, less
the write of cycle t, is at least 1. A transmit reset sets ``tx_space`` to 0
without a write: it is 0 from the third ``core_clk`` edge after ``tx_rst_n``
falls (the fourth, if the fall meets the first edge's setup window), and it
counts the free entries again from the ninth ``core_clk`` edge after
``tx_rst_n`` rises at the latest. After a core reset ``tx_space`` counts them
again from the tenth ``core_clk`` edge after ``core_rst_n`` rises at the latest
(the eleventh, if the rise meets the first edge's setup or hold window). A
write made while ``tx_space`` is 0 is discarded.

===========================================  =====================================
Path                                         Latency
===========================================  =====================================
word at serdes_rx_data to deskew buffer      written at the rx_clk edge after the
                                             one that samples the word holding
                                             the block's last bit
deskew write to rx_head_count                visible after the 3rd core_clk edge
deskew write to rx_pending                   set by the edge that writes the block
tx_write to serdes_tx_data, FIFO empty       block written at core_clk edge T is
                                             on serdes_tx_data just after the 3rd
                                             rising tx_clk edge after T
FIFO read to tx_space                        counted after the 4th core_clk edge
===========================================  =====================================

Blocks
------

A block is 66 bits. Bits [1:0] are the sync header and bits [65:2] the payload
P[63:0], with P[i] on bit i+2. Bit 0 is sent first. A header of ``2'b01`` marks a
data block and ``2'b10`` a control block. The other two values are invalid.

The payload is scrambled on the line by the self-synchronous scrambler
x^58 + x^39 + 1, which takes P[0] first: each sent bit is the payload bit XOR
the sent bits 39 and 58 places earlier. The header is not scrambled. After a
transmit reset the scrambler state is all zero. This is the state that the
unscrambled SKIP blocks sent during the reset (Resets) leave in the partner's
self-synchronous descrambler, which holds the last 58 payload bits received,
so the first scrambled block after the reset descrambles whole.

In a control block P[7:0] is the type. Every control block but SKIP and ERROR
carries a CRC-8 in P[63:56] over P[55:0]. Field bits not named below are sent as
0 and ignored, and the CRC covers them. A control block with a bad CRC-8 is
dropped, also between the blocks of a frame, and the frame goes on.

=========  ======  ===================================================================
Type       P[7:0]  Fields
=========  ======  ===================================================================
SKIP       0x1E    P[63:8] = 0. Sent by a lane when its transmit FIFO is empty, and unscrambled while
                   tx_rst_n is applied (Resets). A receiving lane deletes every control block whose
                   descrambled type is 0x1E, whatever P[63:8] holds, and every block that arrives as the
                   unscrambled SKIP block (header 10, type 0x1E, zero payload), compared on its raw bits
                   before descrambling. A block deleted on one lane alone leaves the rows one block apart
                   until the link retrains (Deskew).
ALIGN      0x2D    none. Sent as a whole row to mark row alignment.
TRAIN      0x33    P[11:8] lane-good map, P[12] reset flag, P[15:13] training round, P[19:16] proposed lane mask, P[21:20] lane that carries the block, P[25:23] round echoed
START      0x4B    P[10:8] VL, P[27:16] sequence number
TERMINATE  0x55    P[39:8] CRC-32 of the frame
ACK        0x66    P[19:8] sequence number of the last frame accepted in order
NAK        0x78    P[19:8] sequence number expected
CREDIT     0x87    P[10:8] VL, P[27:16] grant count
FILL       0x99    none. Fills a partial row and is discarded.
ERROR      0xFF    P[63:8] = 0. Written by a receiving lane in place of a block with an invalid header while locked. Never sent.
=========  ======  ===================================================================

CRC-8 uses the polynomial x^8 + x^2 + x + 1, starts at 0x00 and takes P[0]
first: for each bit b, f = crc[7] XOR b, crc = (crc << 1) XOR (f ? 0x07 : 0).
There is no final inversion.

CRC-32 is the Ethernet CRC in its reflected form: it starts at 0xFFFFFFFF, takes
P[0] first, and for each bit b, f = crc[0] XOR b, crc = (crc >> 1) XOR
(f ? 0xEDB88320 : 0). It runs over the whole START payload (its CRC-8 included)
and then every data block's payload in order, and the inverted result is sent in
TERMINATE.

A frame on the line is a START, 2 to 256 data blocks (1 to 128 beats) and a
TERMINATE. A beat is two consecutive data blocks of a frame, the first in
bits [63:0]. Control blocks other than START and TERMINATE may stand between
any two blocks of a frame.

Lanes and rows
--------------

Each lane carries one block per transmit clock cycle. The active lane mask
gives the width: ``4'b1111`` (x4), ``4'b0011`` or ``4'b1100`` (x2), or one bit
(x1). A row is one block on each active lane, and blocks are taken in lane
order within a row and row by row. The transmitter writes whole rows only,
into every active lane's FIFO in the same core cycle, and pads a partial row
with FILL blocks when nothing else is ready. A lane that finds its FIFO empty
sends SKIP. The receiving lane deletes SKIP, so a row that one lane sends a
cycle after another still arrives whole.

Block lock
----------

The receiving lane searches the 66 bit positions across two SerDes words.
Block lock is gained after 64 consecutive valid headers at one position. While
unlocked, an invalid header moves the search one bit on. While locked, headers
are counted in consecutive windows of 64, the 16th invalid header within one
window loses lock, and an invalid header is written to the deskew buffer as an
ERROR block. Blocks are written only while locked
and ``lane_enable`` is set, and SKIP is not written. A block that arrives while
the deskew buffer is full is dropped.

Deskew
------

The deskew buffer holds ``DESKEW_DEPTH`` blocks (28), and the head register
one more. A block frees its entry when it moves to the head register, so
``rx_pending`` can fall while ``rx_head_count`` still counts that block.

The lanes may differ in arrival by up to (DESKEW_DEPTH - 4) x 2.56 ns, which is
61.4 ns (24 blocks) at a depth of 28. While a row waits for its late lane, the
early lane holds its block of that row in the head register and goes on
writing one block every rx_clk cycle. Counted from the rx_clk edge that writes
the late lane's block, the early lane needs a free entry at each of the next
four edges:

=====  ===========================================================================
Edge   Reserved for
=====  ===========================================================================
1, 2   row pop: the late block reaches ``rx_head_count`` at the third core_clk
       edge, the top registers the pop at the fourth and the early lane moves its
       read pointer at the fifth (4.7 ns)
3      restripe hold: a ready row held for one core_clk cycle in the RX restripe
       moves the pointer at the sixth core_clk edge (5.6 ns), after the second
       rx_clk edge
4      pointer return synchronizer: its first flop takes the moved pointer at
       edge 3, its second at edge 4
=====  ===========================================================================

The write side compares the synchronized pointer without a further register,
so the freed entry is written at edge 5. Of the DESKEW_DEPTH + 1 places, one
holds the waiting row's block, four are reserved, and the skew takes one for
every 2.56 ns. The tolerance holds in every phase of the lane clocks against
each other and against core_clk.

A larger skew can fill the early lane's buffer, and the next block that it
receives is dropped. The rows are misaligned from then on, the frames that
follow fail their CRC-32, and the link retrains at the first of these: an
ALIGN row that arrives on some but not all active lanes, a row left
incomplete for 1,024 cycles, or eight rewinds of either side without ACK
progress. No frame is delivered good from the misaligned rows.

Training and link-up
--------------------

Each side keeps a reset flag, set by its own core reset and cleared when it
receives, after a link-up, a control block other than TRAIN and ALIGN with a
good CRC-8 (START included). The own lane-good map is the set of
lanes with block lock, masked by LINK_CONTROL.lane_allow.

Each side also numbers its training rounds. The round is 0 from the core
reset to the next start of training, and moves on by one at every later
start of training, from 7 back to 1, so round 0 is never used again before
the next core reset. The round echoed is the round of the last TRAIN received
since training started, and is 0 before one arrives.

1. While training, a side sends TRAIN rows on all four lanes. A TRAIN block
   carries the own map, the reset flag, the proposed mask, the own round and
   the round echoed. The proposed mask is the widest of x4, x2 on lanes 0-1,
   x2 on lanes 2-3 and x1 on the lowest lane that both the own map and the
   partner's last map allow, or 0 before a partner TRAIN has been received.
   While a lane of LINK_CONTROL.lane_allow is missing from either map, the
   proposal stays 0 until both maps have been unchanged for 1,024 core cycles,
   so lanes that are still locking cannot lead to a narrow mask that the
   partner leaves later. A lane that locks more than 1,024 cycles after the
   last change to either map can still leave a sent ALIGN row unanswered, and
   the link then comes up after the training timeout. The partner's map,
   proposal, reset flag and round are forgotten whenever training starts.
2. The receiver pops every lane on its own during training, reads each TRAIN
   with a good CRC-8, and discards blocks until every lane of the proposed
   mask holds ALIGN at its head. It then pops that row and is aligned. A side
   that is aligned but not yet up discards every block other than TRAIN and
   ALIGN.
3. When TRAIN rows with the own current proposal and the echo of the
   partner's current round have been sent, a received TRAIN proposes the
   same mask and echoes the own current round, that mask is not 0, and
   neither the own proposal nor the partner's round has changed for the last
   16 core cycles, the side sends one ALIGN row on the mask's lanes. Until
   then it keeps sending TRAIN rows. Lanes outside the mask send SKIP from
   then on.
4. The link is up once the ALIGN row is sent and the receiver is aligned. If
   either side's reset flag was set in the last TRAIN sent or received, both
   sides rebase: sequence numbers start again at 0, credits restart as
   described below, and the queued ACK, NAK and CREDIT are cleared. Each side
   then sends a CREDIT for every VL, and every CREDIT sent after the rebase
   carries the grant as set at the rebase or counted since.
5. After every link-up, a side sends no frame until it has received a valid
   CREDIT.

The echo stops a side that has had a core reset from answering partner TRAIN
rows that still echo its round from before the reset. The hold on the
partner's round keeps a side from answering the first TRAIN of the partner's
new round at once: its ALIGN row would then follow TRAIN rows that still echo
the partner's old round, and the partner, which waits for its own round's
echo, would wait for the training timeout. The partner may have
sent its ALIGN row on that round already, and would come up without a rebase.
The echoed round then differs from the current one, or both are 0. Every
TRAIN of round 0 carries a set reset flag, because the flag is cleared only
after a link-up and the next start of training moves the round on, so in the
second case the partner rebases too.

With every lane of LINK_CONTROL.lane_allow locking on both sides, the first
link-up needs no training timeout. Two designs facing each other came up 670
and 693 core cycles after a common reset, most of it taken by block lock
(run record Training round numbers, back-to-back run).

Training gives up after 8,192 core cycles without link-up and starts again. A
side that is up retrains when an active lane loses lock, a popped row holds
ALIGN on some but not all active lanes, a TRAIN arrives in the aligned stream,
a row stays incomplete for 1,024 cycles, eight rewinds pass without ACK
progress, or LINK_CONTROL.retrain is written.

A retrain cuts the frame being received and the frame being sent. The cut
received frame is not NAKed. At the next link-up the sender rewinds to the
oldest unacknowledged frame.

The link idles after 16 core cycles with the link up, nothing queued to send,
no frame unacknowledged or being received, no unread line or beat for the
host, no block held in a lane, no host beat and no ``rx_pending``, and a host
beat, ``rx_pending``, an access served by the top ring node (node 0) or a
retrain wakes it. While the link is up, an ALIGN row is sent ahead of the
first row after each wake and after every 16,384 rows. A wake caused only by
``rx_pending`` sends nothing, so two idle ports never wake each other. An
ACK, NAK or CREDIT that then goes out may still have an ALIGN row ahead of
it, because an ALIGN row asked for by an earlier wake (by a ring access, for
example) or by the row count waits for the next row, whenever that row is
written.

Frames, sequence numbers and retry
----------------------------------

The sender numbers frames with 12-bit sequence numbers. It holds each frame in
the replay buffer until a cumulative ACK covers it. A frame's START is sent only
once its last beat is in the replay buffer. The receiver expects one sequence
number:

- START with the expected number: the frame is accepted and written cut-through
  into its VL buffer.
- START with an earlier number (1 to 2,048 behind): a duplicate, dropped, and
  an ACK for the expected number less one is queued.
- Any other number: a gap, dropped. A NAK with the expected number is queued
  unless one has been sent since the expected number last advanced.
- TERMINATE with a good CRC-32: the frame is complete, the expected number
  advances and an ACK is queued.
- TERMINATE with a bad CRC-32, START or more than 256 data blocks inside an
  accepted frame, an ERROR block inside it, or no free line in its VL buffer:
  the frame fails, and a NAK is queued as for a gap. A START that fails a
  frame in this way is itself dropped. A TERMINATE after an odd number of
  data blocks, or after none, also fails the frame, and is not counted in
  CRC_ERROR_COUNT.

The sender's outstanding window runs from the oldest unacknowledged frame to
the last frame sent at least once. An ACK inside the window releases every
frame up to the one it names. An ACK outside it is dropped, and so is a NAK
for a number that is neither in the window nor the one after it. A queued NAK
is withdrawn when the frame it names is accepted. A NAK for number e
first acts as an ACK for e - 1, then rewinds to e, unless frame e has already
been sent again since the last rewind. A rewind, whether from a NAK, from 4,250
core cycles (4 us) without ACK progress while frames are outstanding, or from a
link-up, takes effect at the next frame boundary, and every frame from the
oldest unacknowledged one is sent again, once and in order. If an ACK has
passed the next frame by then, the sender skips to the oldest unacknowledged
frame. The lines of the frame being sent are not reused before it ends. The
frame after the current one is chosen when at most four of its beats remain
to be read, so a rewind or skip asked for later takes effect one frame later.
Link-up rewinds are not counted among the eight. Eight
rewinds without ACK progress start a retrain.

A failed or cut frame moves its VL's write point back to the frame's first
line. If the host has already been given part of it, the read point moves
back to that line too, and the reader closes the frame with one beat that
carries ``m_axis_tlast`` and ``m_axis_tuser[0]`` and zero data. Otherwise the
host sees nothing of it. Either way the frame holds no line afterwards.

Credits
-------

Credits count 256-bit lines of a VL buffer. The receiver keeps a 12-bit grant
count for each VL: set to the VL's free lines at a rebase and increased by one
for every line freed. A line is freed when the reader issues the read of its
last beat and its frame has ended with a good CRC-32. Lines of a failed or cut
frame are not counted. The sender keeps a 12-bit debit count for each VL,
increased by one for every line accepted from ``s_axis``, and set at a rebase to
the lines of that VL still held in the replay buffer. Its credit is the last
grant received less the debit, modulo 4,096. A frame's line is accepted only
with a credit of at least 1. A CREDIT whose grant would give more than 256
lines is dropped. A CREDIT is queued for a VL whenever its grant differs from
the last one sent, at every link-up, and every 1,024 cycles while the link is
awake. With no frame in flight, each VL's credit equals the receiver's free
lines.

Until the CREDIT of a VL has arrived after a rebase, that VL's credit is 0, so
nothing is accepted for it from ``s_axis``.

Host transmit interface
-----------------------

A frame is 1 to 128 beats on ``s_axis``, ending with ``s_axis_tlast``. The VL
is the ``s_axis_tdest`` of the frame's first beat, and must be held for the
frame. A frame longer than 128 beats is cut into frames of 128 beats. A beat
is taken on a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` both high.
``s_axis_tready`` comes from flops and does not depend on ``s_axis_tdest`` or
``s_axis_tvalid`` in the same cycle. It is low while the core reset is
applied, while the link is down, while the replay buffer has no free line,
while it holds 16 frames (its limit, one descriptor each) that are not yet
acknowledged, and while the transmit region's clock is stopped.

Host receive interface
----------------------

Frames are given in order within a VL. The reader picks a VL with data by round
robin at frame boundaries. It gives one beat a cycle while ``m_axis_tready`` is
high, within a frame and from one frame to the next, except that a frame's
first beat goes out only in a cycle in which the reader owns the memory that
holds beat 0 of each line (every second cycle, as in Order at shared
resources). A frame of an odd number of beats is therefore followed by one idle
cycle. Once after ``m_axis_tready`` rises, one more idle cycle can come where
the beats read ahead while it was low run out, also inside a frame. A 1-beat
frame then takes two core cycles, which is faster than the line
delivers it at x4 (one row, 2.72 core cycles). ``m_axis_tdest`` holds for the
frame. ``m_axis_tuser[0]`` is 0 on every beat of a good frame.
``m_axis_tvalid`` is low during the core reset. Every m_axis output comes from
a flop, and none depends on ``m_axis_tready`` in the same cycle.

Register ring
-------------

The ring carries 16-bit words. An access is exactly two consecutive words with
``ring_in_valid`` high, a command and then a data word, with at least one cycle
of ``ring_in_valid`` low between accesses. Every node passes each word on after
one ring_clk register stage. The nodes stand in the order top (0), lane 0 (1),
lane 1 (2), lane 2 (3), lane 3 (4).

The command word holds the write flag in bit 15, a hop count in bits [14:12]
and the register address in bits [11:0]. A node that receives hop count 0
serves the access and passes the command on with hop count 7. Any other node
passes it on with the hop count less one. For a write, the serving node stores
the data word. For a read, it replaces the data word with the register's
value. The master therefore sends hop count N to reach node N, and gets both
words back 5 cycles later.

Top registers (node 0)

=======  ================  ====  ===========================================================
Address  Name              Kind  Bits
=======  ================  ====  ===========================================================
0x000    LINK_STATUS       RO    [3:0] lanes with lock, [7:4] active mask, [8] link up, [9] idle, [10] reset flag
0x001    LINK_CONTROL      RW    [3:0] lane_allow (reset 0xF), [4] retrain: writing 1 starts a retrain, reads 0
0x002    RETRAIN_COUNT     RO    retrains since reset, wraps
0x003    CRC_ERROR_COUNT   RO    received frames that failed CRC-32, wraps
0x004    NAK_COUNT         RO    NAKs sent, wraps
0x005    REWIND_COUNT      RO    rewinds after a NAK or the replay timer, wraps
=======  ================  ====  ===========================================================

Lane registers (nodes 1 to 4)

=======  ====================  ====  =====================================================
Address  Name                  Kind  Bits
=======  ====================  ====  =====================================================
0x000    LANE_STATUS           RO    [0] block lock, [1] PRBS check on and the last word as predicted
0x001    LANE_CONTROL          RW    [0] send PRBS31, [1] check PRBS31 (reset 0)
0x002    HEADER_ERROR_COUNT    RO    invalid headers while locked, wraps
0x003    LOCK_LOSS_COUNT       RO    losses of lock, wraps
0x004    SKIP_COUNT            RO    blocks deleted as SKIP while locked, wraps
0x005    PRBS_ERROR_COUNT      RO    received words with a PRBS31 error, wraps
=======  ====================  ====  =====================================================

The top's counters are cleared by core_rst_n and the lane counters by that
lane's receive reset. Reads of other addresses return 0 and writes to them
are ignored. Read-only values are copies taken in the ring clock domain and
may lag the logic by a few microseconds.

A write to LINK_CONTROL with retrain set leaves a request for the link
controller that only core_rst_n clears. A ring reset therefore never drops
the retrain of a write whose data word the top node has taken.

With LANE_CONTROL[0] set, the lane sends the PRBS31 sequence x^31 + x^28 + 1 in
place of blocks, 66 bits a cycle, bit 0 first. With LANE_CONTROL[1] set, the
lane predicts each received bit from the 31 before it and counts the words with
a wrong bit.

Resets
------

Each reset is asynchronous, active low, and must be held for at least 100 ns,
which covers two stages of every synchronizer at the slowest clock, the enable
flop and its gate. The state after each reset alone is below. No port accepts
a transfer while the logic behind it is in reset.

A domain's logic enters reset at the first rising edge of its clock after the
reset input falls, or at the second when the fall lies inside that edge's
setup or hold window, and its ports are quiet from the edge after that on.
Each reset is released by a two-stage synchronizer in every clock domain that
uses it, so the logic of a domain leaves reset at the second rising edge of its
clock after the reset input rises, or at the third when the rise falls inside
the first stage's setup or hold window. The reset of that domain ends at this
edge, and its ports are served from the next edge on. For the ring, a command
word taken at the third rising ring_clk edge after ring_rst_n rises, or later,
starts an access that is served. Ring words that arrive earlier are dropped,
and an access whose command word was dropped is dropped whole, its data word
included, so it never reaches the later nodes and no answer returns.

The core reset also acts through synchronizers in the rx_clk0 to rx_clk3,
tx_clk and ring_clk domains, on the deskew write sides, the transmit FIFOs'
read sides and the top ring node's toggles. Every clock must therefore run at
its rated frequency while core_rst_n is held, and rx_clkN, tx_clk and ring_clk
each while its own reset is held. A core reset with a lane's recovered clock
stopped does not reset that lane's deskew write side, which stays in the state
it had (its power-up state, if the clock has not run), and the lane then passes
wrong blocks. rx_clkN must also keep running while lane N has no signal,
because a lane whose clock stops keeps its last lock state and training goes on
proposing it. ring_clk may stop while no reset is applied. The link then trains
and carries traffic on the lane_allow and LANE_CONTROL values that the ring
nodes hold, and no ring access is served until the clock runs again.

============  ===================================================================
Reset         Effect
============  ===================================================================
core_rst_n    Opens every regional clock gate, clears the link controller, the VL
              buffers' pointers, the replay buffer and all credit and sequence
              state, and flushes both sides of every deskew and transmit FIFO. It
              also clears the top ring node's retrain and access requests. It
              sets the reset flag, so the next link-up rebases both sides. After a reset of
              the sending side, the frames in its replay buffer that the
              partner has not accepted are lost. After a reset of the receiving
              side, the frames in its VL buffers are lost, and the partner sends
              again every frame it has not seen acknowledged, so the host can
              receive again frames that it had already read before the reset.
rx_rstN_n     Clears lane N's block lock, descrambler and counters, and empties
              its deskew buffer on both sides. ``rx_head_count`` reads 0 from
              the seventh core_clk edge after rx_rstN_n falls at the latest. If
              the lane's core clock is stopped, the buffer is emptied when it
              next runs, with ``rx_head_count`` at 0 from the fourth edge after
              it runs again, and the lane writes no block before then. Blocks
              popped before ``rx_head_count`` reads 0 are from before the reset.
              Lane N loses lock, so an active lane starts a retrain.
tx_rst_n      Clears every lane's transmit back end and flushes both sides of its
              FIFO. While the reset is applied ``serdes_txN_data`` carries the
              unscrambled SKIP block (sync header 10, block type 0x1E, zero
              payload), so the partner keeps block lock, and the partner
              deletes these blocks on every lane, the first included (Blocks,
              SKIP). When the reset ends, the first scrambled block
              descrambles whole (Blocks). The rows therefore stay aligned on
              every lane through a transmit reset. The blocks in the FIFOs are
              lost, and the partner sees a gap or a failed frame, which retry
              resends after the partner's NAK or, if no later frame shows the
              loss, when the replay timer finds no ACK progress. The lanes
              enter reset at one tx_clk edge unless tx_rst_n falls inside the
              setup or hold window of an edge. They can then enter it one edge
              apart, and the rows are one block apart as after a deletion on
              one lane alone.
ring_rst_n    Clears the ring nodes and returns LINK_CONTROL and every
              LANE_CONTROL to their reset values. The link stays up on its
              active mask and no frame is lost. A ring reset alone never
              starts a retrain or wakes the link, whatever was written to
              LINK_CONTROL before it. The lane_allow reset value reaches
              training at the next retrain, whatever its cause. The
              read-only registers are copies of core and receive state,
              which the ring reset does not clear. RETRAIN_COUNT and the
              other counters therefore keep their counts, and the first
              access served after the reset reads them.
============  ===================================================================

Order at shared resources
-------------------------

- VL buffer SRAMs: each VL has two single-port SRAMs, A for beat 0 and B for
  beat 1 of a line. In even cycles the writer owns A and the reader owns B,
  in odd cycles the reverse, so neither waits for the other.
- Control blocks inside frames: a control block queued while a frame is being
  sent is placed at the next block slot, ahead of the frame's next block. The
  order of control blocks among themselves is free.
- ACK and CREDIT merging: a queued ACK is replaced by a newer one, so only the
  latest is sent. The same holds for a VL's CREDIT.
- Ring accesses during traffic: a ring access never stops traffic. A write to
  LINK_CONTROL.retrain starts a retrain as any other cause does.
