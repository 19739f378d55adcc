Host receive rate in the workload
=================================

The workload run gives 1.57 core cycles per beat on ``m_axis`` against 1.40
on ``s_axis``, while both lines carry a block pair every 1.36 cycles. The
difference comes from the link partner of the testbench, which spends 12% of
the receive line on CREDIT blocks. The design passes on every beat that
arrives, and its reader waits only for data.

What was run
------------

``make bench-one TEST=workload`` with the bench of commit 3aabf77, which counts
the blocks that each side sends, by kind, over the 20 us window. The same run
was repeated with ``tests/lnk_host_rate_probe.sv``, a wrapper top around the
testbench that reads the receive reader's state each core cycle over the same
window (4,780 to 24,780 ns):

.. code-block:: text

   verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
     -Wno-ZERODLY -Wno-MULTIDRIVEN --top-module lnk_host_rate_probe -Mdir build/probe/obj \
     tests/lnk_host_rate_probe.sv $(BENCH_SOURCES) tb/models/*.v rtl/*.v
   build/probe/obj/Vlnk_host_rate_probe +test=workload +period_ns=0.941

The sink holds ``m_axis_tready`` high in every cycle of the workload, and the
probe counted no cycle with it low.

Counts
------

.. code-block:: text

   FIGURE rx_cycles_per_beat 1.36
   FIGURE rx_host_cycles_per_beat 1.57
   24780.00 ns workload: partner sent 27342 frame blocks, 3790 CREDIT and 120 ACK or NAK blocks; 31249 blocks carried
   24780.00 ns workload: design sent 395 CREDIT and 106 ACK or NAK blocks; 31248 blocks carried
   FIGURE rx_frame_cycles_per_beat 1.55
   PROBE cycles 21254
   PROBE beats arrived 13568 (written into the VL buffers), taken by the host 13571
   PROBE m_axis_tvalid low 7683 cycles, m_axis_tready low 0 cycles
   PROBE reader issued 13568 beats, started 106 frames
   PROBE reader idle: no line stored 168, line freed 106, selecting 106
   PROBE reader busy without issue: at the write limit 4634 (of them on the frame still arriving 4634), phase 2672, no slot 0, other 0
   PROBE stored lines ahead of the reader: mean 1.1, most 3

==========================================  ===========  =========
Receive side, 20 us window (21,254 cycles)  Count        Share
==========================================  ===========  =========
blocks carried on the receive line          31,249       100%
frame blocks (START, data, TERMINATE)       27,342       87.5%
CREDIT blocks                               3,790        12.1%
ACK and NAK blocks                          120          0.4%
beats written into the VL buffers           13,568
beats taken by the host                     13,571
cycles with ``m_axis_tvalid`` low           7,683        36%
==========================================  ===========  =========

Cause
-----

The partner's reader frees two lines of a received frame in every partner
cycle (2.5 ns) and queues a CREDIT whenever a VL's grant has changed, so it
sends one CREDIT for every two lines read, 32 for each 128-beat frame
that the design sends (3,790 for about 119 frames in the window). CREDIT goes ahead of frame blocks in the partner's
rows, so every CREDIT takes the place of a frame block. Frame blocks then
arrive at one beat every 1.55 cycles, and data beats, without START and
TERMINATE, every 1.57 cycles. The design queues its CREDITs by the same rule
of the specification (Credits), but its lines count only once their frame has
ended, and it reads cut-through, so a frame's lines are granted together when
its TERMINATE arrives. It sent 395 CREDITs in the window, 1.3% of its line.

The host takes every beat that arrives (13,571 against 13,568, the difference
is beats stored before the window). The reader holds at most 3 lines ahead of
it, 1.1 on average, so it reads cut-through behind the writer. Of the 7,683
cycles with ``m_axis_tvalid`` low, the reader stood at the write limit of the
frame still arriving in 4,634 and waited in 2,672 for its SRAM phase, which
after a line arrives can take one cycle because beat 0 is read only in the
reader's phase. Frame changes took 2 cycles each (the cycle after the last
line is freed, and the selection), 212 in all, and in 168 nothing was stored.
The output queue never ran out of slots. No stall in the design limits the
rate: the reader can issue a beat every cycle while lines are stored, and
nothing was stored long enough to need it.

Check with a sparser partner
----------------------------

``tests/cases/partner_credit_per_32_lines.diff`` changes the partner to queue
a CREDIT only when the grant has moved by 32 lines or the VL has no complete
frame left to read. The probe was built again with it applied to a copy of
``tb/``.

=================================  ==================  ==================
Workload, 20 us window             Partner as kept     Sparser partner
=================================  ==================  ==================
rx_host_cycles_per_beat            1.57                1.39
tx_host_cycles_per_beat            1.40                1.40
rx_cycles_per_beat (line)          1.36                1.36
CREDIT blocks from the partner     3,790 (12.1%)       301 (1.0%)
CREDIT blocks from the design      395 (1.3%)          433 (1.4%)
ACK and NAK blocks, partner        120                 119
beats written, beats to the host   13,568, 13,571      15,295, 15,296
``m_axis_tvalid`` low              7,683 cycles        5,958 cycles
reader at the write limit          4,634 cycles        2,898 cycles
reader waiting for its phase       2,672 cycles        2,706 cycles
=================================  ==================  ==================

With CREDITs about as sparse as the design's, the receive side moves a beat
every 1.39 cycles, next to 1.40 on transmit. The remaining 2% against the
line's 1.36 is START, TERMINATE, CREDIT and ACK on either line, which take
the place of data blocks in both directions alike.

Not run: the twelve runs with the sparser partner, and the workload at other
clock phases. The bench keeps the partner as it is, because its frequent
CREDITs are a harder load for the design's receive side.
