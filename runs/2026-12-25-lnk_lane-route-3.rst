lnk_lane third routed pass
==========================

The partition was built again on the frozen RTL (commit 23f7e98; its only
change since the second pass is the deskew fix) with the final outline of the
plan: core 54.486 by 87.21 um, die 56.646 by 89.37 um. ``make lane-views``
and ``make lane-final`` ran on four threads beside the top's sign-off.

.. code-block:: text

   detailed placement: core_clk 44.9 ps, rx_clk 163.9 ps, hold 13.32 ps
   Design area 2656 um^2 56% utilization.
   clock tree: core_clk 31.6 ps, hold 13.44 ps
   Design area 2847 um^2 60% utilization.
   global route: core_clk 9.2 ps, hold 12.57 ps
   [INFO DRT-0199]   Number of violations = 5194 ... 764 ... 575 ... 18 ... 1 ... 1 ... 0
   final: core_clk 3.1 ps, rx_clk 112.8 ps, hold 11.18 ps

The routed partition fills 60% of its core, as the outline was derived to.

Sign-off
--------

``signoff run signoff/lnk_lane.toml --record`` (two jobs):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1309 s
   FAIL  electrical   7 of 13 items passed, 1306 s
           fail slew/func/SS: 25 pins over; worst _20399_/B 0.3727 ns (at most 0.32), _20443_/B 0.3724 ns (at most 0.32)
           fail slew/func/FF: 28 pins over; worst _20399_/B 0.3926 ns (at most 0.32), _20443_/B 0.3923 ns (at most 0.32)
   ERROR drc          0 of 1 items passed, 65 s
           error run: files.gds: there is no file build/lnk_lane/final.gds
   PASS  mutants      2 of 2 items passed, 2593 s
   SIGNOFF FAIL lnk_lane (not signed off): 23 passed; failed: drc, lvs, electrical
   figures: synth_cells=17818 core_area_um2=4751.7 cell_area_um2=2820.7 power_mw=4.9786
            setup_slack_ns=0.003377 hold_slack_ns=0.011471

DRC and LVS had no GDS, because ``make lane-views`` stops at the views. The
GDS was written with ``make lane-final`` and the two checks run again on
their own (``--only drc,lvs``): LVS passes (7 of 7) and DRC passes (3 of 3).

The slew misses sit on one net: net2016, a BUFx10 placed by the placement
repair that drives 93 loads, whose slew reaches 0.373 ns at the slow corner
against 0.32 ns. The flow's design repair ran before the clock tree and
left it. An ECO stage on the routed database (repair of that net and an
incremental route) is the next work on the partition; it was not written in
this session.
