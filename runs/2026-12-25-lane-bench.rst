Lane bench and the partition's mutants
======================================

The partition's mutants missed their bar with 23 of 30 caught, because its
bench was the top's and the seven survivors change only what the top never
shows. The bench now also holds one ``lnk_lane`` of its own
(``lnk_tb.u_lane_bench.u_lane``, in ``tb/lnk_tb_lane.sv``), driven and checked
at the ports that the interface specification (Ports of lnk_lane) defines. Its
three runs are selected by ``+test=`` and leave the top's clocks stopped. The
partition's bench entry lists them after its six runs of the top. The top's
twelve runs are unchanged.

Checks
------

==============  =================================================================  ===============================
Run             Checked at the lane's ports                                        Specification
==============  =================================================================  ===============================
lane_lock       After a slip of k bits the relock time, from the loss of lock to   Block lock
                the new lock, is the same constant plus the same step per move,
                over slips of 1, 2, -1 (65 moves), 30 and 12 bits. The line
                carries a pattern whose headers are invalid at every other
                position, so each word moves the search.
lane_receive    In every core_clk cycle ``rx_head_count`` lies between the         Ports of lnk_lane, Block lock,
                blocks due to be visible (written three core_clk edges before)     Resets
                and the blocks written, less the pops, each at most 3. Popped
                blocks come in the order sent, SKIP deleted, a bad header as
                ERROR. ``rx_pending`` is set after each writing edge and clear
                when the buffer has been empty or lane_enable low for 16 rx_clk
                cycles. Nothing is written while lane_enable is low. After a
                core reset the first block written is the first popped. After
                an rx reset with the core clock stopped, the buffer is empty
                100 core_clk cycles after the clock runs again, no older block
                is popped, and the later blocks come in order.
lane_transmit   ``tx_space`` stays within 0 to 8, is never below the entries       Ports of lnk_lane
                freed by blocks that left four core_clk edges before, and is 8
                once the FIFO is idle. The writer keeps the rule of cycle t+1.
                Blocks leave in order, descrambled by the bench, and a block
                written into an empty FIFO leaves after the third tx_clk edge.
==============  =================================================================  ===============================

Results
-------

The sign-off command was run as ``signoff run signoff/lnk_lane.toml --only
bench,mutants --out build/lane-mut -j 3``.

=====================  ======================  ======================  =====
Draw                   Top's bench only        With the lane runs      Bar
=====================  ======================  ======================  =====
lnk_lane, all          23 of 30                30 of 30                26
lnk_lane, control      19 of 20                20 of 20                14
=====================  ======================  ======================  =====

The bench item passed with 9 of 9 runs. After a change to one printed note
of lane_receive, ``--only design,bench`` passed again for the partition (14
and 15 items), and ``--only design`` for the top. The three lane runs take 0.09, 0.14
and 0.08 s, against the 40 s of the bench entry. ``make bench`` passes the
twelve runs of the top and the three lane runs. Its run skew_limit still
fails, as the pending list states.

Every former survivor is caught by a lane run. Its first message:

.. code-block:: text

   3    lane_receive   ERROR    472.38 ns: popped block 00000000000000000, expected 068f800046d94b081
   15   lane_receive   ERROR    535.43 ns: rx_head_count is 3 with 23 blocks written and 23 of them due to be visible, 21 popped
   20   lane_receive   ERROR    690.69 ns: rx_head_count is 2 with 76 blocks written and 75 of them due to be visible, 72 popped
   21   lane_lock      ERROR   2860.12 ns: a slip of -1 bits (65 moves) relocked in 129 cycles, expected 128 at 1 cycles a move
   22   lane_transmit  ERROR    108.22 ns: tx_space is 9, above the 8 entries of the FIFO
   25   lane_receive   ERROR   4193.26 ns: rx_head_count is 3 100 core_clk cycles after the core clock ran again, with only SKIP since the rx reset
   27   lane_receive   ERROR    535.43 ns: rx_head_count is 3 with 23 blocks written and 23 of them due to be visible, 21 popped
   106  lane_receive   ERROR   2967.64 ns: rx_pending is high with the buffer empty for 17 rx_clk cycles and lane_enable low for 0

Four of these changes are kept as bench cases, and ``make bench-cases`` run
on those four caught each with its run: ``lock_search_wrap`` (lane_lock),
``deskew_count_after_pop`` and ``deskew_early_drain`` (lane_receive) and
``tx_fifo_extra_space`` (lane_transmit). The two earlier cases were not run
again.

The rx_pending clear check is thin. It was evaluated in 83 rx_clk cycles of
lane_receive, against 766 for the set check.

Where the specification is not exact
------------------------------------

- Block lock gives no lock time and no start position. The lane_lock check
  therefore compares relock times only with each other, and reads "an
  invalid header moves the search one bit on" as costing the same for every
  move.
- The specification does not say how soon the buffer is empty once a stopped
  core clock runs again after an rx reset. The RTL shows the old head block
  for the first cycles. A reader that popped at once took the first block
  from before the reset, so the check waits 100 core_clk cycles.
- No latency is given from a pop, or from lane_enable, to ``rx_pending``. The
  clear check waits 16 rx_clk cycles.
- "Visible after the 3rd core_clk edge" is used as the latest time at which a
  written block must be counted, with edges closer than 20 ps after the write
  left out. Before that time the count is only held to the blocks written.

Not run
-------

The gate-level runs and coverage of the partition with the lane runs, the
top's mutants, and a whole sign-off run of either level were not made. The
top's bench entry gained only the file ``tb/lnk_tb_lane.sv``, and its twelve
runs passed in ``make bench``.
