Chaffinch-LNK plan
==================

Chaffinch-LNK is one port of the storage-fabric HBA. It joins four SerDes
lanes of 25.78125 Gb/s with 64b/66b coding to a 128-bit AXI4-Stream interface
in each direction, with eight virtual lanes (VLs), per-VL credits, link-level
retry and lane-width downgrade. What is seen at its ports and registers is
defined in the specification (Chaffinch-LNK interface). The limits named here
are the specification's and the Chaffinch-LNK requirements'.

The design is built in ASAP7 as two levels. The lane partition ``lnk_lane`` is
hardened once and placed four times as ``u_lane0`` to ``u_lane3``. It contains
one lane's receive front end, deskew buffer, transmit FIFO and back end, and
its ring node. The top level ``lnk_top`` contains the RX and TX restripe, the
framer and parser, the eight VL buffers and the replay buffer in 18 SRAMs, the
credit and sequence state, the link controller, the top's ring node and the
six regional clock gates. The core clock runs at 1.0625 GHz (941 ps).

Each cell area, flop count and outline below that rests on a cell count is an
estimate from the planned sizes (about 18,000 cells and 3,000 um2 of cells for
each level's logic). Figures marked (est.) are of this kind. Synthesis of the
frozen RTL corrected the sizes at RTL freeze:

=====================  =====================  ==============================
Level                  Planned cells          Corrected estimate
=====================  =====================  ==============================
partition              about 18,000           17,818 (DESKEW_DEPTH 28)
top, own logic         about 18,000           about 70,000
design                 about 90,000           about 141,000 (top and four
                                              partitions)
=====================  =====================  ==============================

The top grew with the function: the per-line frame-end and odd flags of the
eight VL buffers (4,096 flops with their write enables and a 2,048-way read
select, about 20,000 cells) and the transmit path. The top's synthesis of
commit d70d06c has 80,657 cells with buffers and ties (sign-off size check,
record lnk_top route-4). The outline stays the one frozen at RTL freeze.

Rates and throughput
--------------------

A lane carries one 66-bit block in each SerDes word. rx_clk and tx_clk run at
the block rate, and no gearbox is needed. At x4 a row of four blocks holds two
128-bit beats. The core datapath moves one beat a cycle, which gives it 36% of
headroom over the line at x4.

=================================  ==========================  ==============
Quantity                           Arithmetic                  Value
=================================  ==========================  ==============
block rate per lane                25.78125 Gb/s / 66          390.625 MHz
block period, rx_clk and tx_clk    1 / 390.625 MHz             2.56 ns
beat period at x4                  2.56 ns / 2                 1.28 ns
core cycles per beat at x4         1.28 ns / 0.941 ns          1.36
core cycles per beat at x2         2.56 ns / 0.941 ns          2.72
core cycles per beat at x1         5.12 ns / 0.941 ns          5.44
payload rate at x4                 128 bit / 1.28 ns           100 Gb/s
core datapath rate                 128 bit / 0.941 ns          136 Gb/s
headroom at x4                     1.36 - 1                    36%
=================================  ==========================  ==============

Throughput is counted on the lanes. ``rx_cycles_per_beat`` and
``tx_cycles_per_beat`` are the core cycles per two blocks carried at x4 during
the sustained workload, with SKIP and FILL blocks not counted, printed with
two decimals. A saturated line gives 1.36, which is the requirements' figure.
FILL blocks are left out because they carry nothing and are sent only when
less than a row is ready, which never happens on a saturated line. Control
blocks count as carried, since framing cannot raise the line rate.

The host sees the framing too. A frame of L beats costs 2L data blocks, one
START and one TERMINATE, and the host-side figure is (L + 1) / L of the lane
figure, 129/128 x 1.36 = 1.37 for 128-beat frames. The testbench prints both.
The ALIGN row sent every 16,384 rows takes 0.006% of the line and is not
corrected for.

Frames of one or two beats do not fill the line at x4. Such a frame takes one
row or a row and a half, so the 16 frames that the replay buffer holds (Top
level) are sent in less than the ACK round trip, and the sender then waits
for the ACK of the first. The frame length that fills the line depends on
how soon the partner acknowledges.

On the receive side the reader gives the host a frame's first beat only in a
cycle in which it owns the SRAM that holds beat 0 of each line, every second
cycle, so a frame of an odd number of beats is followed by one idle cycle
(Chaffinch-LNK interface, Host receive interface). With ``m_axis_tready``
high and frames waiting, the host sees these rates:

=============  ====================
Frame          Core cycles per beat
=============  ====================
1 beat         2.00
2 beats        1.00
3 beats        1.33
8 beats        1.00
=============  ====================

Even 1-beat frames are read faster than the line delivers them at x4 (one
row, 2.72 core cycles, for each frame).

Clocks, resets and modes
------------------------

====================  ============================  ========  ================  =========  =====
Clock                 Enters the top                Period    Domain            Insertion  Skew
====================  ============================  ========  ================  =========  =====
core_clk              north edge, centre            941 ps    link controller,  450 ps     100 ps
                                                              six regions       target,
                                                                                600 max
rx_clk0 to rx_clk3    south edge, under lane N      2.56 ns   lane N's front    350 ps     80 ps
                                                              end and deskew
                                                              write side
tx_clk                south edge, centre            2.56 ns   transmit back     600 ps     100 ps
                                                              ends
ring_clk              west edge                     10 ns     ring nodes        600 ps     100 ps
====================  ============================  ========  ================  =========  =====

Insertion and skew are limits at the slow corner (SS, 0.63 V, 100 C) with OCV.
The clocks are asynchronous to each other. Each crossing uses one of the forms
below, and its paths carry ``set_max_delay`` of one core period (941 ps) with
the hold check removed. The bound keeps the bits of a Gray-coded pointer
within one core cycle of each other, which prevents the reading side from
sampling two changed bits.

===========================  =====================  ============================
Crossing                     Direction              Form
===========================  =====================  ============================
deskew buffer                rx_clkN to core_clk    Gray pointers, entries held
                                                    stable until read
transmit FIFO                core_clk to tx_clk     Gray pointers, entries held
                                                    stable until read
rx_pending, rx_locked        rx_clkN to core_clk    ``lnk_sync`` in the ungated
                                                    link controller
lane_enable                  core_clk to rx_clkN    ``lnk_sync``
ring commands                ring_clk to core_clk   toggles through ``lnk_sync``,
                                                    values held, toggles cleared
                                                    by the core reset only
register copies              core_clk to ring_clk   request and acknowledge,
                                                    data held under them
===========================  =====================  ============================

Each reset is synchronized inside every level that uses it by
``lnk_reset_sync``, which asserts at once and releases after two edges of its
clock. All other flops use synchronous reset, because the kit has no scan flop
with an asynchronous reset. A region whose gate is stopped keeps its
synchronized reset asserted until its clock returns, and takes the reset on
its first edges after the gate opens. The core reset itself opens every gate.

The longest sequence that a reset must cover is the core reset reaching a
stopped region: two synchronizer edges, one edge to set the enable flop, one
for the gate to pass, and one synchronous reset edge. These five edges take
4.7 ns in the functional mode and 50 ns at the 100 MHz shift clock. The ring
reset needs three edges of ring_clk, 30 ns. The retrain and access toggles of
the top's ring node are cleared by the core reset through a ring_clk
synchronizer, also in three ring_clk edges, and the ring reset leaves them
alone. Clearing only the ring end would make the controller see a toggle after
an odd number of requests. With one period of phase added,
every case stays within 60 ns, well inside the specification's minimum of
100 ns.

======  ===================  =======  =========  ==========================
Mode    Clocks               scan_en  test_mode  Clock gates
======  ===================  =======  =========  ==========================
func    as above             0        0          driven by the link
                                                 controller
shift   every clock 100 MHz  1        1          open, through the SE pin
======  ===================  =======  =========  ==========================

Scan chains
-----------

Each chain stays in one clock domain. A partition has four chains, on
scan_in[0] to scan_in[3] (rx_clk, tx_clk, core_clk and ring_clk in that
order). Their pins are on the west edge for scan_in and the east edge for
scan_out, as for the ring. The top joins the tx, core and ring chains from
lane to lane through the channels. The reset synchronizers are not scanned.

=====  ==========  ======================================================
Chain  Clock       Flops, in chain order
=====  ==========  ======================================================
0..3   rx_clkN     lane N's receive front end and deskew storage
4      tx_clk      transmit back ends of lanes 0 to 3
5      ring_clk    ring nodes of lanes 0 to 3, then the top's ring node
6      core_clk    core side of lanes 0 to 3, then the link controller
7      core_clk    VL buffer region, then the replay and transmit region
=====  ==========  ======================================================

Lane partition
--------------

The receive front end runs on rx_clk. The SerDes word is registered at the
input. One stage then holds block lock on the sync header with a 66-position
slip shifter over two words and the 64-bit parallel descrambler. A second
stage deletes SKIP blocks and writes the deskew buffer. The front end is
therefore two rx_clk cycles.

The deskew buffer holds ``DESKEW_DEPTH`` entries (28) of 66-bit blocks in
flops, written in rx_clk and read in the lane's gated core clock. The core
side registers the head block and a count of available blocks for the top, and
registers the top's pop, so no combinational path crosses the partition edge.
The core pops at most one row a cycle, faster than any lane delivers a block.
The ±100 ppm offset of rx_clk therefore cannot fill the buffer, and needs no
compensation beyond SKIP deletion.

An entry is freed when its block is copied into the head register, so an
early lane holds DESKEW_DEPTH blocks in its entries and one more in the head
register while a row waits for the late lane. The early lane goes on writing
one block at each of its rx_clk edges. The table follows the entry freed by
the row pop, from the rx_clk edge that writes the late lane's block, with the
lanes in phase and every core_clk step at its latest:

=========  ==================================================================
Time (ns)  Event
=========  ==================================================================
0          rx_clk edge 0 writes the late lane's block
2.56       rx_clk edge 1, the early lane writes a free entry
2.82       core_clk edge 3, the late block is counted in ``rx_head_count``
3.76       core_clk edge 4, the top registers the row pop
4.71       core_clk edge 5, the early lane's read pointer moves
5.12       rx_clk edge 2, the early lane writes a free entry
5.65       core_clk edge 6, the pointer moves here if the RX restripe held the
           row for one cycle
7.68       rx_clk edge 3, the early lane writes a free entry, and the pointer
           return synchronizer's first flop takes the moved pointer
10.24      rx_clk edge 4, the early lane writes a free entry, and the second
           flop takes the pointer
12.80      rx_clk edge 5, the early lane writes the freed entry, since the
           write side compares the synchronized pointer without a register
=========  ==================================================================

Four entries are therefore reserved, and with one place taken by the waiting
row's block in the head register, the skew may fill the other DESKEW_DEPTH - 4
entries. The tolerance is (DESKEW_DEPTH - 4) x 2.56 ns, 61.4 ns at a depth of
28. Without a restripe hold the pointer moves before the second rx_clk edge
and three entries would do, and a hold of two cycles (6.6 ns) still moves it
before the third rx_clk edge. The restripe holds a row when two event blocks
meet at the head of its row buffer, because the parser then takes one block a
cycle.

A probe around the testbench's skew_limit run measured the loop at the
tolerance (run record deskew-tolerance): the late write to the pointer move took at most 5.7
ns with a one-cycle hold and 6.3 ns with a two-cycle hold, and the move to the
synchronizer's output at most 5.0 ns, which fits the table. The early lane
kept at least one entry free in each of eight lane phases. One block beyond
the tolerance (64.0 ns) it overflowed. Runs between the two do not measure the
design's margin, because the testbench's partner may add a word to lane 0's
lag under load.

The depth was set from the partition's first synthesis (Yosys to ASAP7 RVT
cells at the slow corner, before scan). Every depth in the accepted range
falls short of the planned 18,000 cells, and 28 comes nearest, so 28 is used.
Nothing was added to the partition to reach the planned size.

=============  ===================  ========  =======  ===========
DESKEW_DEPTH   Tolerance            Cells     Flops    Area (um2)
=============  ===================  ========  =======  ===========
16             12 x 2.56 = 30.7 ns  11,018    2,484    1,558
24             20 x 2.56 = 51.2 ns  12,994    3,041    1,873
28 (used)      24 x 2.56 = 61.4 ns  13,984    3,313    2,032
=============  ===================  ========  =======  ===========

The transmit side has an 8-entry FIFO, written in core_clk and read in tx_clk.
The back end reads one block a cycle, sends SKIP when the FIFO is empty,
scrambles the payload and registers the SerDes word. The ring node runs on
ring_clk and holds the lane registers, the PRBS31 generator on the transmit
word and the checker on the received word.

=========  ==============================================================  ==============
Domain     Main contents                                                   Flops (est.)
=========  ==============================================================  ==============
rx_clk     input and slip words, descrambler, block register, lock,        2,000
           deskew storage (24 x 66 = 1,584), write pointer
core_clk   transmit FIFO storage (8 x 66 = 528), head register and count,  650
           pointers and synchronizers
tx_clk     scrambler, SerDes word register, PRBS31 generator, read         200
           pointer
ring_clk   ring stage, lane registers and counter copies                   130
=========  ==============================================================  ==============

Top level
---------

The receive path is placed in the VL buffer region. The RX restripe takes one
row a cycle from the active lanes through the lane map into a row buffer and
gives two blocks a cycle to the parser. The parser checks CRC-8 on control
blocks and CRC-32 over frames, and writes accepted frames cut-through into
their VL buffer. The host read side picks a VL at frame boundaries and drives
m_axis through an eight-way read select that is pipelined along the north
band.

The transmit path is placed in the replay and transmit region. s_axis enters a
two-entry input stage, from which beats are written into the replay buffer.
The replay buffer keeps one descriptor for each frame, 16 in all, so it holds
at most 16 frames however few of its 256 lines they use, and s_axis_tready is
low while 16 frames are unacknowledged.
s_axis_tready is registered from the stage's occupancy, and the credit and
room checks use the staged beat's registered TDEST, so no port path runs from
an s_axis input to s_axis_tready. The framer reads frames from the replay
buffer, adds START and TERMINATE, merges control blocks, and the TX restripe
writes whole rows into the active lanes' FIFOs.

The TX restripe registers each partition's ``tx_space`` beside its row choice,
so no path runs from a partition's pin across the die into that choice. The
registered space of a cycle is the partition's space of the cycle before,
which counts neither the write of that cycle nor the write of this one, so
the restripe writes a lane in the next cycle only if the registered space,
less both writes, is at least 1. Apart from writes, ``tx_space`` falls only
when a transmit reset reaches the partition's core side, which the
registered space would see a cycle late, and at a core reset, which resets
the restripe too. The room check therefore also stops
on the top's own two-flop synchronizer of ``tx_rst_n``. It runs on the
ungated core clock, so it is current when the transmit region's clock
restarts, and it is at most one cycle behind the partition's synchronizer,
which sets ``tx_space`` to 0 one edge after its output falls. With both, the
restripe never makes a write that the partition's rule (Chaffinch-LNK
interface, Ports of lnk_lane) refuses, which the testbench checks in every
run (Simulation checks). The stage keeps one FIFO entry fewer in flight than
the rule allows, and the FIFO's eight entries still cover the room loop at
x4 (1.36 cycles per beat in the workload run).
This stage and the reader's per-VL lookup copies below were added after the
freeze for the setup misses of route-6 eco3 (524 of 622 endpoints from
``tx_space``, worst -51.3 ps, and the flag array's read lookup at -50.3 ps).

The reader looks up the end and odd flags of its current line in every cycle.
Each VL's 512 flags are selected from a copy of the lookup line of its own
(eight copies of 8 bits), so each select tree starts beside its flags rather
than at one register across the flag array.

===========  =========  =================================  =======================
Memory       Instances  Organization                       Contents
===========  =========  =================================  =======================
VL buffer    16         two fakeram_256x128 per VL, A for  256 lines of 256 bits
                        beat 0 and B for beat 1            (8 KB) per VL
replay       2          as a VL buffer                     256 lines (8 KB)
===========  =========  =================================  =======================

Each SRAM is single-port. In even cycles the writer owns A and the reader owns
B, and in odd cycles the reverse, with a one-beat skid register on each side
to meet the phase. Both sides then move one beat a cycle. The SRAM's only
Liberty view is typical (218 ps access), and the flow times it with a 10%
derate. The read path from the clock to the read data register comes to about
310 ps of the 941 ps cycle, an estimate on that model.

Top-level units
---------------

The top level holds four units beside the lane partitions and the six
regional clock gates. ``u_ctrl`` (``lnk_link_ctrl``) runs on the ungated core
clock. ``u_rx`` (``lnk_rx_path``) runs on the VL buffer region's clock and
``u_tx`` (``lnk_tx_path``) on the replay and transmit region's clock.
``u_ring`` (``lnk_ring_top``) is the top's ring node on ring_clk.

Every signal between units is driven by a flop. A pulse is one cycle wide.
``link_up``, ``link_cut``, ``rebase`` and ``active_mask`` reach most of the
design, so the link controller drives them from copies of equal value, each
placed beside its own loads. The TX restripe has its own ``link_up`` and
``link_cut``, the rest of ``u_tx`` its own ``link_cut`` and ``rebase``, and
``u_tx`` its own ``active_mask``. ``u_rx`` and the rest of ``u_tx`` share the
first ``link_up``. These flops carry the ``keep`` attribute, because synthesis
merges flops with the same input.
The link controller keeps ``enable_vlbuf`` and ``enable_txrp`` equal and
issues a pulse to ``u_rx`` or ``u_tx`` only in a cycle in which both enables
are 1, so the region sees the edge that ends that cycle. While a region's
clock is stopped its outputs hold.

Signals from the link controller

==============  =======  ========================================================
Signal          Kind     Meaning
==============  =======  ========================================================
rx_hunt         level    training: the receiver pops each lane on its own, reports
                         TRAIN blocks and looks for an ALIGN row on active_mask.
                         Falls when rx_aligned is taken, rises again if
                         active_mask changes.
active_mask     level    during training the own proposal (0 before any partner
                         TRAIN), while up the active lanes. Changes only in training.
link_up         level    from link_start to link_cut
link_start      pulse    the link comes up. The transmitter rewinds to the oldest
                         unacknowledged frame at the next frame boundary and queues a
                         CREDIT for every VL.
rebase          pulse    with link_start when either reset flag was set. The receiver
                         sets its expected sequence number to 0, forgets a sent NAK and
                         sets every grant to the VL's free lines. The transmitter
                         clears its queued ACK, NAK and CREDIT, renumbers the oldest
                         unacknowledged frame 0, sets each debit
                         to the VL's lines in the replay buffer, and sets each last
                         grant equal to the debit, so the credit is 0 until a CREDIT
                         arrives.
link_cut        pulse    a retrain starts. link_up is already low in this cycle. The
                         transmitter stops the frame being sent, empties its row queue
                         and keeps queued ACK, NAK and CREDIT, except that a rebase
                         clears the queued ACK, NAK and CREDIT.
rx_link_down    level    the inverse of link_up, from a register of its own that is
                         placed near the parser. The receiver takes frames, ACK, NAK
                         and CREDIT only while it is low, and cuts the frame in
                         progress without a NAK when it rises.
tx_train        level    the transmitter sends TRAIN rows on all four lanes with
                         train_own_map, train_own_flag and active_mask. Low from
                         send_align on.
send_align      pulse    the transmitter sends one ALIGN row on active_mask
tx_wake         pulse    first cycle of the transmit region after a stop. An ALIGN
                         row goes ahead of the next row written, if there is one.
                         Not given after a wake caused only by rx_pending or by a
                         retrain.
frames_allowed  level    link up and a valid CREDIT received since link_start
tready_hold     level    ungated flop: s_axis_tready is forced low
enable_*        level    regional gate enables, registered beside the gates. A
                         lane leaving active_mask gets one more edge, so its core
                         side sees lane_enable low before its gate stops.
lane_enable     level    to each lane: 1 for all lanes in training, the active lanes
                         when up
==============  =======  ========================================================

Signals to the link controller

================  =======  =======================================================
Signal            Kind     Meaning
================  =======  =======================================================
rx_aligned        pulse    the ALIGN row on active_mask was popped in training,
                           ignored while active_mask is 0
train_valid       pulse    a TRAIN with a good CRC-8 arrived, fields in train_map,
                           train_flag and train_mask
align_error       pulse    while up, a popped row held ALIGN on some but not all
                           active lanes
row_timeout       pulse    while up, a row stayed incomplete for 1,024 cycles
rx_busy           level    a frame is being received, a VL buffer holds unread
                           lines, the reader is inside a frame, or a lane holds blocks
received_credit   pulse    a valid CREDIT arrived (also to u_tx with its fields)
received_control  pulse    while up, a START, TERMINATE, ACK, NAK or CREDIT with a good
                           CRC-8 arrived. It clears the reset flag.
align_sent        pulse    the ALIGN row asked for by send_align was written
tx_busy           level    a row, control block, ACK, NAK or CREDIT is queued, a
                           frame is unacknowledged or unsent, or the input stage
                           holds a beat
retrain_request   pulse    the eighth rewind without ACK progress
================  =======  =======================================================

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

==============================================  ================
Stage                                           Core cycles
==============================================  ================
input register, lock and descramble,            6 at worst phase
deskew write (2 rx_clk cycles)
write pointer synchronization                   2
head register and registered pop                2
RX restripe row buffer and pair take            2
block decode                                    1
parser and CRC-32 check                         1
reader limit update, frame select and read      3 at worst phase
issue of the last beat
freed line register and grant update            2
control merge                                   1
TX restripe and FIFO write                      2
total                                           22 of 24
==============================================  ================

The lane compares the synchronized write pointer with its read positions in
Gray code, so the pointer needs no binary register before the head count.
The reader issues beat 0 only in a cycle in which it will own the other SRAM,
which costs one cycle at the worse phase.

On an idle link every gated region is woken by ``rx_pending``, which rises at
the rx_clk edge that writes the first block into the deskew buffer. From that
write the wake takes four core edges (two synchronizer edges, the enable flop
and the gate's first edge), and the pointer synchronization starts at that
first edge. The wake is hidden when a lane ahead of the others or an earlier
row of the frame wakes the link. It adds up to three cycles when the
TERMINATE's own row is the first to arrive.

The workload run measures the bound with a one-beat frame ending on each lane
of an idle link. Its worst case (TERMINATE on lane 3) is 23 cycles. There the
TERMINATE's word took one rx_clk cycle (3 core edges), its row waited two
cycles for a block of a skewed lane, the wake was hidden, and the testbench
adds up to two edges because it dates the FIFO write from the CREDIT seen on
``serdes_tx``.

Core clock trunk
----------------

core_clk enters at the north-centre pin (x = 242 um). A root buffer beside the
pin drives a short trunk to a cluster of the six regional gates and to the
link controller's branch. The gates are ICG cells behind ``lnk_clock_gate``
and stand within about 20 um of the pin. Their clock pins arrive 60 to 150 ps
after the root. Each gate drives the tree of one region.

=============  =====================================  ======================  ============
Gate           Region                                 Tree after the gate     Sinks (est.)
=============  =====================================  ======================  ============
gate_lane0..3  core side of lane N                    lane trunk to the       650 each
                                                      partition's core_clk
                                                      pin, then the
                                                      partition's tree
gate_vlbuf     RX restripe, parser, VL buffers, read  along the north band    5,000
               select, m_axis                         and the channels
gate_txrp      input stage, replay buffer, framer,    around the centre       1,800
               TX restripe
none           link controller and enable flops       ungated branch          250
=============  =====================================  ======================  ============

Every sink is planned at 450 ps of insertion, against the limit of 600 ps,
with 100 ps of skew across the top and the partitions.

========================================  ===========================
Segment (slow corner)                     Plan
========================================  ===========================
root pin to a gate's clock pin            60 to 150 ps
gate, CLK to GCLK                         about 50 ps
lane trunk, gate to partition pin         to reach 300 ps at the pin
partition tree, pin to sinks              150 ps
VL buffer and replay trees                to reach 450 ps at sinks
link controller branch                    450 ps at sinks
========================================  ===========================

The flow builds the trunk by hand and each region's tree with the tree
builder. A BUFx16f (SLVT) beside the pin drives the gate cluster and the
ungated branch's root buffer. Each region's tree is built on its own from
SLVT buffers (BUFx4 to BUFx12), with the SRAMs' clock pins held back and
hung afterwards on a BUFx12 of their own next to their region's nearest
leaf. The regions then come out at different insertions, because the lane
nets carry one partition pin each and the partitions add their own tree. The
balance step moves the SRAM buffers to the tree level nearest their region's
median, lifts leaves that arrive more than 40 ps after the median one level,
and delays the early regions' roots with BUFx2 chains until their medians
meet the latest one. The latest region is not delayed, so it sets the
insertion. The figures after balancing, with placement parasitics at the
slow corner, are these (record lnk_top route-4):

===========================  ======  ===============  ===============
Region                       Sinks   Median (ps)      Range (ps)
===========================  ======  ===============  ===============
ungated branch               208     391              346 to 435
gate_lane0 to gate_lane3     1 each  375 to 388       (partition pin)
gate_vlbuf                   8,374   384              350 to 414
gate_txrp                    3,190   381              364 to 447
===========================  ======  ===============  ===============

The gates' clock pins arrive 35 ps after the root. The routed figures, across
both levels, come from the project's clock report.

The tree builder hangs a few flops directly on a branch net of a region
rather than on a leaf. On the fifth pass these were u_ctrl.s_axis_tvalid_reg,
tready_hold and link_start on the third level of the ungated branch, 54 to
78 ps before the region's median on the routed database, and two of them are
port registers. The top's ECO stage therefore gives every flop on a branch
net that arrives more than 20 ps before its region's median a chain of BUFx2
delay buffers of its own (one for each 33 ps), placed beside it, before the
ECO's repairs (``flow/lnk_top.eco.tcl``).

The tree step balances with placement parasitics, and on the fifth pass the
routed lane regions came out about 45 ps before the others. The ECO reads
each region's median again with the routed wires, counting a partition's
sinks at its Liberty view's min clock tree path (97.6 ps at the slow
corner), and delays each early region's root once more by one BUFx2 for
each 24 ps. It then gives each flop that misses setup in the functional
mode a BUFx2 chain on its own clock pin (useful skew): enough to meet setup
with 10 ps to spare, as far as its outputs' setup slack and its D input's
hold slack leave 10 ps, and no later than the top's latest sink. A wire on
a failing path over 80 um and 60 ps long gets a repeater half way. The ECO
does not repair setup by resizing, since the repair tool times the nets
that it touches without their wires at that step.

The min clock tree path undercounts the partitions. Flat timing with the
nets across the partition pins joined (Physical checks, Flat timing) puts a
partition's core_clk flops 130 to 140 ps behind the arrival at its pin at
the slow corner (sixth pass, third ECO), where the view gives 97.6 ps (min)
and 115.3 ps (max). The view is written with an ideal transition at the
clock port, and its clock-to-output arcs are indexed by output load only,
while the top's wire delivers a slow transition to the partition's first
tree buffer. Flat timing without the joined nets had matched the min path
within 6 ps only because it left the top's wire into the pin out. Balanced
at the min path, the partitions end about 40 ps after the top's regions'
median, and the lane gates' delay chains cost the paths from the
partitions' outputs (the transmit blocks) as much. Writing the partition's
views at the transition that the top delivers, or counting the partitions
at their flat figure, is the next change; neither is made.

The tree builder does not hold the SDC's clock-path slew limit: on the fifth
pass 23 core_clk tree nets were over 70 ps in its own estimate and 160 pin
edges once routed, worst at the transmit region's leaf buffers behind a
fifth-level buffer 165 um away. Neither the builder's buffer-distance
setting nor a repeater tree by position at the ECO met the limit within the
600 ps insertion (record lnk_top clock trials), and the limit stays open.

Since commit ae83b51 the ECO takes three more steps, from the routed
database's timing. They first ran on a routed pass in the sixth pass's
fourth ECO (record lnk_top route-6 eco4), with the results given after the
list:

- Long clock branches: a core_clk branch net below the VL buffer or
  transmit gate whose worst leaf input sees more than 150 ps of slew at the
  slow corner gets a BUFx12f for the half of its leaves farther from its
  driver, at their centre. On the sixth pass these are
  ``clknet_3_4_0_gate_txrp`` (16 leaves, 202.5 ps) and
  ``clknet_5_0_0_gate_txrp`` (11 leaves, 209.8 ps), which hold the transmit
  region's tail; with the new nets counted without wires the region's
  latest sink moves from 478.8 to 440.6 ps. This is the fourth attempt at
  clock-path slew, and the first that buffers only the branches that miss
  by more than twice the limit.
- Useful skew stops at the earliest sink that keeps its place plus 95 ps,
  so that the delayed flops do not become the new tail, and its hold bound
  takes the scan input as well as D (81 flops delayed in that reading,
  against 283 with the latest sink as the bound).
- ring_clk: each partition counts at its pin's arrival plus its view's min
  ring_clk tree path (65.9 ps), the top's ring registers at their median;
  the early ones get a BUFx2 each 24 ps, on the partition's pin or at the
  registers' root. On the sixth pass: lane 2 three, lanes 1 and 3 one each,
  the registers four.

On the fourth ECO the ring_clk balance brought ring_clk skew to 59.9 ps at
the slow corner (from 169.4 ps). The branch split took the far leaves'
input slew off the top of the list, but routed, the split's far halves
arrive later than before: the transmit region's latest sink went from 479
to 502 ps and core_clk skew from 106.6 to 129.7 ps, against the 440.6 ps
read without wires. The useful-skew bound delayed 81 flops and left setup
at -89.9 ps flat, against -65.4 ps with 283 flops on the third ECO. The
split needs a far half no later than the near one, and the bound trades
setup against a skew figure that misses its limit either way.

Since commit 0e9c7c7 a threshold swap follows the ECO (``flow/vt_swap.tcl``).
The kit's R, L and SL flavours of a cell share their outline, pins and
obstructions and differ only in the implant layer, so a master swap leaves
every wire valid and nothing is routed again. The stage reads the ECO's
extraction and swaps three groups to SLVT: the delay buffers of the four lane
trunk chains (22 BUFx2), every cell on a path within 10 ps of missing setup at
the slow corner, and the driver of every pin over its slew limit. A cell
whose outputs hold less than 10 ps of hold slack keeps its flavour, and a
swapped cell whose output misses hold afterwards is swapped back. On the clean
build's routed top the misses sort into these classes (record threshold
swap):

==================================================  =========  ==========
Class, from the worst path's start (slow corner)    Endpoints  Worst (ps)
==================================================  =========  ==========
partitions' rx_head_block to the receive restripe   15         -90.4
flag array read (lookup_line_n)                     11         -70.1
flag array write (event_vl)                         80         -53.1
transmit restripe (room_write_last to tx_block)     40         -25.7
others                                              15         -19.1
==================================================  =========  ==========

The stage's own timing went from -90.4 ps at 161 endpoints to -37.4 ps at 7,
with 918 cells swapped (SLVT from 3.87% to 4.94% of the top's cells, against
the limit of 25%) and hold unchanged at +2.06 ps. The cells on the partitions'
receive paths were SLVT already, so what is left of that class is its launch
clock. Each bypassed BUFx2 of a lane chain moves the partitions about 25 ps
earlier at the slow corner and 11 ps at the fast one, and after the second,
hold from the partitions into the transmit restripe's ``space_seen`` misses
(``scripts/setup_classes.tcl``, run by hand on the same database).

Since commit cd54d9e a second ECO round follows the threshold swap
(``flow/lnk_top.eco2.tcl``, stage ``13_eco2``), through the same script as
the first (``flow/eco.tcl``), with its own edits and then the same slew and
hold repairs and the same routing of the changed nets and their
neighbours. Its edits are few, so that its detailed route stays short:

- a BUFx12f half way along a lane trunk's last wire where the partition's
  pin sees more than 150 ps of slew. On the clean build lane 3's last wire
  ran about 110 um from its wire buffer and reached the pin with 266.6 ps,
  and the partition's view gave its receive outputs 303.6 ps from the pin
  against 260.9 ps on lane 2 with 69 ps of slew;
- a BUFx4f beside each register clock pin over the SDC's clock-path limit
  at the slow corner (70 ps), where the register's outputs keep 25 ps of
  setup slack: the transmit gate's enable flop ``enable_txrp`` hung on a
  branch net whose driver stands about 110 um away (79.1 ps at SS,
  76.21 ps at TT against the 60 ps bar);
- a BUFx6f half way along each wire of a failing path longer than 80 um
  and slower than 40 ps.

On the clean build's routed top after the swap the round added 46 cells
(37 of them hold buffers) and routed 76 changed nets and 370 beside them
clean on its second attempt, after DRT-1231 at an untouched scan enable
(``u_rx.u_reader.u_flags.odd_flag[1][192]/SE``). Its own extracted timing
went from -37.4 ps at 7 endpoints to -30.1 ps at 2, and hold from +2.06 to
+8.83 ps (record second ECO round). Lane 3's receive paths pass. The
repeaters on lane 2's path took 1.8 ps off it: its three wires of 105 to
142 um are 40 to 55 ps each, so half of one is about a quarter of that
plus the repeater's own delay. What is left of the class is the receive
restripe's place: its drain select sits at x = 100 um, west of lane 0,
while the partitions' pins lie between x = 111 and 373 um, so each path
from lane 2 or 3 crosses the north band up to three times. The slew pin
``place17315/A`` ends a 143 um wire from a BUFx10 that the round's
``repair_design`` did not split, and ``_079720_/Y`` came out 0.4 ps over
the limit after the round's reroute; why the repair passed over the first
was not traced (it may time the wire by its own estimate rather than by
the extraction).

Clock pins must see at most 60 ps of slew at the typical corner. The trees are
built and repaired at the slow corner, so the SDC sets the clock-path limit
for that corner. The kit's clock buffers (BUFx4 to BUFx12, LVT and SLVT) have
1.29 to 1.53 times their typical transition at the slow corner, read from the
Liberty tables at 20 to 80 ps of input slew and 12 to 92 fF of load. The
wire's share of a pin's slew does not scale with the corner, and a leaf net
adds at most about 15 ps. A pin at 70 ps at the slow corner therefore reaches
at most (70 - 15) / 1.29 + 15 = 58 ps at the typical one, and 70 ps is the
limit that the SDC sets on every clock. The project's clock slew check reads
every tree pin in each mode at the slow, typical and fast corners, and judges
the typical sessions against 60 ps as well.

The partition's core_clk tree is built for least skew and is balanced to
150 ps of insertion from its core_clk pin. Its measured insertion is carried
in the partition's Liberty view, and the top balances the four lane trunks
against that figure. The top's clock report counts only the top's registers.
Insertion and skew across both levels are therefore measured by flat timing of
the routed netlists and parasitics of both.

Measured on the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are the project's clock report (``make clock-report``)
on the final netlists and parasitics of both levels of the clean build
(record clean build, commit 7576eaf), at the slow and fast corners of the
functional mode. Insertion is the latest arrival at a region's sinks, and
skew the spread of its sinks' arrivals. A partition's 694 core_clk flops
are its region's sinks, so the lane rows are the partitions' core_clk
insertion through the top's lane trunk. The shift mode gives the same
figures to 0.1 ps, since its clocks run through the same trees with the
gates held open.

======================  ======  ==============  =============  ===============
core_clk region         Sinks   Gate clock pin  Insertion      Skew
                                from the root   slow, fast     slow, fast
                                slow/fast (ps)  (ps)           (ps)
======================  ======  ==============  =============  ===============
u_lane0 (gate_lane0)    694     35.4, 23.2      472.9, 282.2   11.8, 10.5
u_lane1 (gate_lane1)    694     34.1, 22.0      465.9, 268.1   11.9, 10.6
u_lane2 (gate_lane2)    694     32.7, 20.8      455.0, 265.9   11.8, 10.6
u_lane3 (gate_lane3)    694     31.1, 19.3      498.5, 325.7   11.9, 10.6
VL buffer (gate_vlbuf)  8,430   66.1, 54.2      439.0, 298.5   42.8, 39.2
transmit (gate_txrp)    3,210   70.1, 58.2      518.0, 361.4   126.5, 108.1
ungated                 220     \-              433.6, 295.0   87.0, 78.5
every sink              14,636  \-              518.0, 361.4   171.4, 144.9
======================  ======  ==============  =============  ===============

Insertion meets the 600 ps limit at every sink, and every gate's clock pin
meets 150 ps. Skew misses its 100 ps limit across the sinks (171.4 ps) and
within the transmit region (126.5 ps), whose tail the ECO's branch split
did not take off. The lane trunks are not level: routed, lane 3's pin came
out about 100 ps after lane 0's (the ECO's routed rebalance read 433.1 ps
against 328.6 ps), with a trunk of four buffers over a path of about the
same length as lane 0's three, and its last wire, from a BUFx12f at
(293.3, 153.1) um to the partition's pin, delivers 274.2 ps of slew at
the partition's first tree buffer at the slow corner, against 71.1 to
101.0 ps at lanes 0 to 2 (the project's clock slew check). The rebalance then delayed lanes 0 to 2
by up to four more BUFx2 each. Those delays launch the partitions' outputs
later: the worst flat setup path of the build, ``u_lane2/rx_head_block[3]``
to ``u_rx.u_restripe.drain_left[3]`` (-104.2 ps), leaves its flop at
450.2 ps behind six BUFx2 on lane 2's trunk and is captured at 372.4 ps
in the VL buffer region. Bringing lane 3's trunk earlier with a repeater on that
last wire, rather than delaying the other lanes to it, is the next change
to the trunk; it is not made.

=========  ======  ===============  ===============  ================
Clock      Sinks   Insertion slow,  Skew slow,       Limit,
                   fast (ps)        fast (ps)        insertion/skew
=========  ======  ===============  ===============  ================
rx_clk0    2,254   180.7, 107.9     13.3, 9.8        350/80
rx_clk1    2,254   180.8, 108.0     13.3, 9.8        350/80
rx_clk2    2,254   180.7, 107.9     13.3, 9.8        350/80
rx_clk3    2,254   181.1, 108.3     13.2, 9.8        350/80
tx_clk     704     249.9, 176.0     49.0, 42.1       600/100
ring_clk   816     402.8, 295.6     50.4, 84.5       600/100
=========  ======  ===============  ===============  ================

The ECO's ring_clk balance holds ring_clk skew to 50.4 ps at the slow
corner (route-6 eco3: 169.4 ps). Across the four partitions tx_clk
arrives at 211.0 to 249.9 ps, each with 10.1 ps of its own skew.

The enable flops are ordinary sinks of the ungated branch at the common
insertion, placed beside the gates. Their path to the gate must settle in one
cycle, measured from the enable flop's clock to the gate's clock pin on the
next edge. That pin arrives about 300 ps earlier than the enable flop's clock,
and the path loses this difference.

==========================================  ==============  ==============
Enable path, slow corner                    Gate at 150 ps  Gate at 60 ps
==========================================  ==============  ==============
clock period                                941 ps          941 ps
gate pin earlier than the enable flop       -300 ps         -390 ps
setup uncertainty                           -30 ps          -30 ps
5% OCV on the launch and capture clocks     -30 ps          -26 ps
ICGx1 ENA setup                             -70 ps          -70 ps
enable flop clock to output                 -100 ps         -100 ps
wire to the gate                            -10 ps          -10 ps
slack                                       about 400 ps    about 315 ps
==========================================  ==============  ==============

Hold is safe at both corners, because the launch clock reaches the enable flop
later than the capture clock reaches the gate.

Port budgets count from the mean clock arrival at the port's registers, and
those registers must stand close to that mean. The m_axis flops and the s_axis
input stage are each fed from one branch of their region's tree in the north
band, and the SerDes registers of a partition from one branch of its rx or tx
tree.

Lane, transmit and ring clocks
------------------------------

Each rx_clkN pin of the top lies straight below its partition's rx_clk pin,
and the clock crosses the 6 um south strip as a plain wire. All rx_clk sinks
of a lane are inside its partition. The partition's rx tree is balanced to
250 ps of insertion and 60 ps of skew, which leaves margin under the limits of
350 ps and 80 ps.

tx_clk enters at the south centre (x = 242 um) and is carried along the south
strip by a balanced tree to the four partitions' tx_clk pins. The farthest pin
is about 120 um from the centre. The strip tree is planned at 150 ps and the
partition's tx tree at 200 ps, 350 ps in all against the limit of 600 ps. The
four partition trees are identical, and the skew across them is the spread of
the strip arrivals plus one partition's own skew, planned at 60 ps against the
limit of 100 ps.

ring_clk enters on the west edge and runs east along the south edge of the
logic band. It feeds the top's ring node west of u_lane0 and drops to each
partition's ring_clk pin on its west edge through the channel beside it. The
ring data moves west to east with the trunk, so a downstream node tends to see
its clock later than its upstream neighbour. The node-to-node hops are checked
for hold at the fast corner, and buffers are added where the hold is short.
The limits are 600 ps of insertion and 100 ps of skew.

Idle power
----------

While the link is idle all six gates are stopped. The only core_clk logic
still clocked is on the ungated branch.

=============================================  ============================================
Stays clocked in idle                          Reason
=============================================  ============================================
root buffer and trunk to the gates' clock      ahead of the gates
pins
link controller, enable flops and the          they detect the wake and hold
tready_hold flop                               s_axis_tready low while a region is stopped
synchronizers of rx_pending, rx_locked and     the wake sources must be seen while
the ring toggles                               every region is stopped
core reset synchronizer                        it must act while every region is stopped
=============================================  ============================================

The ungated branch holds about 250 of the 9,650 core_clk flops (2.6%, est.),
and 97.4% lie behind a gate against the 95% required. Its tree is the root
buffer, the short run to the gate cluster and the controller's subtree. Idle
clock power is therefore close to that share of the full-load clock power. At
full load all regions also switch data, which idle lacks apart from the
controller's counters, and leakage is the same in both. The idle figure is
expected well under 10% of full load (est.), against the 20% limit. It is
measured by power analysis of the routed design with the activity of
``+test=idle`` and ``+test=workload``.

Two rules keep an idle link idle. rx_pending is masked by lane_enable, so a
block stranded in a disabled lane's deskew buffer does not hold the link
awake. A wake caused only by rx_pending sends no ALIGN row, which keeps two
idle ports from waking each other in turn.

A host beat wakes the link through a registered copy of s_axis_tvalid,
because the port's 470 ps input delay leaves too little of the cycle for the
wake decision and the wire to the gate cluster. The first edge that samples
s_axis_tvalid high sets the copy, the second sets the enables, the transmit
region passes its first edge at the third, and tready_hold falls at the
fourth. The first beat after an idle period is taken at the fifth edge at the
earliest. The idle decision also reads the copy, so the enables can fall in
a cycle in which s_axis_tvalid has just risen. A beat taken at that edge is
held in the transmit region, and the copy wakes the link again at the next
edge.

Floorplan
---------

The partition outline follows from its cells at the required 60% utilization
and the 1:1.6 aspect ratio.

===========================  ====================================  ==============
Partition                    Arithmetic                            Value
===========================  ====================================  ==============
cells (est.)                 18,000 cells                          3,000 um2
area at 60%                  3,000 / 0.6                           5,000 um2
width                        sqrt(5,000 / 1.6) = 55.9, rounded     56 um
height                       1.6 x 56 = 89.6, rounded              90 um
outline                      56 x 90                               5,040 um2
utilization                  3,000 / 5,040                         59.5%
===========================  ====================================  ==============

The receive front end is placed south-west, the transmit back end south-east,
the deskew storage across the middle and the core side along the north. The
partition routes M1 to M6. Pins on the south and north edges are on M5, and
pins on the west and east edges on M4.

=====  ==========================================================  =====  ==============
Edge   Pins                                                        Count  Pitch
=====  ==========================================================  =====  ==============
south  serdes_rx_data[65:0], rx_clk, rx_rst_n (west half),         136    0.384 um
       serdes_tx_data[65:0], tx_clk, tx_rst_n (east half)
north  rx_head_block[65:0], rx_head_count[1:0], rx_pop,            147    0.336 um
       rx_locked, rx_pending (west half), tx_block[65:0],
       tx_write, tx_space[3:0] (east half), core_clk,
       core_rst_n, lane_enable, scan_en, test_mode (centre)
west   ring_clk, ring_rst_n, ring_in_data[15:0], ring_in_valid,    23     loose
       scan_in[3:0]
east   ring_out_data[15:0], ring_out_valid, scan_out[3:0]          21     loose
total                                                              327
=====  ==========================================================  =====  ==============

On the south edge each half carries 68 pins, which need 68 x 0.384 = 26.1 um
(eight M5 tracks apart) of its 28 um. On the north edge each half carries 71
pins, which need 71 x 0.336 = 23.9 um (seven M5 tracks apart), and the five
common pins sit at the centre.

The top is 484 by 220 um (2.2:1) and routes to M7. Its width is set by the
SRAM row. The SRAMs stand along the north in nine groups of two, west to east
VL0, VL1, VL2, VL3, replay, VL4, VL5, VL6 and VL7, which puts the replay group
under the clock root. A fakeram_256x128 is 16.72 by 84.0 um with its 267
signal pins on M4 along its left edge. In a group the west SRAM is placed MY
and the east SRAM R0, and both pin edges face a 14 um logic channel between
them. Neighbouring groups stand back to back with a 2 um gap, which is the
1 um halo on each back edge.

==========================================  ==================  =========
Width                                       Arithmetic          um
==========================================  ==================  =========
group                                       16.72 + 14 + 16.72  47.44
nine groups                                 9 x 47.44           426.96
gaps between groups                         8 x 2               16.00
margins, west and east                      2 x 20.52           41.04
die width                                                       484.00
==========================================  ==================  =========

=====  ========  ==============  ==============
Group  Contents  West edge (um)  East edge (um)
=====  ========  ==============  ==============
0      VL0       20.52           67.96
1      VL1       69.96           117.40
2      VL2       119.40          166.84
3      VL3       168.84          216.28
4      replay    218.28          265.72
5      VL4       267.72          315.16
6      VL5       317.16          364.60
7      VL6       366.60          414.04
8      VL7       416.04          463.48
=====  ========  ==============  ==============

The height follows from the 2.2:1 ratio, 484 / 2.2 = 220 um, and the bands
fill it as below.

=================================  =======  ================
Band, south to north               Height   y (um)
=================================  =======  ================
south strip                        6 um     0 to 6
partitions                         90 um    6 to 96
logic band                         26 um    96 to 122
SRAM halo                          2 um     122 to 124
SRAM row                           84 um    124 to 208
SRAM halo                          2 um     208 to 210
north band                         10 um    210 to 220
=================================  =======  ================

The partitions stand in a row of 4 x 56 + 3 x 12 = 260 um centred on the die,
with 12 um channels between them. Centring the row gives the lane trunks and
the tx_clk tree mirrored lengths.

The south strip and the three channels carry only SerDes wiring, the
partitions' resets and the tx_clk tree. Soft placement blockages keep the
top's logic out of them, while the legalizer may still keep buffers there.
Without them the placer filled both with VL flag logic (7,421 cells on the
fifth placement), whose nets then ran under the partitions at 0.5 ns of slew.
The SerDes data ports and the lanes' resets are wired straight to the
partition pins below them, with no port buffer, since the blockage would
push a buffer away from both ends.

The rest of the top is placed by the timing-driven placer, and the sixth
placement (record lnk_top route-4) follows the data flow. The RX restripe
and the parser sit west of the partition row, where the lanes' receive
pins and the VL buffers' write side meet. The VL flag array and the reader
fill the logic band between the partitions and the SRAM row, under the VL
buffers whose lines they track. The transmit restripe and the framer sit east
of the partition row. This is the placer's choice, and the transmit side's
setup misses follow from it: the restripe reads the space of all four
partitions in one cycle, so the paths from the western partitions'
tx_space cross the die twice (record lnk_top route-6 eco3). Since commit
c53855b the restripe registers tx_space beside its row choice (Top level),
which takes those paths apart at the register. Seeding the
restripe's 692 flops over the partitions' transmit pins, held while the
global placer runs (``lnk_top_PLACE_SEEDS = restripe``,
``flow/lnk_top.place.tcl``), was tried twice and is off: one box over the
whole row (route-7) pushed the middle partitions' receive header checks
100 um west and the flag array into the south-east corner, and a box over
each partition's transmit pins with the queue above them and a soft
blockage over that corner (route-8) left global route at -131.7 ps at 1,731
endpoints before its repair, against route-6's -93.7 ps at 985, with the
restripe's queue still the worst endpoint; the repair after global route
stopped with GRT-0229 on both (record lnk_top route-7). The input stage and the retry unit sit in the north
band at the centre, beside the s_axis pins and the replay SRAMs, and the
credit unit in the north band further west. The regional gates,
their enable flops and the core_clk pin buffer stand in the cluster below the
core_clk pin.

Since commit 33c637f the receive restripe is seeded (``lnk_top_PLACE_SEEDS
= receive rows``, ``flow/lnk_top.place.tcl``). Left to the placer, its row
buffer went to x = 75 um beside the decode, and its drain select to x = 100 um,
while the partitions' receive pins lie between x = 130 and 341 um; every
setup miss left after the second ECO round ran from lane 2's
``rx_head_block`` to that drain select, crossing the logic band three
times. The restripe's 30 control flops (the pop decision, the hunt and
drain state and the buffer's occupancy) are set in a box 24 um wide over
the mean of the receive pins (x = 235.7 um), just above the partitions,
and the row buffer's 404 flops in a box 90 um wide above it; the global
placer runs with them held and places each lane's ALIGN check between its
pins and the box. Detailed placement then releases them. Seeding the
control alone left the drain select's next state beside the row buffer in
the west, since the buffer's fill is shared by both (-38.6 ps at detailed
placement). With both seeded, the repair after global route ended at
-10.1 ps at 56 endpoints, all between the top's own flops, against
-57.5 ps at 13 without seeds (record receive restripe placement).
The router's incremental update after those repairs stopped (GRT-0228), as
on every seeded placement that reached it, so the stage then routes every
net again; routed again without new repairs the top read -226.4 ps at
3,039 endpoints, and the stage now repairs once more against the new
routes before its last route. That path had not run to its end when this
was written, and no detailed route has been started on the seeded
placement.

==========  =========  =========
Instance    x from     x to
==========  =========  =========
u_lane0     112        168
u_lane1     180        236
u_lane2     248        304
u_lane3     316        372
==========  =========  =========

The first synthesis replaced these estimates. The partition's scan netlist
holds 2,604 um2 of cells, which at 60% and 1:1.6 gives a core of 52.11 by
83.43 um and, with a 1.08 um margin, a die of 54.27 by 85.59 um. The floorplan
script places the four partitions from x = 115.45 um at y = 5.94 um with 12 um
channels, and the SRAM groups at y = 126.09 um, which leaves a logic band of
34.56 um and a north band of 9.9 um. The top's core is 481.84 by 217.84 um
inside the 484 by 220 um die. These figures are from the placement records of
2026-12-24 in runs/.

Final outline
~~~~~~~~~~~~~

The routed partition holds more cells than its scan netlist, because the
clock trees, the timing repair and the hold buffers add about 240 um2. Its
second routed pass holds 2,846 um2 of standard cells (floorplan figures of
the top's first routed pass), 65.5% of the first outline. The final outline
is derived from that routed figure at the required 60%.

===========================  =========================================  ==============
Partition                    Arithmetic                                 Value
===========================  =========================================  ==============
routed cells                 second routed pass                         2,846 um2
core at 60%                  2,846 / 0.6                                4,743 um2
core width                   sqrt(4,743 / 1.6) = 54.45, 1,009 sites     54.486 um
core height                  1.6 x 54.486 = 87.18, 323 rows             87.21 um
core                         54.486 x 87.21                             4,752 um2
utilization                  2,846 / 4,752                              59.9%
die                          core and a 1.08 um margin on each side     56.646 x 89.37 um
===========================  =========================================  ==============

The top keeps its 484 by 220 um die (core 481.84 by 217.84 um). Its cells and
macros fill 56% of the core, 58,386 um2 in its third routed pass on the
frozen RTL (56,324 um2 in the second). The wider partitions stand 2.4 um
further apart from centre to centre, and the row of four still leaves the
logic band above it 30.8 um high. The top's first two routed passes hold
partitions of the first outline, and its third pass those of the final one.

The south strip carries the tx_clk tree, tx_rst_n, and the short SerDes
connections from the top's pins straight up to the partitions' south edges.
The logic band holds the RX restripe and parser west of centre and the framer
and TX restripe east of centre. Lanes 2 and 3 send their head blocks west and
the TX restripe sends blocks to lanes 0 and 1, so about 264 data wires cross
the centre of the band. The band offers about 540 M4 and 400 M6 tracks over
its height. The top's ring node sits in the open area west of u_lane0, beside
the ring pins.

Each logic channel (14 by 84 um, 1,176 um2) holds its group's address, write
data, read data and skid registers, about 530 flops and 200 um2 (est.). The
north band holds the m_axis flops and the last stages of the read select west
of centre, the s_axis input stage east of centre, and the root, the six gates
and the link controller at the centre. The read select's buses run on M6 over
the SRAM row, where the macros leave M5 to M7 free. Its longest hop, from
VL7's channel to the m_axis flops, is about 250 um and is one pipeline stage.

=====  ==========================================================  =====  =========================
Edge   Ports                                                       Count  Placement
=====  ==========================================================  =====  =========================
south  serdes_rx0_data to serdes_rx3_data, serdes_tx0_data to      538    each lane's 134 pins
       serdes_tx3_data, rx_clk0 to rx_clk3, rx_rst0_n to                  below its partition at
       rx_rst3_n, tx_clk, tx_rst_n                                        0.384 um, tx_clk and
                                                                          tx_rst_n at x = 242 um
north  m_axis_* (135), s_axis_* (134), core_clk, core_rst_n,       273    m_axis west and s_axis
       scan_en, test_mode                                                 east of the centre, one
                                                                          M5 track (0.096 um)
                                                                          apart, about 13 um each;
                                                                          the clock, reset and test
                                                                          controls at the centre
west   ring_in_data[15:0], ring_in_valid, ring_clk, ring_rst_n,    27     beside the top's ring
       scan_in[7:0]                                                       node
east   ring_out_data[15:0], ring_out_valid, scan_out[7:0]          25     at the height of the
                                                                          partitions
total                                                              863
=====  ==========================================================  =====  =========================

The top's cells take about 3,000 um2 (est.) of the 106,480 um2 die, beside
20,160 um2 of partitions and 25,281 um2 of SRAMs. The outline is set by the
SRAM row and the aspect ratio rather than by the top's logic, and the top's
cell density is low. The free space takes the buffering of the restripe and
read-select buses, which span the top at full rate.

Power grid and IR budget
------------------------

The partition has M1 and M2 follow-pin rails on every row, M5 vertical straps
(0.12 um wide at a 5.4 um pitch) and M6 horizontal straps (0.288 um wide at a
5.4 um pitch). The M6 straps are its supply pins.

The top uses the same rails and M5 and M6 straps in its cell areas and over
the SRAM row, where the M5 straps connect to the macros' M4 supply pins. M7
vertical straps (0.544 um wide at a 10.8 um pitch) cover the whole die, cross
the M6 pins of all four partitions and are the top's supply pins. The M6 to M7
vias are placed at a cut pitch of 0.34 by 0.08 um, because the default arrays
break the via spacing rule.

The static IR-drop limit of 3% per rail is divided between the levels.

===============================  =======  ===============  ========================
Level                            Share    At 0.70 V        Measured from
===============================  =======  ===============  ========================
top                              2%       14 mV            the top's M7 supply pins
partition                        1%       7 mV             the partition's M6 pins
cell inside a partition          3%       21 mV            sum of the two
===============================  =======  ===============  ========================

The two shares add because each level is analysed against ideal supply pins.
The partition's 1% is counted from its M6 pins, which the top's analysis finds
up to 2% below the supply. A cell in a partition sees both drops. The top
carries the 18 SRAMs at 2.0 mW each, 36 mW (51 mA at 0.70 V), all along the
SRAM row, and each partition at the power of its own run.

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
