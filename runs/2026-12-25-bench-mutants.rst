Testbench fixes, gate-level runs and mutants
============================================

The testbench was changed on the RTL of commit 26603d8 and run in three ways:
the twelve runs on RTL, the partition's gate-level runs (``signoff run
signoff/lnk_lane.toml --only gatesim``) and the mutants of both levels
(``--only mutants``), each with three threads. The gate-level runs used the
partition's synthesized netlist of the current RTL and the final netlist of
its first routed pass, whose RTL predates the deskew change of commit 92084c0.

Failed frames in line_errors
----------------------------

.. code-block:: text

   ERROR   4046.03 ns: partner to host: closed frame on VL 0 beat 0 is 13069d58ab8a7e1d3c5a000019050504

A bad SKIP header puts an ERROR block into one lane, the rows behind it are
shifted, and their beats reach the host cut-through before the frame fails.
The interface specification (Frames, sequence numbers and retry) allows that,
but the check required every beat ahead of the closing beat to be good. The
check now takes a closed frame's earlier beats as they come. It requires at
least one of them and at most 128, the zero closing beat with
``m_axis_tlast`` and ``m_axis_tuser[0]``, and that the frame then expected on
the VL is delivered good by retry before any later frame of that VL. In the
line_errors run 6 frames were closed and all 6 were delivered again.

Reset checks from a random state
--------------------------------

.. code-block:: text

   m_axis_tvalid is high while the core reset is applied (1.61 ns)

The bench holds the resets low from time zero, so no falling edge clears the
reset synchronizers. They clear at the first core_clk edge, and the logic
behind them at the second, while the check already looked at the second edge
(1.61 ns). The checks of ``m_axis_tvalid`` and ``s_axis_tready``, and of
words returned on the ring, now start once the reset has acted. The first two
also hold until the domain serves its ports, so their samples at the first
three edges after the reset rises must still show the reset state. The same
rule now covers
``serdes_txN_data``, which must be the unscrambled SKIP block while
``tx_rst_n`` is applied and up to the third tx_clk edge after it rises. The
case ``tests/cases/tx_back_scrambled_reset.diff``, which resets the output to
a scrambled SKIP, is caught by the resets run (``make bench-cases``).

.. code-block:: text

   ERROR      7.23 ns: serdes_tx0_data is 1efffc2000000007a while tx_rst_n is applied, not an unscrambled SKIP

The ring run also failed once on RTL, with one looped PRBS31 bit error counted
as two word errors. The partner's loop ran one word deep, so the 60 ppm drift
of lane 2 slipped a word inside the check. The loop now starts four words
deep.

Mutants
-------

The partition's draw is taken in lane 0 and judged by the six runs of
``designs/lnk_lane.json``. The new tests are:

- line_errors takes lane 0 out of the mask and sends bad headers one per
  lock window (20 counted, no loss), one in four (one loss) and rounds of ten
  parted by 100 good blocks (lock regained in a gap and kept),
- ring sends lane 0 at bit offset 5, so the first bits of each block come
  from the older SerDes word,
- skew reads SKIP_COUNT under load, where the partner sends no SKIP, and
  holds lane 0 22 words behind lane 1,
- the reset checks above.

=====================  ======================  ======================  =====
Draw                   First run               Final run               Bar
=====================  ======================  ======================  =====
lnk_lane, all          22 of 30                23 of 30                26
lnk_lane, control      19 of 20                19 of 20                14
lnk_top, all           not run                 26 of 30                26
lnk_top, control       not run                 18 of 20                14
=====================  ======================  ======================  =====

The first partition run had every test but the release window of the reset
checks, which caught mutant 9 (the transmit reset synchronizer's first stage
stuck at 1). Each partition run took about 6 minutes and the top's run 18
minutes. The top's survivors are 2 (``lnk_rx_decode``, ``take0`` in the
logic of ``busy``), 5 (``lnk_rx_reader``, ``beat0_event``), 10 (the CREDIT
refresh of ``lnk_tx_merge`` without ``link_up``), 27 (lane 2's transmit
reset level into core_clk stuck at 1), 103 (bit 7 of ``rewinds``) and 106
(``resent`` stuck at 1 in the NAK rewind).

No test at the top reaches the seven survivors:

- 15, 20 and 27 change ``rx_head_count`` between 2 and 3 only.
  ``lnk_rx_restripe`` reads bit 1 of the count and bit 0 after a pop, so
  the top behaves alike.
- 21 wraps the lock search from position 66 to 0 instead of 1. Position 0
  reads the previous word, which holds the block just rejected at 66, so the
  search moves on one cycle later and locks at the same place.
- 22 shows one more free transmit FIFO entry. The core side sees the read
  pointer four core cycles late, and the FIFO is read once in every tx_clk
  cycle, so the extra entry has always been freed already.
- 3 leaves ``head_valid`` set through a core reset and 25 acknowledges a
  drain before the buffer is empty. Either only changes blocks that training
  discards after the reset.

A bench on ``lnk_lane`` alone, which checks ``rx_head_count``, ``tx_space``
and the latencies of the interface specification (Ports of lnk_lane), would
reach them. It was not written.

Deskew tolerance
----------------

The interface specification (Deskew) gives a lane skew of (28 - 3) x 2.56 ns
= 64 ns. With the lanes in phase and without drift, and lane 0 delayed behind
lane 1, the design was measured as follows.

===========  ==============================  ===========================
Lane 0 lag   Phase of lane 0 after lane 1    Result
===========  ==============================  ===========================
21 words     0 to 2.4 ns                     pass
22 words     0 to 2.4 ns                     pass
23 words     -0.9 to 2.4 ns                  fail, the link retrains
25 words     0 ns                            fail, receive traffic stops
===========  ==============================  ===========================

.. code-block:: text

   ERROR  81999.32 ns: skew: traffic not done after 50000 ns: 0 frames to the partner and 8 to the host outstanding, partner holds 12 frames and 0 lines, source 0 queued

The deskew buffer therefore holds 22 words, not 25. The run skew_limit
(lane 0 at 25 words) is part of ``make bench`` but not of the twelve runs
that the sign-off command repeats, and it fails until the RTL or the
specification changes. The skew run holds lane 0 at 22 words, 1.2 ns after
lane 1, so one more word of lane 0 latency overflows lane 1's buffer.

Results
-------

================================  ==============================================
Check                             Result
================================  ==============================================
twelve runs on RTL                12 of 12 pass, 15.6 s of simulation together
lnk_top bench                     fails only on the pending row of line_errors,
                                  under which nothing fails now
skew_limit on RTL                 fails, as above
lnk_lane gatesim                  PASS, 12 of 12 items, 499 s
lnk_lane mutants                  23 of 30 (bar 26), 19 of 20 (bar 14)
lnk_top mutants                   26 of 30 (bar 26), 18 of 20 (bar 14)
================================  ==============================================

Not run: the gate-level runs of the top, coverage, and the ``lnk_lane``
bench of the survivors above.
