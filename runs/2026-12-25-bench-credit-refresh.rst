Periodic CREDIT check in the workload
=====================================

The top's mutant check caught 25 of 30 drawn mutants, one short of the bar of
26. Survivor 10 inverts ``link_up`` in the CREDIT refresh of
``lnk_tx_merge``, so the design stops sending the periodic CREDIT while the
link is up. The interface specification (Credits) queues a CREDIT for every
VL every 1,024 cycles while the link is awake, and no run checked that.

Check
-----

The partner notes the time of every CREDIT with a good CRC-8 that it takes
from an aligned row, for each VL. From 4 us after the workload starts its
traffic until it stops it, the testbench fails a VL whose CREDIT has not been
seen for 1,024 + 64 core cycles. The 64 cycles cover the path from the queue
to the partner, which is at most about 40 cycles at x4: three rows of queued
control blocks (eight CREDITs, an ACK and a NAK), a full 8-entry transmit FIFO
(about 22 cycles), three tx_clk edges and the partner's deskew queue.

During the 20 us measuring window the host reads frames on all eight VLs, and
most CREDITs are sent because a grant changed. The window is therefore
followed by 4 us in which only the host sends, so the grants stand still and
only the periodic CREDIT is left to reach the partner.

.. code-block:: text

   28780.00 ns workload: workload: longest wait for a VL's CREDIT 1036 cycles

The case ``tests/cases/credit_refresh_link_up.diff`` applies survivor 10 to a
copy of the RTL, and the workload fails on it within the first refresh
period, with five VLs late at once.

.. code-block:: text

   ERROR   5803.82 ns: no CREDIT for VL 0 in 1088 cycles of an awake link
   BENCH FAIL: 8 errors

Results
-------

The mutants were run with ``signoff run signoff/lnk_top.toml --only
bench,mutants -j 4``, which took 16 minutes.

=============================  ================  ================
Item                           Before            After
=============================  ================  ================
make bench, twelve top runs    pass              pass
make bench, three lane runs    pass              pass
skew_limit                     fail (known)      fail (known)
workload credit_return_cycles  23                21
top mutants, all               25 of 30          26 of 30
top mutants, control           not noted         17 of 20
=============================  ================  ================

The workload's credit-return measurement now starts 4 us later, at another
phase between the core, lane and transmit clocks, and gives 21 cycles in
place of 23. The worst case of 23 cycles described in the plan (Credit-return
budget) was not measured again.

Other survivors
---------------

The remaining survivors of the full draw were looked at, and none was given
a test. Survivor 2 changes ``busy`` of the receive decode only while the core
reset is applied, which no port shows. Survivor 5 writes a line's limit and
flags again on the line's second beat, with the same values. Survivor 26
keeps lane 2 offering FIFO space through a transmit reset, but the restripe
writes whole rows only while every active lane has room, and the interface
specification (Resets) lets the blocks of a transmit reset be lost.
Survivor 19 holds bit 5 of the ring's copy of RETRAIN_COUNT at 0 between
snapshots, and survives the ring run's 33 retrains. Why the read after them
misses it was not found. The control draw still has survivors 99, 101 and
105.
