Ring reset after retrain writes
===============================

A write of LINK_CONTROL with retrain set flips ``retrain_toggle_reg`` in the
top's ring node (``lnk_ring_top``), and every node-0 access flips
``access_toggle_reg``. The link controller (``lnk_link_ctrl``) takes both
through its ``lnk_sync`` and compares each with its own copy
(``retrain_seen``, ``access_seen``), which only the core reset clears. When
the ring reset also cleared the ring end, a ring reset after an odd number
of requests looked like one more request. The link retrained after an odd
number of retrain writes, and woke from idle after an odd number of
accesses.

The RTL at d70d06c already holds the fix, from commit
13ed1a3. Both toggles sit in their own process of ``lnk_ring_top``, cleared
by the core reset through ``u_core_reset_ring``, an ``lnk_reset_sync`` on
ring_clk in ``lnk_top``. Both ends of each toggle therefore have the same
reset, and the ring reset leaves them alone. No bench run checked this. The
ring reset of the resets run comes after an even number of retrain writes,
and its check compares only the link-up count, which a wake does not change.

Check
-----

The new run ``ring_reset_retrain`` (``make bench``, outside the twelve
sign-off runs) applies a ring reset alone twice. The first follows one read
of node 0 on an idle link, and s_axis_tready must stay low and no block
other than SKIP may be sent for 10 us. The second follows three retrain
writes in traffic, the last with lane_allow 0011. The link must not retrain
or leave x2, LINK_CONTROL must read 0x000F, and RETRAIN_COUNT must keep its
count in the first access served after the reset. A retrain from the partner
must then bring the link up at x4, with RETRAIN_COUNT one higher.

The case ``tests/cases/ring_toggle_ring_reset.diff`` clears the toggles on
the ring reset again, as before 13ed1a3, and the run fails on it (``make
bench-cases``):

.. code-block:: text

   ERROR  16915.15 ns: a ring reset after one access woke the idle link: s_axis_tready high in 14 cycles, 0 blocks other than SKIP sent
   ERROR  34015.56 ns: a ring reset after 3 retrain writes retrained the link: the partner saw 1 retrains and 1 link-ups
   ERROR  34015.56 ns: ring reset at x2: link came up on lanes 1111, expected 0011
   ERROR  34285.56 ns: LINK_STATUS 01ff after a ring reset at x2, expected up on lanes 0 and 1
   ERROR  34425.56 ns: RETRAIN_COUNT reads 4 after a ring reset, 3 before it
   ERROR  37745.56 ns: RETRAIN_COUNT rose by 2 over one retrain after the ring reset
   BENCH FAIL: 6 errors

In the first access after the reset RETRAIN_COUNT still read 3. Read from
the RTL, the cleared snapshot request reaches the core in the same cycle as
the cleared toggle, so that copy is taken before the retrain is counted.

============================================  ======================  ======================
Item                                          Toggles cleared by the  d70d06c (toggles
                                              ring reset (case)       cleared by core reset)
============================================  ======================  ======================
ring_reset_retrain                            fail, 6 errors          pass
idle link after a ring reset                  woken, 14 cycles of     idle
                                              s_axis_tready
retrains after a ring reset at x2             1, back up at x4        0, still x2
RETRAIN_COUNT after the ring reset            4 (3 before)            3 (3 before)
============================================  ======================  ======================

Crossing
--------

No RTL was changed. Each toggle is one bit from a ring_clk flop, taken into
core_clk by the two-flop ``lnk_sync``, and each change of it is one request,
so no multi-bit value is reassembled on the core side. The sign-off
command's crossings check was not run. It searches the final netlist of a
layout (``build/lnk_top/final.odb`` in ``signoff/lnk_top.toml``), and this
build folder holds no layout.

Results
-------

``make bench`` on the RTL and testbench of b83cd16 (BENCH_THREADS=3):

==================  ======  ==================  ======
Run                 Result  Run                 Result
==================  ======  ==================  ======
workload            pass    random              pass
idle                pass    skew_limit          fail
width_change        pass    nak_rewind          pass
line_errors         pass    ring_reset_retrain  pass
retry               pass    lane_lock           pass
credits             pass    lane_receive        pass
wake                pass    lane_transmit       pass
training            pass
resets              pass
ring                pass
skew                pass
==================  ======  ==================  ======

skew_limit fails as before this change, on the deskew depth:

.. code-block:: text

   ERROR  13669.32 ns: lane 1 SKIP_COUNT rose by 272 while the partner sent 303 SKIP blocks
   ERROR  35049.32 ns: the link retrained under lane skew

``make bench-cases`` was run as invocations of the target with parts of
BENCH_CASES, side by side, and not once over the whole list. Two cases of
the lane no longer applied, because the deskew changed under them in
dafcf49:

.. code-block:: text

   1 out of 1 hunk FAILED -- saving rejects to file rtl/lnk_lane_deskew.v.rej
   deskew_count_after_pop: patch does not apply

Both patches now make the same fault on the changed lines, and both are
caught. Every case is caught by its run:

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
=======================  ==================  ================================================

Not run or not checked
----------------------

- The sign-off command's crossings check, for want of a layout, and its
  bench, gatesim and mutants checks.
- ring_reset_retrain is not among the twelve runs that the sign-off command
  repeats, so its mutants check cannot see a lost clear of the toggles.
- No run writes LINK_CONTROL.retrain while a ring reset reaches the top node,
  so the rule that a retrain whose data word was taken is never dropped rests
  on the RTL as read.
- ``lane_allow`` crosses bit by bit through the same ``lnk_sync``. A write
  that changes several bits can show a mixed value to training for one
  core_clk cycle. This was read and not tested.
