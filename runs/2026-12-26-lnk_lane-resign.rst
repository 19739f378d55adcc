lnk_lane sign-off on the current RTL
====================================

The partition's layout is unchanged since its ECO pass (record lnk_lane
eco), but its sign-off reads the whole RTL and testbench, since the
partition is tested where it stands in the top's testbench, and both
changed after the freeze (the retry and training round changes of the top,
and the testbench's new runs). The top's levels check needs a passing run of
the partition on the same GDS and RTL, so the partition was signed off
again on the RTL and testbench of commit 119464a and its existing databases,
three jobs each run.

The first run (49 min 27 s) passed every check but one:

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_rx_frame_cycles_per_beat
   SIGNOFF FAIL lnk_lane (not signed off): 27 passed; failed: record

The testbench reports a new figure since the host receive rate was traced
(record host-receive-rate), the frame rate on the receive line, and the
figure file did not hold it. The second run (50 min 48 s) wrote the
figures with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 475 s
   PASS  clocks       28 of 28 items passed, 1430 s
   PASS  bench        15 of 15 items passed, 1767 s
   PASS  gatesim      18 of 18 items passed, 2802 s
   PASS  mutants      2 of 2 items passed, 3040 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lnk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=================================  ==============  ==============
Figure                             ECO pass        this run
=================================  ==============  ==============
setup slack                        +62.8 ps        +62.8 ps
hold slack                         +11.5 ps        +11.5 ps
power (workload)                   4.99 mW         4.99 mW
rx frame cycles per beat           not reported    1.55
=================================  ==============  ==============

Every other figure equals the one already recorded. Mutant survivor 30
(the deskew's discard acknowledge) is still reported and stays argued
equivalent (record bench reset-training).
