Top with the release bars (clean build)
=======================================

``signoff run signoff/lnk_top.toml --release -j10 --out
build/signoff-release/lnk_top`` (signoff 1.6d) ran on the clean build's top
(record clean build, final database of commit 7576eaf) in the clean clone
at commit 98cb081, whose sign-off configuration holds the crossing entry of
commit 40e7aae and none of the stale routing and M4.S.1 rows. It took
2 h 21 min (12:13 to 14:35 UTC), beside the bench cases and the threshold
swap's own runs (its largest process 25.6 GB resident).

.. code-block:: text

   figures: ... synth_cells=80157 die_area_um2=1.0648e+05 ... power_mw=152.74 period_ns=0.941
            setup_slack_ns=-0.090384 hold_slack_ns=0.002061 timed_endpoints=54940 exceptions=14 ...
   SIGNOFF FAIL lnk_top (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

With the release bars nothing may stay open, so the three checks whose items
are all under pending rows fail:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 5751 s
           fail setup/func/SS: -0.090384 ns (at least 0), u_lane2/rx_head_block[3] to u_rx.u_restripe.drain_left[3]$_SDFFE_PN0P_/D; 161 of 27044 endpoints miss
   FAIL  electrical   7 of 13 items passed, 5740 s
           fail slew/func/SS: 9 pins over; worst place17315/A 0.3469 ns (at most 0.32), _079647_/Y 0.3465 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place17315/A 0.3375 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst place17315/A 0.3336 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 8466 s
           fail slew/func/TT: 76.21 ps (at most 60), enable_txrp$_SDFF_PN1_/CLK; 1 of 11970 pins over

The shift mode fails the same slew items. Every other check passes,
among them the three that failed on the configuration in the clean build's
plain run:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 457 s
   PASS  drc          3 of 3 items passed, 3681 s
   PASS  routing      5 of 5 items passed, 6135 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s

The partition's run with the release bars passed on the same build (record
clean build). Release 1.0 therefore stands as the README says: the partition
is signed off, the top is not, and its open items are setup, slew and one
clock pin's slew at the typical corner.
