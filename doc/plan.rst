Chaffinch-LNK plan
==================

Top-level units
---------------

The top level holds four units beside the lane partitions and the six
regional clock gates. ``u_ctrl`` (``lnk_link_ctrl``) runs on the ungated core
clock. ``u_rx`` (``lnk_rx_path``) runs on the VL buffer region's clock and
``u_tx`` (``lnk_tx_path``) on the replay and transmit region's clock.
``u_ring`` (``lnk_ring_top``) is the top's ring node on ring_clk.

Every signal between units is driven by a flop. A pulse is one cycle wide.
The link controller keeps ``enable_vlbuf`` and ``enable_txrp`` equal and
issues a pulse to ``u_rx`` or ``u_tx`` only in a cycle in which both enables
are 1, so the region sees the edge that ends that cycle. While a region's
clock is stopped its outputs hold.

Signals from the link controller

==============  =======  ========================================================
Signal          Kind     Meaning
==============  =======  ========================================================
rx_hunt         level    training: the receiver pops each lane on its own, reports
                         TRAIN blocks and looks for an ALIGN row on active_mask
active_mask     level    during training the own proposal (0 before any partner
                         TRAIN), while up the active lanes. Changes only in training.
link_up         level    from link_start to link_cut
link_start      pulse    the link comes up. The transmitter rewinds to the oldest
                         unacknowledged frame at the next frame boundary and queues a
                         CREDIT for every VL.
rebase          pulse    with link_start when either reset flag was set. The receiver
                         sets its expected sequence number to 0, forgets a sent NAK and
                         sets every grant to the VL's free lines. The transmitter
                         renumbers the oldest unacknowledged frame 0, sets each debit
                         to the VL's lines in the replay buffer, and sets each last
                         grant equal to the debit, so the credit is 0 until a CREDIT
                         arrives.
link_cut        pulse    a retrain starts. The receiver cuts the frame in progress
                         without a NAK. The transmitter stops the frame being sent,
                         empties its row queue and keeps queued ACK, NAK and CREDIT.
tx_train        level    the transmitter sends TRAIN rows on all four lanes with
                         train_own_map, train_own_flag and active_mask
send_align      pulse    the transmitter sends one ALIGN row on active_mask
tx_wake         pulse    first cycle of the transmit region after a stop. An ALIGN
                         row goes ahead of the next row written, if there is one.
frames_allowed  level    link up and a valid CREDIT received since link_start
tready_hold     level    ungated flop: s_axis_tready is forced low
enable_*        level    regional gate enables, registered beside the gates
lane_enable     level    to each lane: 1 for all lanes in training, the active lanes
                         when up
==============  =======  ========================================================

Signals to the link controller

===============  =======  =======================================================
Signal           Kind     Meaning
===============  =======  =======================================================
rx_aligned       pulse    the ALIGN row on active_mask was popped in training
train_valid      pulse    a TRAIN with a good CRC-8 arrived, fields in train_map,
                          train_flag and train_mask
align_error      pulse    while up, a popped row held ALIGN on some but not all
                          active lanes
row_timeout      pulse    while up, a row stayed incomplete for 1,024 cycles
rx_busy          level    a frame is being received, a VL buffer holds unread
                          lines, the reader is inside a frame, or a lane holds blocks
received_credit  pulse    a valid CREDIT arrived (also to u_tx with its fields)
align_sent       pulse    the ALIGN row asked for by send_align was written
tx_busy          level    a row, control block, ACK, NAK or CREDIT is queued, a
                          frame is unacknowledged or unsent, or the input stage
                          holds a beat
retrain_request  pulse    the eighth rewind without ACK progress
===============  =======  =======================================================

Signals from the receiver to the transmitter

=====================  =======  =================================================
Signal                 Kind     Meaning
=====================  =======  =================================================
ack_request            pulse    send an ACK with ack_request_seq (latest wins)
nak_request            pulse    send a NAK with nak_request_seq
grant                  level    8 x 12-bit grant counts, VL 0 in bits [11:0]
received_ack           pulse    a valid ACK arrived, with received_ack_seq
received_nak           pulse    a valid NAK arrived, with received_nak_seq
received_credit        pulse    a valid CREDIT arrived, with its VL and grant
=====================  =======  =================================================

Credit-return budget
--------------------

The bound runs from the rx_clk edge that samples a TERMINATE at
``serdes_rxN_data`` to the core_clk edge that writes the CREDIT for its last
line into a transmit FIFO. Each unit keeps to its share.

=========================================  ===============
Stage                                      Core cycles
=========================================  ===============
input register, lock and descramble,       6 at worst phase
deskew write (2 rx_clk cycles)
write pointer synchronization              3
head register and registered pop           2
RX restripe                                2
parser and CRC-32 check                    1
VL write register and SRAM write           2
read issue of the last beat                2
grant update                               1
control merge                              1
TX restripe and FIFO write                 2
total                                      22 of 24
=========================================  ===============

Shared modules
--------------

=================  ==============================================================
Module             Use
=================  ==============================================================
lnk_sync           two-flop synchronizer of a level or a Gray-coded value
lnk_reset_sync     reset synchronizer, asserted at once and released after two edges
lnk_clock_gate     regional clock gate around the kit's integrated clock gate cell
lnk_sram_256x128   single-port 256 x 128 SRAM, read data in the next cycle
lnk_crc8           CRC-8 of a control block's P[55:0], combinational
lnk_crc32_step     one block's step of the frame CRC-32, combinational
lnk_ring_stage     one ring node's register stage, hop count and register port
=================  ==============================================================

``lnk_ring_stage`` gives its node the register address of a served access in
``address``, which holds from the command word on. ``read_data`` must be the
register's value for that address, as combinational logic, and is placed in
the data word. A write gives a one-cycle ``write_strobe`` with ``write_data``.
