lnk_top fifth pass, to the clock tree
=====================================

The fifth pass is the closure layout of the top: the RTL of commit 119464a
(the frozen RTL with the two changes after the freeze, for the runs
nak_rewind and reset_in_training) with the flow of the same commit, which
adds to route-4's flow the freeing of the partition-only port nets at the
tree step and setup repair in the ECO stage. It was built in a separate
build folder from a clean top, on the partition's signed-off views. This
record covers placement and the clock tree, the stages that had finished
when it was written; global route was running.

.. code-block:: text

   detailed placement: setup by clock
   core_clk           -3.4        -22.4       24
   trunk: 550 port nets freed for repair
   scan chains 6 and 7 by leaf: 212 11546 flops before, 4495 7263 after, 1339 leaves
   clock tree regions, balanced
   core_clk_ungated            214     322.6     392.2     424.0
   gate_lane0.gated_clk          1     397.5     397.5     397.5
   gate_vlbuf.gated_clk       8374     367.5     401.3     442.0
   gate_txrp.gated_clk        3190     380.4     399.0     466.5
   clock tree: setup by clock
   core_clk         -207.4     -37985.0     2135
   [INFO RSZ-0032] Inserted 6705 hold buffers.
   clock tree, repaired: setup by clock
   core_clk            0.1          0.0        0
   worst slack min 13.88

=============================  ==============  ==============
Clock tree, repaired           route-4         route-5
=============================  ==============  ==============
core_clk setup (slow)          -19.7 ps, 96    +0.1 ps, 0
hold, worst (both corners)     -84.1 ps        +13.9 ps
hold buffers                   5,009           6,705
regions, lowest to latest      346 to 447 ps   323 to 467 ps
=============================  ==============  ==============

With the port nets freed, hold repair buffered the SerDes inputs, and the
-84 ps hold miss of route-4 is gone; that accounts for most of the extra
hold buffers. The figures are the flow's, with placement parasitics. Global
route, detailed route, the ECO, the sign-off and the project's own checks of
this pass had not run when this record was written.
