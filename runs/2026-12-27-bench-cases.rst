Testbench faults on the release RTL
===================================

``make bench-cases`` was run whole on commit 98cb081, whose RTL is the one
laid out in the clean build (commit 8c4d237, no RTL change since). Before
this run, 5 of the 17 faults of ``tests/cases`` had been run on that RTL and
12 only on the RTL of commit 119464a. The 17 cases were split into three
groups of five or six, each run by the target with a build folder of its own
and two Verilator build threads, side by side with the top's sign-off runs
(``make bench-cases BENCH_CASES=... BENCH_DIR=build/benchN BENCH_THREADS=2``).
The three groups took 1 h 24 min, 1 h 24 min and 1 h 10 min.

Every fault is caught by the run that names it:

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
   tx_fifo_reset_ignored: caught by lane_transmit
   ring_toggle_ring_reset: caught by ring_reset_retrain
   restripe_drain_late_hunt_write: caught by ring
   train_echo_ignored: caught by reset_in_training
   tx_restripe_room_extra_write: caught by workload
   train_echo_hold_dropped: caught by ring
   tx_restripe_reset_ignored: caught by resets

All three groups exited with status 0. The runs check only that each fault
is caught; the error lines that each run printed were read for the first
few cases and not compared against earlier runs.
