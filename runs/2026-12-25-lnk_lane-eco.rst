lnk_lane ECO on the third routed pass
=====================================

The partition's third routed pass (frozen RTL, final outline) missed only the
slew limit, on one net: a BUFx10 from the placement repair that drives 93
loads (net2016). The flow now has an ECO stage between detailed routing and
finish (``flow/eco.tcl``, flow commit 9110a03). It extracts the routed wires,
repairs slew and capacitance to 10% under their limits and hold to 10 ps with
the test controls freed, legalizes only new and resized cells, and routes
again only the nets whose pins changed or moved. ``make lane-final
lane-views`` ran it on four threads from the third pass's routed database.

First attempt
-------------

The first version extracted the parasitics in the stage's own session. The
incremental detailed route then reported hundreds of thousands of violations
in its first pass and stopped:

.. code-block:: text

   eco: 1 cells added, 0 resized, 2 nets to route again
       Completing 100% with 626958 violations.
   Error: checkConnectivity break, net serdes_rx_data[9]

Two short routes of the unchanged database on two threads told the cause
apart. Without extraction the first pass stood at 15 violations halfway
through, and with extraction at 243,406 at 30%. Extraction rewrites the wires
it reads (the finish stage already writes its database before extracting for
that reason), so it now runs in a session of its own (``flow/extract.tcl``)
on the saved database, and the stage reads its SPEF.

Second attempt
--------------

.. code-block:: text

   routed: core_clk -0.3 ps, hold 12.49 ps
   _20399_/B                             320.00  392.55  -72.55 (VIOLATED)
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0033] No hold violations found.
   eco: 1 cells added, 0 resized, 2 nets to route again
   [INFO DRT-0199]   Number of violations = 60 ... 31 ... 0
   after the ECO: core_clk 62.6 ps, hold 11.17 ps, no slew or capacitance violators

The reroute took 18.5 minutes. The stage's own slack figures are taken with
scan_en and test_mode free, so they include scan paths that the sign-off
times in the shift mode only.

The ECO changed the partition's timing views. Its LEF is unchanged. The
setup constraint of rx_pop, whose path runs through the repaired net, fell
from 388 to 347 ps at the slow corner (by 60 to 69 ps of its tables at the
three corners), and every other arc moved by 1.84 ps at most.

Sign-off
--------

``signoff run signoff/lnk_lane.toml --record -j 4`` on the ECO'd partition
(commit 9110a03):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 306 s
           fail pending/slew/*: nothing fails under the pending row lnk_lane:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 123 s
   PASS  drc          3 of 3 items passed, 1600 s
   PASS  mutants      2 of 2 items passed, 1706 s
           note: survivor 30 (all): rtl/lnk_lane_deskew.v:231: u_deskew.at_0 stuck at 1 in 'discard_settled && at_0', in the logic of u_deskew.discard_ack
   SIGNOFF FAIL lnk_lane (not signed off): 25 passed; failed: electrical
   figures: cell_area_um2=2821.1 power_mw=4.9853 setup_slack_ns=0.062814 hold_slack_ns=0.011492

Every slew miss is gone, and the only failure is the pending row that listed
them, which was then removed.

=======================  ==================  ==================
Figure                   Third pass          After the ECO
=======================  ==================  ==================
slew misses, SS and FF   25 and 28 pins      0
worst slew, SS           0.373 ns            under 0.32 ns
setup slack, SS          +3.4 ps             +62.8 ps
hold slack, FF           +11.5 ps            +11.5 ps
cell area                2,820.7 um2         2,821.1 um2
power                    4.979 mW            4.985 mW
=======================  ==================  ==================

The setup figure rose because the worst path of the third pass ran through
the repaired net. One partition mutant survived this draw (30 of the full
draw, the deskew's discard acknowledge with at_0 held at 1); the bar is met
and the mutant has no test yet.

The full run was repeated at commit 3dff5f2, with the row removed and the
same layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  gatesim      18 of 18 items passed, 1580 s
   PASS  mutants      2 of 2 items passed, 1850 s
   SIGNOFF PASS lnk_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The partition is signed off on the frozen RTL at its final outline. The
bench of that commit predates the checks added for the top's survivors
(record bench-survivors), which do not run at the partition's level.
