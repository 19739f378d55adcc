Training round numbers (CE7)
============================

The message model found CE7 once a core reset could fall inside a training
round (protocol models, CE7). The partner answers TRAIN rows that the reset
side sent before its reset with its ALIGN row, the reset side aligns on that
row after the reset and comes up with a rebase, and the partner comes up
without one. Sequence numbers and credits then disagree. The bench run
reset_in_training reproduces it on the RTL: the partner is not rebased, and
after the next retrain no frame moves.

Fix
---

TRAIN now carries the own training round in P[15:13] and echoes the round of
the partner's last TRAIN in P[25:23]. The round is 0 from the core reset to
the next start of training and then counts 1 to 7. A side sends its ALIGN row
only after a TRAIN that proposes the same mask echoes its current round, so
the reset side never answers partner rows that still echo its round from
before the reset. The ALIGN row is unchanged. The specification (Training and
link-up, and the TRAIN row of the block table) holds the rule.

In the RTL the link controller (``lnk_link_ctrl``) holds ``own_round`` and
``partner_round`` and checks ``train_echo`` in ``agree``. The receive parser
(``lnk_rx_parser``) decodes both fields, and the transmit restripe
(``lnk_tx_restripe``) puts them into TRAIN, through ``lnk_rx_path``,
``lnk_tx_path`` and ``lnk_top``. The lanes are unchanged. The testbench's
partner speaks the new training by default, and ``+train_rounds=0`` makes it
send round and echo 0 and send ALIGN without the echo, as before, so that
the RTL before the fix can still be run.

Model runs
----------

``make model-ce7`` with MODEL_THREADS=3, while other builds loaded the
machine (load average 11 to 16 on 15 cores):

==========================================  ============  ========  =====================
Run                                         States        Time      Result
==========================================  ============  ========  =====================
reset in training, rules without rounds     2,176,231     10 s      CE7 (credit equality)
no line errors, port 0, rounds, BREAK 8     886,112       3 s       CE7 (credit equality)
no line errors, port 1, rounds, BREAK 8     701,200       3 s       CE7 (credit equality)
reset only, rounds, BREAK 8                 731,152       3 s       CE7 (credit equality)
no line errors, port 0, rounds              28,747,666    164 s     no error
no line errors, port 1, rounds              34,825,052    183 s     no error
reset only, rounds                          18,947,133    110 s     no error
==========================================  ============  ========  =====================

The full model with round numbers took 70.2 million states and 383 s in the
run before the split, over the 300 s limit. A split into two configurations,
without line errors and with the reset alone, was tried first. The first of them took
46,784,676 states and 231 s to 292 s, the upper figure at a load average of
about 20, too close to the limit. Without line errors, the lost lane is the
largest part (42.4 million states with it and the reset alone), so it is
split by port. The state counts of the BREAK runs change from run to run,
because three threads share the search. The whole target took 9 min 52 s.

``make model`` and ``make model-negative`` with MODEL_THREADS=3:

=========================  ============  ========  ==========================
Run                        States        Time      Result
=========================  ============  ========  ==========================
message model              30,381,663    157 s     no error, as before
pipeline model             2,054,712     29 s      no error, as before
make model-negative        \-            152 s     all ten BREAK rules caught
=========================  ============  ========  ==========================

Bench runs
----------

reset_in_training on the RTL before the fix (that of 0d1a90b), built with
this testbench and run with ``+train_rounds=0``:

.. code-block:: text

   9851.72 ns reset_in_training: partner up on the round that the design's reset overlaps
   11114.72 ns reset_in_training: link up after the core reset, the partner rebased 0 times since the reset
   ERROR  11277.04 ns: no link-up since the design's core reset rebased the partner, which still expects sequence number 24
   ERROR  41277.04 ns: the design sent 1 NAKs for the partner's frames
   ERROR  41277.04 ns: 30000 ns after the retrain the design has taken 0 of 16 frames from s_axis, and 0 frames to the partner and 16 to the host are not delivered
   BENCH FAIL: 3 errors

Without ``+train_rounds=0`` the old RTL stops earlier, because the partner
waits for an echo that the old RTL never sends (``the partner did not come
up on its first round``). On the fixed RTL with the default partner:

.. code-block:: text

   9959.22 ns reset_in_training: partner up on the round that the design's reset overlaps
   11329.72 ns reset_in_training: link up after the core reset, the partner rebased 1 times since the reset
   BENCH PASS

===================  ===========================  ===========================
Run                  RTL before the fix,          RTL with round numbers,
                     ``+train_rounds=0``          default partner
===================  ===========================  ===========================
workload             pass                         pass
idle                 pass                         pass
width_change         pass                         pass
line_errors          pass                         pass
retry                pass                         pass
credits              pass                         pass
wake                 pass                         pass
training             pass                         pass
resets               pass                         pass
ring                 pass                         pass
skew                 pass                         pass
random               pass                         pass
skew_limit           pass                         pass
nak_rewind           pass                         pass
ring_reset_retrain   pass                         pass
reset_in_training    fail, 3 errors               pass
lane_lock            pass                         pass
lane_receive         pass                         pass
lane_transmit        pass                         pass
===================  ===========================  ===========================

The right column is ``make bench`` (BENCH_THREADS=3). The left column is the
same runs of a binary built from the RTL before the fix, run one by one with
the plusarg. ``make bench-cases`` was run as four invocations of the target
with parts of BENCH_CASES side by side:

=======================  ==================  ================================================
Case                     Run                 First message
=======================  ==================  ================================================
ring_stage_no_discard    resets              dropped ring access to node 0 address 1 got 1
                                             words back
tx_back_scrambled_reset  resets              serdes_tx0_data is 1efffc2000000007a while
                                             tx_rst_n is applied, not an unscrambled SKIP
lock_search_wrap         lane_lock           a slip of -1 bits (65 moves) relocked in 129
                                             cycles, expected 128 at 1 cycles a move
deskew_count_after_pop   lane_receive        rx_head_count is 2 with 32 blocks written and 32
                                             of them due to be visible, 29 popped
deskew_early_drain       lane_receive        rx_head_count is 3 100 core_clk cycles after the
                                             core clock ran again, with only SKIP since the
                                             rx reset
tx_fifo_extra_space      lane_transmit       tx_space is 9, above the 8 entries of the FIFO
credit_refresh_link_up   workload            no CREDIT for VL 0 in 1088 cycles of an awake
                                             link
rewind_count_bit7        retry               repeated CRC errors: REWIND_COUNT rose by 2
                                             after 130 NAKs from the partner
nak_rewind_resent        retry               one CRC error: a NAK was answered after 4248
                                             cycles, not within 1000
ring_count_hold          ring                RETRAIN_COUNT read 0021 and then 0001 with
                                             nothing counted in between
tx_fifo_reset_ignored    resets              a transmit reset at x1 on lane 2 lost 21 beats
                                             of a frame, more than the 7 that its FIFO and
                                             back end hold
ring_toggle_ring_reset   ring_reset_retrain  a ring reset after one access woke the idle
                                             link: s_axis_tready high in 14 cycles
train_echo_ignored       reset_in_training   link not up 20000 ns after core reset in
                                             training (partner up 0, frames allowed 0,
                                             proposals 1111/1111)
=======================  ==================  ================================================

The new case ``train_echo_ignored`` drops the echo from ``agree``. The run
does not reach its CE7 checks on it: the design agrees on partner TRAIN rows
of an earlier round and stops sending TRAIN before the partner has heard an
echo of its own round, so the partner never sends its ALIGN row and the link
stays down after the reset.

First link-up
-------------

A report had the first link-up wait one 8,192-cycle training timeout. That
was the design before the 1,024-cycle map hold (b6443e6), where a narrow
mask agreed while lanes were still locking stranded the ALIGN row. Two
designs facing each other do not wait now. The back-to-back bench
(``tests/lnk_back_to_back.v``, two ``lnk_top`` with their SerDes ports
crossed, each side's receive lanes on the other's transmit clock, a common
reset of 100 ns) was run in Icarus on the RTL before and after the fix:

.. code-block:: text

   iverilog -g2012 -o build/b2b/after.vvp -s lnk_back_to_back tests/lnk_back_to_back.v <design files> tb/models/*.v
   vvp -n build/b2b/after.vvp

.. code-block:: text

        676.4 ns     591 cycles  A: proposal changes
        699.6 ns     616 cycles  B: proposal changes
        714.7 ns     632 cycles  B: agrees, sends ALIGN row
        736.6 ns     655 cycles  A: agrees, sends ALIGN row
        750.7 ns     670 cycles  A: link up
        772.1 ns     693 cycles  B: link up

Both RTL versions give the same lines, since both sides are in round 0. The
lanes lock from cycle 495 to 576. The side that agrees first keeps sending
TRAIN until then, and its last TRAIN reaches the other side one line delay
later. The other side's proposal was already the same mask a line delay
before that, so its 16-cycle hold has run out when that TRAIN arrives,
whenever the round trip is longer than 16 cycles (about 80 cycles here).
The round change neither adds nor removes a wait at the first link-up.

Not run or not checked
----------------------

- No run of the round rules in the model has a line error together with a
  lost lane, a retrain write or a lane still locking. ``make model`` checks
  them together on the rules without round numbers only.
- The model takes rounds 1 to 7 as never meeting. No run checks a partner
  that holds a round number from seven rounds back.
- The sign-off command was not run. The top's layouts and sign-off runs are
  of the RTL before this change.
- The back-to-back bench ran one phase of the clocks, with no line delay, no
  skew and no traffic, for 20 us. It has no checks of its own and is not in
  ``make bench``.
- A side whose proposal does not change when the partner starts a new round
  can agree on the first TRAIN of that round and stop sending TRAIN before
  one of its own echoes the new round. The partner then waits for the
  training timeout. This was read from the rule and not run, and the model
  checks only safety and stuck states here, not needless timeouts after the
  first training.
- With ``+train_rounds=0`` the partner cannot bring up the fixed RTL after
  its first retrain, because it echoes round 0 only. The old training is
  kept for the RTL before the fix and is not a mode of the design.
