Deskew tolerance of 24 blocks
=============================

The specification's Deskew now gives a lane skew tolerance of (DESKEW_DEPTH -
4) x 2.56 ns, 61.4 ns or 24 blocks at a depth of 28, where it gave 25 blocks
(64 ns) before. The run skew_limit of ``make bench`` failed at 25 blocks
because a one-cycle hold of a ready row in the RX restripe moves the early
lane's read pointer after the second rx_clk edge, so four entries are
reserved and not three (plan, Lane partition). The run now checks the new
tolerance and one block beyond it. The RTL is unchanged.

The run
-------

Lane 0 lags lane 1, and lanes 2 and 3 stay at 9 and 15 blocks. For each of
eight phases of lane 0's rx_clk behind lane 1's (0 to 2.24 ns in steps of
0.32 ns) the run sets the most whole blocks that keep the skew inside the
tolerance, retrains from the ring, and runs 8 us of traffic both ways with
frames of 1 to 128 beats, then four short frames after the traffic has
drained. It fails on any retrain, on partner credit that differs from the
design's free space, and at the end on any failed frame, NAK or bad CRC-8.
The rx_clk and core_clk periods have no common factor at 1 ps, so each lane
passes through every phase against core_clk in 2.41 us, three times in each
step. Lane 0 is then set one block beyond the tolerance (64.0 ns), the run
waits up to 100 us for the link to go down and requires RETRAIN_COUNT to
rise, and it moves lane 0 back to 24 blocks, where every frame must be
delivered. The scoreboard fails any frame that reaches the host with wrong
data.

.. code-block:: text

   840.00 ns skew_limit: tolerance 24 words, 61.44 ns
   1079.32 ns skew_limit: lane 0 24 words and 0.00 ns behind lane 1, set to 61.44 ns, ALIGN row 61.44 ns
   ...
   69069.32 ns skew_limit: lane 0 23 words and 2.24 ns behind lane 1, set to 61.12 ns, ALIGN row 61.12 ns
   78839.32 ns skew_limit: lane 0 25 words behind lane 1, ALIGN row 64.00 ns
   112521.55 ns partner: training starts: eight rewinds without progress
   112529.32 ns skew_limit: retrain 33420 ns after traffic started
   113079.32 ns skew_limit: RETRAIN_COUNT 9 to 10, CRC_ERROR_COUNT 0 to 7, 7 frames to the host closed as failed
   BENCH PASS

Beyond the tolerance, lane 1 dropped one block within 3 us of the start of
traffic (probe below). The rows were misaligned from then on, the design
failed seven frames on CRC-32 and closed seven frames to the host with
``m_axis_tuser``, and the partner retrained after eight rewinds without ACK
progress. No corrupt frame reached the host, and the closed frames were
delivered good afterwards, which the run requires.

The check fails on a bad input
------------------------------

``+skew_bound_words=N`` moves the tolerance that the run assumes. With 25
blocks the sweep runs one block too far and the run fails. With 23 blocks
the step beyond runs at 24 blocks, where the design holds, and the run fails
because the link does not retrain:

.. code-block:: text

   build/bench/Vlnk_tb +test=skew_limit +period_ns=0.941 +skew_bound_words=25
   ERROR  13629.32 ns: the link retrained at 64.00 ns of lane skew, inside the tolerance
   ERROR  37369.32 ns: the link retrained at 62.08 ns of lane skew, inside the tolerance
   ERROR  49539.32 ns: the link retrained at 62.40 ns of lane skew, inside the tolerance
   ERROR  92119.32 ns: the link retrained at 63.68 ns of lane skew, inside the tolerance
   ERROR  92401.22 ns: skew_limit: on a clean link the design sent 4 NAKs and 0 control blocks with a bad CRC-8
   ...
   BENCH FAIL: 7 errors

   build/bench/Vlnk_tb +test=skew_limit +period_ns=0.941 +skew_bound_words=23
   ERROR 179519.32 ns: one word beyond the tolerance: the link did not retrain
   BENCH FAIL: 1 errors

Loop timing
-----------

``tests/lnk_deskew_probe.sv`` wraps the testbench and reads lane 1's free
entries at each of its rx_clk edges, the holds of ready rows in the RX
restripe, the time from a block written on lane 0 to its pop (which moves
lane 1's read pointer at the same core_clk edge), and from that move to the
pointer leaving lane 1's synchronizer. It was built like the host rate probe
(record host-receive-rate) with the testbench of commit 3aabf77, which has no
closing frames in each step, and run with ``+test=skew_limit``.

============================  ==========  ====  ===========  ===========
Lane 0 behind lane 1, set     Lane 1      Hold  Write to     Move to
                              free, min         move, max    sync, max
============================  ==========  ====  ===========  ===========
24 blocks, 0 ns (61.44 ns)    1           2     6.29 ns      3.80 ns
23 blocks, 0.32 ns            1           1     5.36 ns      1.04 ns
23 blocks, 0.64 ns            1           1     5.18 ns      5.04 ns
23 blocks, 0.96 ns            1           1     5.61 ns      2.70 ns
23 blocks, 1.28 ns            2           1     5.46 ns      2.56 ns
23 blocks, 1.60 ns            1           1     5.32 ns      2.32 ns
23 blocks, 1.92 ns            2           1     5.33 ns      2.00 ns
23 blocks, 2.24 ns (61.12)    1           2     5.67 ns      1.68 ns
25 blocks, 0 ns (64.0 ns)     0, 1 drop   1     \-           \-
============================  ==========  ====  ===========  ===========

The pointer moved at most 5.7 ns after the late write with a one-cycle hold
and 6.3 ns with a two-cycle hold, and reached the write side within two
rx_clk edges, as the plan's table gives. The longest hold of a ready row was
two cycles (44 holds, 2 of them two cycles long).

Between the tolerance and one block beyond it the result depends on the
traffic. With ``+skew_bound_words=25`` (lane 0 at 24 blocks and 0.32 to
2.24 ns later, 61.76 to 63.68 ns) the link retrained at 62.08, 62.40 and
63.68 ns and held at the other four settings. The probe run of the same
sweep on the bench of commit 3aabf77 saw lane 1 overflow at every setting
but 63.68 ns. The plan's timing puts the design's limit near 63.5 ns with a
one-cycle hold, so the overflows at 61.76 to 62.40 ns are not explained by
the measured loop alone. A likely cause is the partner: it writes a row into
all lane FIFOs at once when each has room, and its 2.5 ns clock is faster
than the lanes', so under load lane 0's FIFO can be left a word deeper than
lane 1's, and lane 0 then lags a word more than set. This is read from the
partner's code and was not measured. If it holds, the sweep's steps at 23
blocks can also reach up to a word beyond the set skew, where the design
held.

Results
-------

=============================================  ==========================  =======================
Run                                            Before                      After
=============================================  ==========================  =======================
skew_limit, tolerance                          25 blocks, one phase: fail  24 blocks, eight
                                                                           phases: pass
skew_limit, one block beyond                   not checked                 retrain, no corrupt
                                                                           frame: pass
skew (sign-off run), lane 0 at 22 blocks       pass                        pass (unchanged)
=============================================  ==========================  =======================

Not checked: the partner's extra word of lane 0 lag was reasoned from its
code and not measured, so the skew reached in each step under load is known
only from the ALIGN row. Only lane 0 was moved, and only later than lane 1.
