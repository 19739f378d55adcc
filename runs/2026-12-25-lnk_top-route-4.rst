lnk_top fourth routed pass
==========================

The fourth pass takes the RTL of commit d70d06c (the frozen RTL with the
retry unit's fix for the run nak_rewind, 80,679 synthesized cells) through the
top's sixth placement, its clock tree and global route with the flow of
commit e48fdf6, on the partition's ECO'd views. It tests the fixes for the
causes that the third pass showed (record lnk_top route-3): the top's logic in
the strip under the partitions and in the channels between them, the late
VL buffer tree, the hold buffers on scan hops between leaves, and setup
repair that worked only on the worst endpoint.

Changes
-------

- Soft placement blockages over the south strip and the three channels
  (flow/lnk_top.macros.tcl). The ports wired straight to a partition pin (564
  of them: SerDes data and the lanes' resets) are kept from port buffers,
  which the blockage would have pushed away from both ends.
- A BUFx16f (SLVT) at the core_clk pin drives the gate cluster, and the
  trees are built from SLVT buffers. The SRAM clock buffers are BUFx12, since
  the BUFx4 ones had 88 ps of slew.
- After the tree, the top's flops of chains 6 and 7 are stitched again leaf
  by leaf, and split so that both chains hold 7,260 flops, counting the 2,768
  partition flops ahead of chain 6.
- Setup repair on every failing endpoint (``-repair_tns 100``) in place of
  the worst one only.
- The SDC sets a clock-path slew limit of 70 ps (derived in the plan).

Figures
-------

.. code-block:: text

   zones (strip, channels) at global placement: 2 cells (fifth placement: 7,421)
   detailed placement: setup by clock
   core_clk           -7.0        -34.5       21
   clock tree regions, balanced
   core_clk_ungated            208     346.3     390.9     435.0
   gate_lane0.gated_clk          1     374.6     374.6     374.6
   gate_vlbuf.gated_clk       8374     349.5     383.5     414.0
   gate_txrp.gated_clk        3190     363.9     381.4     446.6
   gate clock pin gate_lane0.u_icg/CLK       34.9 ps
   scan chains 6 and 7 by leaf: 206 11546 flops before, 4492 7260 after, 1330 leaves
   clock tree: setup by clock
   core_clk         -469.1    -176548.8     4254
   [INFO RSZ-0032] Inserted 5009 hold buffers.
   clock tree, repaired: setup by clock
   core_clk          -19.7       -628.6       96
   worst slack min -84.11
   global route: setup by clock
   core_clk          -95.5     -29623.3     1320
   Total          9762860       1519029           15.56%             0 /  0 /  0
       final |       3 |     351 |       20 |      0 |   125 |    +0.0% |    0.001 |  ...
   [INFO RSZ-0032] Inserted 24 hold buffers.
   global route, repaired: setup by clock
   core_clk          -53.1      -2790.1      297
   worst slack min -84.02

==============================  ==============  ==============
Stage (core_clk, slow corner)   route-3         route-4
==============================  ==============  ==============
detailed placement              -6.5 ps         -7.0 ps
clock tree, before repair       -183.8 ps       -469.1 ps
clock tree, repaired            -81.9 ps        -19.7 ps
hold buffers after the tree     11,137          5,009
global route, before repair     -233.2 ps       -95.5 ps
global route, repaired          -306.6 ps       -53.1 ps
VL buffer region, median        510 ps          384 ps
VL buffer region, latest sink   617 ps          414 ps
global route overflow           0               0
==============================  ==============  ==============

Cause and fix
-------------

The tree's regions now lie within 346 to 447 ps of the root at the slow
corner with placement parasitics, against 432 to 634 ps on the third pass.
The late leaves of the third pass stood under the partitions and in the
channels, and none is left there. Global route loses 42 ps more than the
repaired tree, not 151.

The setup miss before the tree's repair (-469.1 ps) comes from the trunk
step, which moves the regional gates' enable flops to the cluster by the
root and leaves their fan-in nets unbuffered until repair. Repair on every
endpoint took it to -10.8 ps, and the hold repair after it to -19.7 ps.

The worst hold miss, -84 ps at u_lane0/serdes_rx_data[54], sits on a port
net that the flow kept free of buffers for placement. Hold repair skips such
nets as long as they are marked, so from the next pass the tree step frees
them first (flow/lnk_top.trunk.tcl). This pass keeps the miss.

The worst setup path after global route ends at tx_block[37] through an
OAI22x1 of 242 ps, on a path that also carries a hold buffer at its start.

Not run at this stage: the sign-off command, the project's clock report and
clock slew check (they read the finished views), and the shift mode's timing.

Detailed route and the routed figures
-------------------------------------

Detailed route on ten threads, beside other jobs (load averages of 10 to 20
on 15 cores), took 1 h 56 min and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23691 ... 3043 ... 1698 ... 45 ... 2 ... 2 ... 0
   [INFO DRT-0267] cpu time = 14:49:24, elapsed time = 01:56:30, memory = 20707.74 (MB), peak = 24506.08 (MB)

The ECO stage's first report reads the routed database with its own
extraction, one corner at a time, with scan_en and test_mode freed:

.. code-block:: text

   eco: routed
   core_clk          -90.2     -14285.7      669
   worst slack min -83.47
   load_slew25235/A                      320.00  338.95  -18.95 (VIOLATED)

Routing lost 37 ps against global route's estimate. The flow's report lists
248 pins over the 320 ps slew limit, the worst at 339 ps, where the third
pass's sign-off had 167 pins up to 626 ps; the misses are more but far
smaller, and they are the ECO's first repair. The ECO stage, now with setup repair for the top,
was started on this database on the RTL of commit d70d06c; its result and
the sign-off of this pass are not part of this record.
