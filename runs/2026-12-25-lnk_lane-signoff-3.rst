lnk_lane sign-off with the lane runs
====================================

The partition's layout is its second routed pass (RTL 8985fd5, unchanged
since). The bench gained three runs that drive a standalone lnk_lane at its
own ports (lane-bench record), and the whole sign-off was run again on it
(``signoff run signoff/lnk_lane.toml --record``, three jobs, beside the top's
routing).

First run
---------

.. code-block:: text

   ERROR ir           0 of 1 items passed, 1146 s
           error run: the workload's power is not known (period: no clock of the mode func runs in the workload test=workload)
   FAIL  power        2 of 3 items passed, 1146 s
           fail period: no clock of the mode func runs in the workload test=workload
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL lnk_lane (not signed off): 24 passed; failed: power, ir

The activity run reports each copy of lnk_lane in the bench. The standalone
copy came last, and its clocks stood still outside its own runs, so the
power check saw no running clock in the workload:

.. code-block:: text

   SIGNOFF place lnk_tb.dut.u_lane3.signoff_place
   SIGNOFF clock core_clk 0.941000 28024
   SIGNOFF place lnk_tb.u_lane_bench.u_lane.signoff_place
   SIGNOFF clock core_clk 0.000000 0

Fix
---

Outside its own runs the standalone lane now stays in reset with its clocks
running, as the copies inside the design do before their resets end
(commit 6b7a546). The power figure came out at 4.966 mW against 4.973 mW in
the sign-off before the lane runs, so the activity is still that of a working
lane. The bench's random sequence moved with the extra clocks, and the
workload's worst credit return reads 20 cycles (23 before).

Second run
----------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 345 s
   PASS  power        6 of 6 items passed, 990 s
   PASS  bench        15 of 15 items passed, 1227 s
   PASS  ir           2 of 2 items passed, 1247 s
   PASS  coverage     3 of 3 items passed, 1558 s
   PASS  gatesim      18 of 18 items passed, 1694 s
   PASS  drc          3 of 3 items passed, 1929 s
   PASS  mutants      2 of 2 items passed, 1977 s
   SIGNOFF PASS lnk_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

It took 33 minutes. runs/signoff.csv holds its figures. The partition is
signed off on this RTL and layout. The deskew change and the final outline
that follow it need a new pass.
