lnk_top second routed pass
==========================

The second pass builds the top on the RTL of commit 8985fd5 with the
partition's routed views at every stage, and with a core_clk tree built per
region and balanced at the region roots. It ran with ``make top-place``,
``top-cts``, ``top-groute``, ``top-route`` and ``top-final`` on eight
threads (flow of commit a68ccf1), beside runs of the testbench and the
partition's sign-off.

Placement
---------

The placement views that the top used before time the partition's core_clk
as one unbuffered net, so every path across its pins read about 240 ps too
pessimistic and the placer repaired the wrong paths. With the routed views
the worst paths move into the top's own logic.

.. code-block:: text

   detailed placement: setup by clock
   clock            wns_ps       tns_ps  failing
   core_clk         -163.3     -85355.2     2054

The failing endpoints, grouped (ideal clocks, slow corner):

======================================================  =====  ==========  ==========================
Endpoints                                               Count  Worst (ps)  Worst startpoint
======================================================  =====  ==========  ==========================
u_rx.u_reader.line_end, line_odd                        2      -163.3      VL flag read index
u_rx.u_reader.current_line, slots, freed                20     -114.9      u_rx.u_reader.current_line
u_rx.u_out_queue.entry                                  598    -102.7      m_axis_tready
u_rx.u_parser.write_line, expected, last_line           102    -100.2      link_cut
m_axis_tdata                                            128    -89.8       m_axis_tready
tx_block                                                151    -77.3       link_cut
u_rx.u_restripe.entry_block, u_rx.head_block0/1         495    -76.4       u_lane3/rx_head_block
u_tx release, merge and retry                           about  -54 to -17  u_tx.u_retry, u_tx.u_merge
                                                        90
======================================================  =====  ==========  ==========================

Each group is logic depth or fanout in the RTL: the 2,048-way read of the VL
flag array, m_axis_tready reaching about 800 flops through the output
queue's shift logic (the m_axis_tdata endpoints are the output register's
flops, which synthesis names after the ports), and the fanout of link_cut.
They are the report lines of the RTL changes that follow this pass.

Clock tree
----------

The stock tree builder put the six regional gates on a tree of their own and
balanced the ungated flops to the gated leaves at 725 ps, so the enable paths
lost about 630 ps (first routed pass). The trunk script
(``flow/lnk_top.trunk.tcl`` and ``flow/lnk_top.balance.tcl``) now

- moves the gates and their enable cones into a cluster below the core_clk
  pin, as before,
- hangs the ungated flops, the enable flops among them, on a buffer of their
  own in the cluster, so that the root net carries only the cluster,
- builds the tree of each region's net alone (``-clk_nets``),
- gives each SRAM clock pin a buffer of its own, fed from the level of its
  region's tree whose arrival comes nearest the region's median,
- moves leaves whose median arrives 40 ps behind their region's one level up,
- and delays the early regions with chains of BUFx2 at their roots until
  every region's median meets the latest (the lane nets carry the
  partition's own 114 ps, read from its Liberty view).

.. code-block:: text

   clock tree regions, as built
   region                    sinks    low_ps median_ps   high_ps
   core_clk_ungated            192     319.6     335.9     354.3
   gate_lane0.gated_clk          1     352.3     352.3     352.3
   gate_lane1.gated_clk          1     302.3     302.3     302.3
   gate_lane2.gated_clk          1     305.4     305.4     305.4
   gate_lane3.gated_clk          1     339.8     339.8     339.8
   gate_vlbuf.gated_clk       8080     443.5     466.6     527.3
   gate_txrp.gated_clk        3019     403.0     425.6     541.5
   clock tree regions, balanced
   core_clk_ungated            192     451.5     467.9     486.3
   gate_lane0.gated_clk          1     466.6     466.6     466.6
   gate_lane1.gated_clk          1     460.1     460.1     460.1
   gate_lane2.gated_clk          1     460.1     460.1     460.1
   gate_lane3.gated_clk          1     467.3     467.3     467.3
   gate_vlbuf.gated_clk       8080     445.6     468.0     525.0
   gate_txrp.gated_clk        3019     423.0     446.4     607.1
   gate clock pin gate_lane0.u_icg/CLK       41.2 ps
   gate clock pin gate_txrp.u_icg/CLK        91.0 ps
   gate clock pin gate_vlbuf.u_icg/CLK       96.0 ps

The figures are at the slow corner with placement parasitics, a lane net's
sink counting its pin plus the partition's insertion. The gates' clock pins
are 40 to 96 ps from the root, against the plan's 60 to 150 ps. The region
medians agree within 22 ps.

One fault of the script shows in the transmit region: lifting leaves one
level made the 16 rewind_count flops later, not earlier (541 ps before the
lift, 607 ps after), because their leaf buffer stands far from the net above
its own. A lift must be timed again and undone where it does not help; the
script does not yet do so.

.. code-block:: text

   clock tree: setup by clock
   core_clk         -236.2    -258913.9     3943
   clock tree, repaired: setup by clock
   core_clk         -139.4    -171392.2     3655
   worst slack min 11.94
   [INFO RSZ-0032] Inserted 10153 hold buffers.

Hold repair inserted 10,153 buffers (12,266 in the first pass), most of them
on the scan paths between flops of different leaves.

Global route
------------

.. code-block:: text

   Total          9997661       1432640           14.33%             0 /  0 /  0
   global route: setup by clock
   core_clk         -167.7    -237788.7     4487
   worst slack min -91.88
   global route, repaired: setup by clock
   core_clk         -114.0    -100908.6     2525
   worst slack min -9.11

There is no overflow. Detailed routing was started at -114 ps, against the
rule of starting it only near timing closure: the failing paths are the RTL
groups above, which no setting of this layout removes, and a routed layout
was wanted for the sign-off in both modes.
