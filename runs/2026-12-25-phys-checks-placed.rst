Physical checks on the placed levels
====================================

``make phys-checks`` ran on copies of the two detailed placements (the
partition of 24 December, 23:32, and the top of 25 December, 00:27, placed
against the partition's placement views). Netlists and placement-estimated
SPEF were written from them by ``scripts/placed_views.tcl``. The four flat
sessions ran two at a time with one thread each and took 31 minutes. A
fifth session (func, slow) put the partition after clock tree synthesis and
global routing (``9_global_route.odb`` of 25 December, 01:29) into the same
placed top. No final view exists yet, so none of these figures is a
sign-off figure.

.. code-block:: text

     pass  core_clk flops behind a regional gate: 13769 of 13951, 98.7% (limit at least 95%)
     pass  SLVT share, top and 4 partitions: 575 of 134912, 0.43% (limit at most 25%)
     pass  partition utilization: 2544.6 um2 of cells in 4347.5 um2, 58.5% (target 60%, fails beyond 5 points either way)
     FAIL  channel u_lane2 to u_lane3: 12.066 um (limit 12 um)
     FAIL  shift/slow core_clk: 13787 clock pins of the tree get no clock, so nothing they clock is timed (first u_lane0/rx_head_block[0]$_SDFFE_PN0P_/CLK)
     FAIL  setup func/slow tx_clk: WNS -2092.4 ps, TNS -873309.6 ps, 520 of 1667 endpoints negative (limit: no negative slack)

Findings
--------

The third channel is 66 nm wider than the limit. u_lane2 ends at
x = 302.238 um and u_lane3 starts at 314.304 um, while the other two
channels are 11.970 um. The fix belongs in the top's macro placement, which
must put u_lane3 on the same pitch as the others.

In the shift mode no clock passes the six regional gates. With test_mode
held at 1 by case analysis, the timer gives the ICG output no arrival. On
the small bad case the GCLK pin of gate_vlbuf arrives at 15.4 ps with
test_mode at 0 and not at all with test_mode at 1. 13,787 of the 13,969
core_clk clock pins therefore have no clock in the shift mode, and the shift
paths of every gated flop, the partitions' core side included, are not
timed. The shift constraints must be changed so that these flops are clocked
(for example by leaving test_mode out of the case analysis, since the SE pin
opens the gates anyway). This is open.

Flat timing also finds crossings inside the partition that the top's SDC
does not bound. The top bounds rx to core, core to rx, core to ring and ring
to core, while the partition's SDC also bounds core to tx, tx to core, rx to
ring, ring to rx and ring to tx. Flat, these are timed as synchronous paths:
core_clk into the transmit FIFO's read side fails tx_clk setup by
2,092.4 ps on 520 endpoints, and ring_clk into ``u_rx_control`` fails
rx_clk0 setup by 243.2 ps. The top's SDC needs the partition's crossing
bounds. This is open.

All clock figures of the top fail by construction, because its trees are
not built (core_clk insertion 52,959 ps at an SRAM clock pin). With the
partition's own trees built, the figures inside u_lane0 at the slow corner
are already within the limits: rx_clk0 156.5 ps insertion and 15.9 ps skew,
tx_clk 163.2 ps and 7.8 ps, ring_clk 9.2 ps of skew and core_clk 11.9 ps of
skew.

Results
-------

==========================  ======================  ============================
Figure                      Earlier (placement      This run
                            runs)
==========================  ======================  ============================
partition utilization       59%                     58.5%
channels between            12 um                   11.970, 11.970 and 12.066 um
partitions
SLVT share                  0% partition, 0.7% top  0.43% of 134,912 cells
gated core_clk flops        not measured            98.7%
clock-path slew             not measured            no limit in either SDC
==========================  ======================  ============================

Not checked: every figure on the final views, the top's clock trees, and
clock-path slew, since neither mode's SDC sets ``set_max_transition
-clock_path``. Parasitics are placement estimates, and SRAM paths rest on
the typical-only model.
