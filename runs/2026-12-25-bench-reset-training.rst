Core reset in a training round, and the last two survivors
==========================================================

Case CE7 of the protocol models (Link protocol models, Counterexamples) is
now a testbench run, reset_in_training, and it fails on the RTL of commit
d70d06c. The two survivors that were still open, 99 of the
top's control draw and 30 of the partition's full draw, were taken up. The
first is caught by the ring run after a change to its retrains, and the
second is argued equivalent below. The runs are described in Simulation
checks, Testbench runs.

Core reset in a training round
------------------------------

The run drives the sequence of CE7 from the partner's side. The partner holds
back its ALIGN row until just before the design's training timeout, so the
partner comes up on its first round and the design on its second. The
design's core reset is then applied while the partner sends the TRAIN rows,
ALIGN row and CREDIT of its current round. These reach the design after the
reset, the design aligns on them and comes up with a rebase, and the CREDIT
clears its reset flag. The partner sees the design's flagged TRAIN rows only
in a round that the design's next TRAIN restarts, so the flag is forgotten,
and no link-up rebases the partner. After the next retrain the sides keep
sequence numbers and credits of different rebases:

.. code-block:: text

    9111.72 ns reset_in_training: partner up on its first round
    9141.72 ns reset_in_training: partner retrained by the design's second round
    9851.72 ns reset_in_training: partner up on the round that the design's reset overlaps
   11114.72 ns reset_in_training: link up after the core reset, the partner rebased 0 times since the reset
   ERROR  11277.04 ns: no link-up since the design's core reset rebased the partner, which still expects sequence number 24
   ERROR  41277.04 ns: the design sent 1 NAKs for the partner's frames
   ERROR  41277.04 ns: 30000 ns after the retrain the design has taken 0 of 16 frames from s_axis, and 0 frames to the partner and 16 to the host are not delivered
   BENCH FAIL: 3 errors

The design expects sequence number 0 and NAKs the partner's frames, which
start at 24, and it takes none of the 16 frames that the host offers on
``s_axis``. The partner retrains after eight rewinds without
progress (39,364 ns), and that retrain does not rebase either.

The partner's lanes carry an equal delay of 24 words in this run. The delay
and the two release leads were varied in a scratch copy of the run, which
read them from plusargs. The first lead is the partner's ALIGN row before
the design's training timeout (10, 35 and 60 ns tried), the second the
partner's ALIGN row before the end of the core reset (0 to 50 ns tried).

==================  =====  ====================================================
Line delay (words)  Runs   Partner not rebased, run fails
==================  =====  ====================================================
0                   6      none
4                   6      2, with the ALIGN row 0 ns before the reset's end
8                   6      4, with it 0 or 10 ns before, not 50 ns
16, 20, 24, 28      36     36
==================  =====  ====================================================

With no added delay the partner rebased in every run, and the run passed, so
its checks after the retrain pass where the sequence does not develop. Why
the sequence needs a few words of delay was not traced. The run keeps 24
words, 35 ns and 10 ns, in the middle of the range that failed every time.
Whether the run passes once the RTL and the partner carry the training round
number of change 6 (same document, Changes to the specification) was not
tried, because neither exists yet.

Survivor 99: the drain at the end of the hunt
---------------------------------------------

The mutant (``rtl/lnk_rx_restripe.v:187``) holds ``hunt_written == 4'd0`` at 1
in ``drain_done``. During the hunt the receive restripe writes TRAIN and
other event blocks of every lane into its row buffer one cycle after the
pop, and at the ALIGN row it drains the buffer before ``rx_aligned``, so the
parser sees them while the link is still down. The mutant can end the drain
in the cycle in which a block popped together with the ALIGN row is still
being written. That block reaches the parser after the link is up, and a
TRAIN among them retrains the link. Only a lane outside the mask can pop an
event block in the cycle of the ALIGN row, and the buffer must then be
nearly empty. TRAIN rows on three or four lanes bring event blocks faster
than the parser takes them (one a cycle), so the buffer is full at their
ALIGN row.

Scratch copies of the RTL and the partner with prints in the restripe and in
the partner's transmit lanes showed why the ring run's retrains missed it,
even at x1 beside a live lane. The partner's FIFO of the active lane still
holds traffic when a round starts (3 entries against 0 or 1 on the other
lane), so the mask lane trails, and the lane outside the mask delivers its
last TRAIN two to three words before the ALIGN row. The 32 retrains after the
first now alternate between x1 on lane 0 and x1 on lane 1, with lanes 2 and 3
dead. The lane that was active then trails the new one, and its last TRAIN
blocks arrive around the ALIGN row. Every retrain must give one link-up.

The mutant, applied to a copy of the RTL, fails the ring run:

.. code-block:: text

   ERROR  25226.04 ns: the link came up 38 times over 33 retrains at x1 beside a live lane outside the mask
   ERROR  31836.04 ns: RETRAIN_COUNT went from 0 to 38 over 33 retrains
   BENCH FAIL: 2 errors

With ``+seed=2`` to ``+seed=9``, which move the clock phases, the mutant
gave 65, 61, 60, 56, 37, 40, 36 and 52 link-ups, and the unmutated RTL passed
the ring run on all nine seeds. The case
``tests/cases/restripe_drain_late_hunt_write.diff`` applies the mutant, and
``make bench-cases`` runs it with the ring run. The ring run now takes 3.3 s
of wall time.

Survivor 30: the deskew's drain acknowledge
-------------------------------------------

The mutant (``rtl/lnk_lane_deskew.v:231``) holds ``at_0`` at 1 in
``discard_ack <= discard_settled && at_0 && !head_valid``. It changes
nothing at the ports, and ``discard_ack`` itself is the same in every cycle
of every run:

1. While ``discard_active`` is set, ``pop_taken`` equals ``head_valid``, so
   ``head_kept`` is 0 and ``head_valid`` in the next cycle equals ``fetch``,
   which is ``!at_0``. In a cycle with ``discard_settled`` set,
   ``discard_active`` was set in the cycle before, so there ``!head_valid``
   equals ``at_0`` of the cycle before.
2. The mutant therefore differs only where ``at_0`` was 1 in the cycle before
   and is 0 now while ``discard_settled`` is set. With ``at_0`` at 1 nothing
   was fetched, so the read position is unchanged and the synchronized write
   pointer must have moved between the two cycles.
3. That pointer was sampled by the synchronizer's first stage after the edge
   that sampled ``discard_request`` at 1, because ``discard_settled`` trails
   the synchronized request by two cycles and both synchronizers have two
   stages. No block is written from the rx_clk edge that sets
   ``discard_request`` until ``discard_ack`` has fallen again, because
   ``write_allowed`` needs both the request and the synchronized
   acknowledge low. A write in the same rx_clk edge as the request moves the
   pointer in that edge and is seen with the request, or one cycle later if
   a first stage resolves late, which the extra settled cycle covers. A core
   reset moves the pointer back to its start without a write, but it also
   clears ``discard_settled`` for the 100 ns of the reset, by which time the
   pointer has settled.

So step 2 cannot occur. The term is redundant beside ``!head_valid``, which
the deskew rework added (commit dafcf49). The sign-off command's proof cuts
the synchronizer instances out, and the write pointer is then a free input,
which is why it stays undecided. The older case
``tests/cases/deskew_early_drain.diff`` removed the same term from the
acknowledge before ``!head_valid`` was there, and its patch no longer
applies.

Results
-------

``make bench`` with three threads, on commit 75a0643:

==================  =============  =============================================
Run                 Result         Note
==================  =============  =============================================
workload            pass           1.36 cycles per beat both ways, credit
                                   return 21 cycles
idle                pass
width_change        pass
line_errors         pass
retry               pass
credits             pass
wake                pass
training            pass
resets              pass
ring                pass           33 retrains at x1, now beside a live lane
skew                pass
random              pass
skew_limit          fail           known, the deskew's 24 of 25 words
nak_rewind          pass           NAKs answered after 43 to 48 cycles
reset_in_training   fail           CE7, as above
lane_lock           pass
lane_receive        pass
lane_transmit       pass
==================  =============  =============================================

``make bench-cases`` ran on the same commit with three threads. After the
first nine cases, the last three ran in a second ``make bench-cases`` with a
``BENCH_CASES`` list of their own, beside the first, to save time, and the
first was stopped:

====================================  ==============  ==================================
Case                                  Run             Result
====================================  ==============  ==================================
``ring_stage_no_discard``             resets          caught
``tx_back_scrambled_reset``           resets          caught
``lock_search_wrap``                  lane_lock       caught
``deskew_count_after_pop``            lane_receive    patch does not apply
``deskew_early_drain``                lane_receive    patch does not apply
``tx_fifo_extra_space``               lane_transmit   caught
``credit_refresh_link_up``            workload        caught
``rewind_count_bit7``                 retry           caught
``nak_rewind_resent``                 retry           caught
``ring_count_hold``                   ring            caught
``tx_fifo_reset_ignored``             resets          caught
``restripe_drain_late_hunt_write``    ring            caught
====================================  ==============  ==================================

The target therefore fails. The two deskew cases were written before the
deskew rework (commit dafcf49) and were not brought up to date here.
``ring_count_hold`` is still caught by the ring run with its retrains at x1.

The top's bench and mutants were then run by the sign-off command, as
``signoff run signoff/lnk_top.toml --only bench,mutants -j 2``:

.. code-block:: text

   PASS  bench        21 of 21 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 1228 s
   99,control,caught,test=ring,"rtl/lnk_rx_restripe.v:187: 'hunt_written == 4'd0' stuck at 1, in the logic of u_rx.u_restripe.drain_done"

=====================  ======================  ======================  =====
Draw                   Before (same draws)     After                   Bar
=====================  ======================  ======================  =====
lnk_top, all           28 of 30                28 of 30                26
lnk_top, control       19 of 20                20 of 20                14
=====================  ======================  ======================  =====

The partition's draw was run once before the change (30 survived, the rest
caught) and not again.

Not checked
-----------

Coverage and the gate-level runs were not run. After the ring run changed,
the partition's bench passed in the sign-off command (``--only bench``, 15 of
15 items), and its mutants were not run again. The CE7 run was not tried against a
design that carries the training round number.
