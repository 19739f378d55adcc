lnk_top fifth pass
==================

The fifth pass is the closure layout of the top: the RTL of commit 119464a
(the frozen RTL with the two changes after the freeze, for the runs
nak_rewind and reset_in_training) with the flow of the same commit, which
adds to route-4's flow the freeing of the partition-only port nets at the
tree step and setup repair in the ECO stage. Its routing stages ran on the
flow of commit 84455ff (detailed route on 14 threads, and the ECO changes
below). It was built in a separate
build folder from a clean top, on the partition's signed-off views. This
record covers placement and the clock tree, then global and detailed route,
and the ECO, each as far as it ran.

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
hold buffers. The figures are the flow's, with placement parasitics.

Global and detailed route
-------------------------

Global route ran again from the tree's database in the next session (23
minutes on eight threads). It ended with no overflow, setup at -70.9 ps
before its repair and -53.1 ps after repair, hold and the reroute, on a path
from the core reset synchronizer through placement buffers to
gate_lane3.enable:

.. code-block:: text

   global route: setup by clock
   core_clk          -70.9     -17686.5      876
   global route, repaired: setup by clock
   core_clk          -53.1      -2754.2      217
   worst slack min -9.16
   Total          9762803       1495741           15.32%             0 /  0 /  0

Detailed route ran on 14 threads (route-4 ran on ten beside other jobs) and
ended clean in 1 h 19 min (route-4: 1 h 56 min), with 879,211 um of wire:
24,689 violations after the first iteration, 3,133, 2,058, 9 and then 0.

The ECO
-------

The routed database read -71.9 ps of setup (460 endpoints) with the flow's
extraction, against -90.2 ps (669) on route-4. The ECO's own step for the
top (``flow/lnk_top.eco.tcl``) found the three flops on a branch net of the
ungated tree and one SRAM write flop, and gave each its delay buffers:

.. code-block:: text

   eco: u_ctrl.s_axis_tvalid_reg$_SDFF_PN0_ 78.2 ps before its region's median on clknet_2_3_0_core_clk_ungated, 2 delay buffers
   eco: tready_hold$_SDFF_PN1_ 54.4 ps before its region's median on clknet_2_3_0_core_clk_ungated, 2 delay buffers
   eco: link_start$_SDFF_PN0_ 57.1 ps before its region's median on clknet_2_3_0_core_clk_ungated, 2 delay buffers
   eco: u_rx.gen_vl\[6\].u_sram_b.write$_SDFF_PP0_ 35.9 ps before its region's median on clknet_7_75__leaf_gate_vlbuf.gated_clk, 1 delay buffers

Setup repair then reached +0.2 ps and hold repair +10.0 ps in the flow's
view (253 cells resized, 33 hold buffers; 53 cells added, 215 resized and
254 nets to route again in all). The incremental detailed route worked
through the whole die, with 4,691 violations after its first iteration and
215 after the second, and stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx.u_reader.u_flags.end_flag\[3\]\[91\]$_SDFFCE_PN0P_/SE does not have access point
   Error: eco.tcl, 123 DRT-1231

The pin's cell was not changed by the ECO; a resized or new cell beside it
took its access. The ECO stage now routes again the nets of every cell
within 0.5 um of a changed cell (1,816 nets of 1,398 cells in a trial on
this database with 268 changed cells), and if DRT-1231 still stops it, it
reads the named pins from its log, routes their cells' nets again and
starts detailed routing again, up to three times. The ECO was run again
with these changes.
