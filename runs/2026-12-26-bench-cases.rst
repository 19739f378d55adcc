Testbench faults and function checks on the current RTL
========================================================

After the changes that followed the freeze, ``make bench-cases`` had been
run only in parts, each by its branch. It was run whole on commit 6c73952
(the RTL of commit 119464a), three build threads, in 192 min 37 s beside
the top's routing. Every one of the 14 faults in ``tests/cases`` is caught
by the run that names it:

.. code-block:: text

   ring_stage_no_discard: caught by resets
   tx_back_scrambled_reset: caught by resets
   lock_search_wrap: caught by lane_lock
   deskew_count_after_pop: caught by lane_receive
   deskew_early_drain: caught by lane_receive
   tx_fifo_extra_space: caught by lane_transmit
   credit_refresh_link_up: caught by workload
   rewind_count_bit7: caught by retry
   nak_rewind_resent: caught by retry
   ring_count_hold: caught by ring
   tx_fifo_reset_ignored: caught by resets
   ring_toggle_ring_reset: caught by ring_reset_retrain
   restripe_drain_late_hunt_write: caught by ring
   train_echo_ignored: caught by reset_in_training

The sign-off command's function checks of the top were run on the same RTL
with ``--only bench,coverage,mutants,design,lock`` (15 min 53 s, four
jobs):

.. code-block:: text

   PASS  bench        21 of 21 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  mutants      2 of 2 items passed, 949 s
           note: survivor 2 (all): rtl/lnk_rx_decode.v:156: u_rx.u_decode.take0 stuck at 0 in 'if (!rst_n) begin', in the logic of u_rx.u_decode.busy
           note: survivor 5 (all): rtl/lnk_rx_reader.v:42: u_rx.u_parser.beat_index stuck at 0 in '~beat_index', in the logic of u_rx.u_reader.beat0_event

=============================  ==============  ==============
Figure                         limit           current RTL
=============================  ==============  ==============
line coverage                  90%             100% (1,543)
branch coverage                90%             100% (635)
mutants, full draw             85% of 30       28 of 30
mutants, control draw          70% of 20       20 of 20
=============================  ==============  ==============

The partition's function checks on this RTL passed in its own sign-off
(record lnk_lane resign). Gate-level runs of the top's synthesized and
final netlists need the routed top and are part of its full sign-off.
