Transmit room stage, flag lookup copies and the partner round echo
==================================================================

Three RTL changes of the top follow route-6 eco3's sign-off timing, which
missed setup at 622 endpoints (-51.3 ps). The failing endpoints were read
from the final database with the sign-off corner's parasitics (the flow's
own STA, ``report_checks`` by endpoint, slow corner):

===============================================  =========  ==========
Start to end                                     Endpoints  Worst (ps)
===============================================  =========  ==========
partitions' ``tx_space`` to ``tx_block``         232        -51.3
``u_rx.event_vl`` and ``lookup_line_n`` to the   75         -50.3
flag array (reader)
receive restripe (from ``rx_head_block``)        11         -32.5
partitions' ``tx_space`` to the transmit         292        -25.5
restripe's queue
other                                            12         -31.8
===============================================  =========  ==========

Changes
-------

- Commit c53855b registers each partition's ``tx_space`` beside the
  transmit restripe and takes the writes of the last two cycles off the
  registered space, so no path runs from a partition's pin across the die
  into the row choice. The same commit gives each VL's flag lookup its own
  kept copy of the lookup line (64 flops in place of 8).
- Commit 8c4d237 stops the room check on the top's own synchronizer of
  ``tx_rst_n``. The testbench's new check of the partition's write rule
  (Simulation checks) failed the resets run on c53855b with nine writes at
  three transmit resets: ``tx_space`` falls to 0 without a write when a
  transmit reset reaches the partition's core side, and the registered space
  saw that a cycle late.
- Commit 77b097f holds ALIGN until the partner's round has been echoed for
  16 cycles (Link protocol models, Partner round echo). On c53855b the ring
  run passed its 400 us watchdog: its x1 retrains hit the partner's
  training timeout 29 times (7 times on the RTL before), because the link
  controller answered the first TRAIN of the partner's new round at once.
  The testbench's partner follows the same rule since commit b89879b.

Results
-------

``make bench`` (19 runs) on commit 8c4d237 passed every run, again with the
partner of b89879b, and again on commit 9e06476, where the write rule's
checker is bound into ``lnk_top`` and compiled by ``make bench`` only. On
8c4d237 the check sat in the bench itself, and the sign-off command's design
check failed it (``bench/inside: 16 places where the bench reaches inside
the design``), which is why it moved. The figures did not change:

=================================  ================  ================
Figure                             before (119464a)  after (8c4d237)
=================================  ================  ================
x4 cycles per beat, rx and tx      1.36, 1.36        1.36, 1.36
credit return, cycles              21                21
ring run, cycles                   277,732           81,260
resets run, cycles                 103,068           102,292
writes checked against tx_space,   \-                11,568 per lane
workload run
=================================  ================  ================

The sign-off command's function checks of the top on commit 0bb651b
(``--only lock,design,bench,coverage,mutants``, four jobs, 15 min 47 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        21 of 21 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  mutants      2 of 2 items passed, 944 s
           note: survivor 2 (all): rtl/lnk_rx_decode.v:156: u_rx.u_decode.take0 stuck at 0 in 'if (!rst_n) begin', in the logic of u_rx.u_decode.busy
           note: survivor 5 (all): rtl/lnk_rx_reader.v:42: u_rx.u_parser.beat_index stuck at 0 in '~beat_index', in the logic of u_rx.u_reader.beat0_event
           note: survivor 26 (all): rtl/lnk_sync.v:12: u_lane2.u_tx_fifo.u_tx_reset_core.stage1 stuck at 1

Line coverage is 99.87% (1,557 of 1,559) and branch coverage 99.85% (643 of
644), where both were 100% before. The branch not taken is the reader's
``drop_select`` (``rtl/lnk_rx_reader.v``, lines 263 and 264), which drops a
selected VL whose line is no longer available before its first beat. No run
reaches it since the ring run's retrains stopped waiting for training
timeouts. The full draw catches 27 of 30 mutants (bar 85%) and the control
draw 20 of 20.

Survivor 26 is new. It keeps lane 2's transmit FIFO from seeing the
transmit reset on its core side, so the FIFO goes on offering space through
the reset. Since commit 8c4d237 the restripe stops writing on its own
synchronizer of the same reset, at most one cycle behind the partition's
(and the partition's own space falls one edge after its synchronizer), so
the FIFO takes the same writes with or without the mutant and the ports show
no difference. This is an argument from reading the RTL, not a proof, and
no test catches the mutant at the top.

``make model-ce7`` with the echo hold in the message model gave no error in
its three configurations (29.6, 36.2 and 19.1 million states, 169, 198 and
115 s on three threads) and caught BREAK 8 and the rules without rounds, as
before. On two threads the second configuration passed the 300 s limit on
the loaded machine.

The four bench cases written or rewritten for these lines were run with
``make bench-cases`` restricted to them, each caught by its run:

.. code-block:: text

   train_echo_ignored: caught by reset_in_training
   tx_restripe_room_extra_write: caught by workload
   train_echo_hold_dropped: caught by ring
   tx_restripe_reset_ignored: caught by resets

The case closest to the new synchronizer, ``tx_fifo_reset_ignored`` (the
partition's FIFO ignoring the transmit reset on its core side), was run
too, on commit 9e06476, and is no longer caught:

.. code-block:: text

   tx_fifo_reset_ignored: NOT caught by resets

It is the same fault as survivor 26 below, and the restripe's own
synchronizer masks it at the top's ports in the same way. Commit ac1ae73
adds transmit resets in sustained writes to the standalone lane's
lane_transmit run, which checks ``tx_space`` at the reset and the writes it
discards (specification, Ports of lnk_lane), and the case moved to it:

.. code-block:: text

   tx_fifo_reset_ignored: caught by lane_transmit
   ERROR   1997.74 ns: tx_space is 2 at core_clk edge 4 after tx_rst_n fell

All 19 runs of ``make bench`` pass with it. Survivor 26 is in the top's
draw, whose runs do not include lane_transmit, so it stays. The other 12
cases of ``make bench-cases`` were not run on this RTL. Their patches apply
(``git apply --check``), and none of them is on a file that these changes
touch.

Not covered: no bench run has the design start a new training round while
the partner keeps training with a steady proposal, the case the partner's
new hold is for. The top's synthesis of commit 8c4d237 has 80,179 cells.
