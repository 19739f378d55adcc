Simulation checks
=================

The design is simulated by the self-checking testbench in ``tb/`` and by two
further checks that run beside the sign-off command. The testbench drives
``lnk_top`` against a link partner modelled on the interface specification
(Chaffinch-LNK interface), with a host source and sink on the AXI4-Stream
ports and a ring master, and it holds one ``lnk_lane`` of its own for the
partition's runs. The scan shift check proves that every scan chain of the
final netlists shifts, and the four-state check proves that no control output
of ``lnk_top`` is unknown after reset. Both run in Icarus Verilog. ``make
sim-checks`` runs both, and each target prints one line per measured item and
ends on ``NAME: PASS`` or ``NAME: FAIL``.

Testbench runs
--------------

A run is chosen with ``+test=NAME`` and ends on ``BENCH PASS`` or ``BENCH
FAIL``. The sign-off command repeats the first twelve runs below for the top
(``design.json``) and nine of them for the partition
(``designs/lnk_lane.json``). ``make bench`` builds the testbench with
Verilator and runs every run of the table, and ``make bench-one TEST=NAME``
runs one. Logs are written to ``build/bench``.

==================  =========  ========================================================================
Run                 Sign-off   Checks
==================  =========  ========================================================================
workload            top, lane  128-beat frames both ways at x4: throughput, the periodic CREDIT of
                               every VL, the credit return time, and credits after the traffic
idle                top        no block other than SKIP, and ``s_axis_tready`` low, while the link
                               idles
width_change        top, lane  x4 to x2 on a lane loss with frames outstanding, then x2 to x1 and
                               back to x4 from the ring, each frame delivered once and sent at most
                               twice, credits equal to the free space
line_errors         top, lane  bad headers and bit errors in every control block type, the lock
                               window and the header error count
retry               top        one CRC error answered by one NAK and one rewind, 130 errors in a row
                               (REWIND_COUNT), an error with the VL full, an ACK past the replay
                               pointer, and a frame larger than the free replay space
credits             top        a drain from zero credit, and a partner reset and a design reset with
                               frames in the replay buffers
wake                top        ``s_axis_tvalid`` raised in each cycle after idle and of a wake, two
                               idle ports stay idle, idle at x2 with a stray block
training            top        a lane lost in each phase of training, a lost ALIGN row after a reset,
                               no frame before a CREDIT, and the training timeout
resets              top, lane  each reset alone and all together in traffic, a transmit reset at x1,
                               ring resets at each edge of an access, resets in each phase of a
                               crossing
ring                top, lane  the registers, 33 retrains from the ring at x1 beside a live lane
                               outside the mask, lane_allow, PRBS31 loops and SKIP counts
skew                top, lane  22 words of lane skew under load, with no retrain
random              top        random bit errors, lost ACKs and CREDITs, and host stalls (seed 1)
skew_limit          \-         the specification's 25 words of lane skew
nak_rewind          \-         a NAK 0 to 56 frames after a replay, answered within 1,000 cycles
reset_in_training   \-         a core reset that overlaps a training round (below)
host_rate           \-         stored frames of 1, 2, 3 and 8 beats given to the host at full rate,
                               the cycles for 30 beats from the first and from the 11th (below)
credit_rebase       \-         a rebase while the host frees lines, read swept over 29 cycles around
                               the start of training, every CREDIT after the link-up checked (below)
tx_reset_rows       \-         transmit resets of the partner and of the design in traffic, rows kept
                               and every waiting frame delivered within 2,000 cycles (below)
lane_lock           lane       relock time of a standalone lane after bit slips
lane_receive        lane       ``rx_head_count``, ``rx_pending`` and the order of popped blocks of a
                               standalone lane, around core and receive resets
lane_transmit       lane       ``tx_space`` and the order and latency of sent blocks of a standalone
                               lane, and four transmit resets in sustained writes (below)
==================  =========  ========================================================================

In ``make bench`` every run of the top also holds the writer of each
partition's transmit FIFO to the write rule of the interface specification
(Ports of lnk_lane). A checker bound into ``lnk_top``
(``tb/lnk_tb_write_rule.sv``) samples each partition's ``tx_write`` and
``tx_space`` on every rising edge of its own gated ``core_clk`` while
``core_rst_n`` is high, and a write is allowed only if ``tx_space`` of the
cycle before, less the write of that cycle, was at least 1. A run notes the
writes checked on each lane, and it fails if a lane had none or if either
signal is unknown out of reset. The sign-off command's bench does not
compile the checker, because it must see the design's ports alone, so the
rule is not checked in its runs or on the gate-level netlists.

After its writes into an empty FIFO and its bursts, the lane_transmit run
applies four transmit resets of 100 ns while it writes in 60 percent of the
``core_clk`` cycles, each at a random fill of 3 to 6 blocks and a random phase
of ``core_clk``. While ``tx_rst_n`` is low, ``tx_space`` must be 0 from the
fourth rising ``core_clk`` edge after the fall, the latest edge that the
interface specification (Ports of lnk_lane) allows, and ``serdes_tx_data``
must carry an unscrambled SKIP after the first rising ``tx_clk`` edge that
follows it. In each reset three blocks are written on purpose while
``tx_space`` is 0. The reset is released in the low phase of ``tx_clk``, and
with no further writes ``tx_space`` must be 8 again within 200 ns. Neither the
discarded blocks nor those that the reset flushed may appear on
``serdes_tx_data`` after the release, and the blocks written after it are held
to the run's order, latency and ``tx_space`` checks. The run descrambles
``serdes_tx_data`` self-synchronously, as the partner does, and takes the
unscrambled SKIP by its raw bits. After each of the five transmit resets,
the first one at the start included, the first scrambled word must decode
to SKIP or to the block written next.

The ring run makes its 33 retrains at x1, on lanes 1 and 0 in turn, with
lanes 2 and 3 dead after the first. When a round starts, the partner's
transmit FIFO of the lane that was active still holds traffic, so that lane
trails the new one by a few words. Its last TRAIN blocks, outside the new
mask, then arrive around the ALIGN row. They were sent ahead of that row and
are not part of the aligned stream, so every retrain must give exactly one
link-up, and RETRAIN_COUNT must rise by 33.

Core reset in a training round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run reset_in_training follows case CE7 of the protocol models (Link
protocol models, Counterexamples). The partner's four lanes carry an
equal delay of 24 words (61.4 ns), as a long cable would, so that the rows
that the partner sends while the design is in reset still arrive after the
reset ends. The run has five steps:

1. 24 frames are sent each way, so that sequence numbers and grants move on
   from their rebase values.
2. A retrain is written to LINK_CONTROL. The partner aligns on the design's
   ALIGN row and holds back its own until 35 ns before the design's training
   timeout, counted as 8,192 core cycles from the partner's first sight of the
   design's TRAIN. The partner comes up on this round, and its ALIGN row
   reaches the design in the design's second round.
3. The sides retrain each other until the partner has stayed aligned for
   500 ns (5 us at most) and holds back its ALIGN row.
4. The design's core reset is applied for 100 ns. The partner sends its ALIGN
   row 10 ns before the reset ends and comes up, so that its TRAIN rows, ALIGN
   row and CREDIT reach the design after the reset.
5. Once the partner has stayed aligned for 1 us (4 us at most) it sends its
   ALIGN row, and the link comes up. A retrain is then written to
   LINK_CONTROL.

After the link-up of that retrain the run requires:

- a rebase of the partner at some link-up since the core reset, because the
  reset flag of the specification (Training and link-up, Resets) rebases both
  sides at the next link-up,
- 16 new frames each way delivered within 30 us, in order and once,
- no duplicate, gap or NAK on either side, and no CREDIT dropped by the
  partner,
- the credits of the other runs: the partner's credit equal to the design's
  free lines, and the design sending exactly the partner's free lines with
  the partner's reader stopped.

The run fails on RTL that lets a side align on the rows of an earlier
training round (CE7), which the bench case ``train_echo_ignored`` shows.

Host receive rate
~~~~~~~~~~~~~~~~~

The run host_rate holds ``m_axis_tready`` low at x4 while the partner sends
frames of L beats on random VLs, and waits until the partner has seen every
frame acknowledged, so that all of them are stored. The partner sends 40
frames, or 60 where L is 1, so that at least 60 beats are stored. They hold
at most 160 lines in all, which fits both a VL buffer and the partner's
replay buffer (256 lines each). The run then holds ``m_axis_tready`` high and
counts core cycles over two windows of 30 beats:

- the first window, from the first beat taken to the 31st
- the steady window, from the 11th beat taken to the 41st

A frame of L beats may take L cycles when L is even and L + 1 when L is odd,
because its first beat waits for a cycle in which the reader owns SRAM A
(Chaffinch-LNK interface, Host receive interface). The idle cycle that
follows an odd frame is counted, and one cycle is added for the phase in
which the count starts. Both windows have the same bound. L is 1, 2, 3 and 8
in turn. The counts are printed as ``host_rate_cycles_L<L>`` and
``host_rate_steady_cycles_L<L>``, and per beat as
``host_rate_cycles_per_beat_L<L>`` and
``host_rate_steady_cycles_per_beat_L<L>``.

===  ==============  ========
L    Cycles allowed  Per beat
===  ==============  ========
1    61              2.03
2    31              1.03
3    41              1.37
8    31              1.03
===  ==============  ========

The first six or seven beats after ``m_axis_tready`` rises come one a cycle
whatever L is, because the design has read them ahead. With 1-beat frames the
first window therefore takes 54 or 55 cycles where the rule alone gives 60,
and a few idle cycles can hide in it. Where the beats read ahead run out, one
more idle cycle can come once, also inside a frame (Chaffinch-LNK interface,
Host receive interface); the first window's bound, with its one added cycle,
allows it. The steady window begins after those
beats, so it is held to the rule with only the phase cycle to spare. On
failure the run prints each gap longer than the rule allows, with its place
in the window.

Rebase with a CREDIT due
~~~~~~~~~~~~~~~~~~~~~~~~

The run credit_rebase holds the receiver's grant to the rule of the interface
specification (Credits, and Training and link-up). At a rebase each VL's
grant is set to its free lines, and every CREDIT sent after the rebase
carries that grant or the count since. The run repeats one round 29 times,
with the host's read starting 12 to 40 core cycles after the partner's reset
falls and VL v taking the values 0 to 6 in turn:

1. Three 2-beat frames each on VLs v and v+1 are delivered, so that both
   grants move away from their values at the last rebase.
2. With ``m_axis_tready`` low, the partner sends a 6-beat frame on VL v+1 and
   a 2-beat frame on VL v, and the design acknowledges both.
3. The partner's core reset is applied for 5 ns. The partner then trains
   with its reset flag set, and its TRAIN rows reach the design around the
   time of the read, so the design starts training while its grants move.
4. ``m_axis_tready`` is high from the set cycle on, and the host takes both
   frames. The link comes up with a rebase on both sides.

From the partner's reset until 300 cycles after the host has taken the last
line, every CREDIT that the partner receives after the design's ALIGN row must
carry a grant between 256 less the lines that the host had not yet taken when
the partner's reset ended, and 256. The grant of a VL must not fall from one
CREDIT to the next, since no frame is written in the meantime. A range is
needed because a line is freed when the reader issues the read of its last
beat, which can come before the host takes the beat. Every VL must have a
CREDIT checked in each round, and the partner may drop none.

Transmit resets and rows
~~~~~~~~~~~~~~~~~~~~~~~~

The run tx_reset_rows applies transmit resets of 100 ns at x4 with frames of
1 to 16 beats both ways. The partner's transmit reset follows the
specification. Its lanes send the unscrambled SKIP block while the reset is
applied and restart the scrambler from zero. Each lane first finishes the
last row that any lane has started, since the partner's lanes run on clocks of
their own. The partner knows the scrambled bits that it has sent, so it can
tell in advance the type that the design's descrambler gives the first
unscrambled SKIP on each lane. In the first four of its eight resets the
partner waits for a moment at which that type is 0x1E on exactly one lane.
A receiver that deletes SKIP by its descrambled type alone then deletes that
block on one lane and keeps it on the other three, and its rows are one block
apart. The other four resets start at random points. Six transmit resets of
the design follow, at random points.

After every reset the run requires:

- every frame that was waiting to be sent in either direction when the reset
  started delivered within 2,000 core cycles of its end,
- no retrain, at most one frame failing CRC-32 at the design
  (CRC_ERROR_COUNT) and one failed frame at the partner, and no split ALIGN
  row or row timeout at the partner,
- no control block with a bad CRC-8 at the partner. The partner deletes every
  unscrambled SKIP by its raw bits, as the specification requires, and the
  first scrambled block after the design's reset must descramble whole.

The bound is derived from the retry rules. A replay buffer holds at most 256
lines (512 beats, about 700 cycles at the x4 rate of 1.36 cycles a beat), and
each waiting frame goes out at most twice. The NAK that starts the resend
waits for the rest of the cut frame, its way back and one frame boundary,
about 200 cycles with frames of up to 16 beats, so 1,600 cycles cover it. The
bound of 2,000 cycles is under half of the replay timer's 4,250 cycles and far
below the eighth rewind that retrains a misaligned link, about 34,000 cycles.

Bench cases
~~~~~~~~~~~

``make bench-cases`` applies each fault of ``tests/cases`` to a copy of the
RTL and runs the named run, which must report ``BENCH FAIL``. A case whose
patch does not apply, or whose bench does not build, fails the target.

====================================  ===================  =======================================================
Case                                  Run                  Fault
====================================  ===================  =======================================================
``ring_stage_no_discard``             resets               a ring stage passes on the data word of an access cut
                                                           by its reset
``tx_back_scrambled_reset``           resets               the transmit back end sends a SKIP with a scrambled
                                                           payload in reset
``lock_search_wrap``                  lane_lock            the lock search wraps to bit 0 instead of bit 1
``deskew_count_after_pop``            lane_receive         the head count after a pop ignores the third entry
``deskew_early_drain``                lane_receive         the drain is acknowledged before the buffer is empty
``tx_fifo_extra_space``               lane_transmit        the transmit FIFO reports one entry too many
``credit_refresh_link_up``            workload             the CREDIT refresh runs only while the link is down
``rewind_count_bit7``                 retry                bit 7 of REWIND_COUNT never sets
``nak_rewind_resent``                 retry                no NAK rewinds
``ring_count_hold``                   ring                 bit 5 of the ring's copy of RETRAIN_COUNT clears
``tx_fifo_reset_ignored``             lane_transmit        the transmit FIFO's core side ignores the transmit reset
``restripe_drain_late_hunt_write``    ring                 the receiver leaves the hunt before a block popped in
                                                           the cycle of the ALIGN row is written
``train_echo_ignored``                reset_in_training    ALIGN is sent on a TRAIN that does not echo the own
                                                           round
``tx_restripe_room_extra_write``      workload             the transmit restripe writes a lane once more than its
                                                           ``tx_space`` allows
``train_echo_hold_dropped``           ring                 ALIGN is sent without holding the partner's round for
                                                           16 cycles
``tx_restripe_reset_ignored``         resets               the transmit restripe's room check ignores the
                                                           transmit reset
====================================  ===================  =======================================================

The case ``tx_fifo_reset_ignored`` runs on lane_transmit because the top's
transmit restripe stops writing on its own synchronizer of ``tx_rst_n``,
which hides the fault at the top's ports.

The cases ``deskew_count_after_pop`` and ``deskew_early_drain`` were written
for the deskew buffer before its entries were freed at the head register, and
their patches no longer apply to the RTL.

Scan shift
----------

The chains are first traced in the netlist. Each chain starts at
``scan_in[N]`` and follows the SI pin and the QN output of every scan flop,
through buffers, inverters and partition boundaries, until it reaches a
``scan_out`` port. The trace gives the chain's length, its polarity and the
clock of its flops, which is followed back through buffers and clock gates to
a port. A trace fails when a net leads to more than one scan input or
``scan_out`` port, to none, or back to a flop already on the chain, when a net
on the chain has more than one driver, and when a chain's flops are not all on
the clock that the interface specification (Ports of lnk_top, Ports of
lnk_lane) gives the chain.

The netlist is then simulated with the ASAP7 cell models of the platform.
Every clock runs at the period of the level's shift constraints, ``scan_en``
and ``test_mode`` are high, the active-low resets are high and every other
input is low. Each ``scan_in`` is driven on the falling edge of its chain's
clock, and each ``scan_out`` is sampled on the same edge. A chain passes when
its output repeats the driven bits after exactly as many rising edges as the
trace counted flops, with the traced polarity, and is never unknown after
that. The driven bits come in runs of 1 to 16 equal bits in a seeded random
order, and the run lasts for the longest chain plus 200 edges. When a chain
fails, the first flop that still holds an unknown value is reported.

The kit provides models for the RVT cells only. The simulation copy of each
netlist therefore names the RVT cell in place of the LVT or SLVT cell of the
same function. The models have no delays, and a clock tree of buffers would
then race the scan data that leaves the flops. To avoid this, every flop of
the simulation copy is wrapped so that its output changes 50 ps after the
clock edge. Clock gates and combinational cells are not delayed.

=====================  ==============================  ==========================================
Make variable          Default                         Use
=====================  ==============================  ==========================================
``SCAN_LANE_NETLIST``  ``build/lnk_lane/final.v``      partition netlist, also used by the top
``SCAN_TOP_NETLIST``   ``build/lnk_top/final.v``       top netlist
``SCAN_LANE_CLOCKS``   chain=clock pairs               expected clock of each partition chain
``SCAN_TOP_CLOCKS``    chain=clock pairs               expected clock of each top chain
=====================  ==============================  ==========================================

The partition is checked by ``make scan-shift-lane`` and the top, with the
partition's netlist for its four instances, by ``make scan-shift-top``.
Outputs are written to ``build/checks/sim_checks/scan_shift``, where
``chains.txt`` lists the flops of every chain in shift order.

Four-state reset
----------------

The RTL files of ``design.json`` are simulated with the clock gate and SRAM
models of ``tb/models``. Every clock runs at the period of the top's
functional constraints, each from its own phase. After 20 ns with an unknown
state, every reset is applied at once for the specification's minimum length
(``RESET_MINIMUM_NS``, 100 ns, from the interface specification, Resets) and
released. The inputs stay idle (``s_axis_tvalid`` and ``ring_in_valid`` low,
``m_axis_tready`` high, SerDes words, data, ``scan_en`` and ``test_mode`` at
0). Each held output is sampled on every falling edge of its clock, from the
third rising edge after the release, which is the edge from which the
specification serves the ports, for 2,000 ns. One unknown (X or Z) bit in any
sample fails the check.

=========================  ==========  ====  ===================================================
Output                     Clock       Held  Reason
=========================  ==========  ====  ===================================================
``s_axis_tready``          core_clk    yes   host handshake
``m_axis_tvalid``          core_clk    yes   host handshake
``m_axis_tlast``           core_clk    yes   one-bit frame control
``m_axis_tuser[0]``        core_clk    yes   one-bit frame control
``ring_out_valid``         ring_clk    yes   ring handshake
``serdes_txN_data``        tx_clk      yes   the partner needs known headers to keep block lock
``m_axis_tdata``           core_clk    no    data, qualified by ``m_axis_tvalid``
``m_axis_tdest``           core_clk    no    qualified by ``m_axis_tvalid``
``ring_out_data``          ring_clk    no    data, qualified by ``ring_out_valid``
``scan_out``               shift       no    scan data, observed only in the shift mode
=========================  ==========  ====  ===================================================

Failing cases
-------------

Each check is run on inputs that must fail, kept in ``tests/cases``.
``make sim-checks-selftest`` runs them and fails if any case passes or fails
for another reason.

=======================================  ============  ===========================================
Case                                     Check         Expected result
=======================================  ============  ===========================================
``scan_case.v``                          scan shift    pass, two chains of 3 and 2 flops
``scan_case_fork.patch``                 scan shift    fail, a net feeds two scan inputs
``scan_case_gate_closed.patch``          scan shift    fail, the gated chain never shifts
``scan_case_port_alias.patch``           scan shift    fail, two drivers on one ``scan_out``
``four_state_count_reset.patch``         four-state    fail, ``m_axis_tvalid`` unknown
=======================================  ============  ===========================================

Limits of the checks
--------------------

The shift simulation has no cell or wire delays, so it proves connection,
order, polarity and clocking of the chains, but not their hold timing, which
is left to static timing in the shift mode. Capture and the functional data
path of the flops are not exercised. The four-state check drives idle inputs
only. Icarus spends about 6 minutes of elaboration on the constant functions
that build the CRC-32 masks, so the four-state check and its failing case
each take that long. The top's shift simulation takes about 35 minutes of
CPU time, which is set by the 10,945 flops of chain 7.
