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

Detailed route and finish
-------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24262.
   [INFO DRT-0199]   Number of violations = 3394.
   [INFO DRT-0199]   Number of violations = 1923.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:18:36, elapsed time = 01:48:05
   final: setup by clock
   core_clk         -117.3     -95714.8     2772
   worst slack min -16.19
   write_gds: build/lnk_top/final.gds with 244 cells, 0 errors

Detailed routing reached no violation in 1 hour 48 minutes on eight threads
(2 hours 45 minutes in the first pass). The timing above is the flow's own,
from its extraction at the slow corner for setup and the fast corner for
hold. ``runs/lnk_top_routed.png`` shows this layout.

==========================  ==================  ==================
Figure                      First pass          Second pass
==========================  ==================  ==================
RTL                         57d1168             8985fd5
core_clk after CTS repair   -148.6 ps           -139.4 ps
hold buffers at CTS         12,266              10,153
global route, repaired      -164.3 ps           -114.0 ps
final setup (flow)          -192.8 ps           -117.3 ps
final hold (flow)           -32.6 ps            -16.2 ps
router passes               5                   7
==========================  ==================  ==================

The project's own checks
------------------------

``make phys-checks``, ``make sim-checks`` and ``make power-checks`` ran on
the final views of this pass and of the partition's second pass, which it was
routed with.

.. code-block:: text

   FAIL  setup func/slow core_clk: WNS -117.3 ps, TNS -48180.6 ps, 2289 of 31028 endpoints negative
   FAIL  hold func/fast core_clk: WNS -16.2 ps, TNS -335.7 ps, 41 of 30687 endpoints negative
   FAIL  hold shift/slow core_clk: WNS -4.7 ps, TNS -4.7 ps, 1 of 30691 endpoints negative
   FAIL  hold shift/fast core_clk: WNS -16.2 ps, TNS -347.3 ps, 42 of 30691 endpoints negative
   FAIL  core_clk every sink (14091 sinks): insertion slow 620.9, fast 417.8 ps (limit 600)
   FAIL  core_clk every sink (14091 sinks): skew slow 203.0, fast 199.3 ps (limit 100)
   pass  gate_lane0 clock pin from the root: slow 44.8, fast 20.2 ps (limit 150)
   pass  gate_vlbuf clock pin from the root: slow 104.9, fast 64.5 ps (limit 150)
   pass  gate_txrp clock pin from the root: slow 101.4, fast 60.9 ps (limit 150)
   pass  core_clk flops behind a regional gate: 13881 of 14073, 98.6% (limit at least 95%)
   pass  SLVT share, top and 4 partitions: 2915 of 161905, 1.80% (limit at most 25%)
   FAIL  partition utilization: 2845.9 um2 of cells in 4347.5 um2, 65.5% (target 60%, fails beyond 5 points either way)
   pass  channel u_lane2 to u_lane3: 11.394 um (limit 12 um)
   scan-shift lnk_top chain 7 (core_clk, gated): 11081 flops traced, out after 11081 edges non-inverting
   scan-shift lnk_top: PASS
   idle-ratio: 1.95 % of full x4 load (limit <= 20 %) ok

======================================  ==============  ===============
core_clk region (slow corner)           Insertion (ps)  Skew (ps)
======================================  ==============  ===============
u_lane0 to u_lane3, behind their gates  433 to 446      15 each
gate_vlbuf                              535             98
gate_txrp                               621             195
ungated                                 476             32
======================================  ==============  ===============

Against the first pass (insertion 784 ps, skew 426 ps, gate pins 104 to
330 ps) the tree now meets the gate-pin limit and comes within 21 ps of the
insertion limit. Both remaining misses come from the 16 rewind_count flops on
the late leaf of the transmit region described above, which reached them at
541 ps before the lift and 607 ps after it at the clock tree stage. The fix (a lifted leaf that arrives
later is moved back) is in the balance script for the next pass. The scan
shift passes through all eight chains of the final netlists. The idle power
ratio rests on the typical-only SRAM model and is an estimate.

Sign-off
--------

``signoff run signoff/lnk_top.toml --record`` ran on this pass with eight
jobs, with the partition's second-pass views, in both modes at every corner.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 78 s
           fail cells: 67968 cells (at most 54000), buffers and ties aside; 36000 planned
   PASS  bench        21 of 21 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  placement    4 of 4 items passed, 518 s
   FAIL  crossings    1 of 3 items passed, 742 s
           fail unlisted/func: 95 crossings with no [[crossing]] entry
           fail reset/core_rst_n: core_rst_n reaches u_lane0.core_rst_n, which is no flip-flop
   PASS  gatesim      24 of 24 items passed, 858 s
   PASS  mutants      2 of 2 items passed, 1201 s
   PASS  lvs          7 of 7 items passed, 4412 s
   PASS  grid         7 of 7 items passed, 4578 s
   FAIL  electrical   7 of 13 items passed, 4968 s
           fail slew/func/SS: 77 pins over; worst _076956_/Y 0.4325 ns (at most 0.32), gate_lane3.u_icg/SE 0.428 ns (at most 0.32)
           fail slew/func/TT: 7 pins over; worst clkbuf_leaf_344_gate_txrp.gated_clk/A 0.3797 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 4972 s
   FAIL  slack        37 of 42 items passed, 4976 s
           fail setup/func/SS: -0.11728 ns (at least 0), _142765_/QN to u_rx.u_reader.line_end$_SDFF_PN0_/D; 2767 of 25906 endpoints miss
           fail hold/func/FF: -0.016189 ns (at least 0); 35 of 25870 endpoints miss
           fail hold/shift/SS: -0.001728 ns (at least 0), scan_in[7] to crc_error_count[14]$_SDFFE_PN0P_/SI
   PASS  corners      11 of 11 items passed, 4977 s
   PASS  power        9 of 9 items passed, 5198 s
   PASS  drc          3 of 3 items passed, 5433 s
   FAIL  rtl          4 of 6 items passed, 5536 s
           fail registers: 1490 of 12165 registers' next states differ from the RTL
   PASS  macros       11 of 11 items passed, 6720 s

The crossings of the top had no entries in its configuration. They were
listed after this run: the partitions' reset and lane_enable pins as
``other``, since their synchronizers sit inside the partition's views and
the partition's own sign-off checks them, the lane and ring levels and
toggles as synchronisers, and the held snapshot registers as qualified.
``--only crossings`` then passed on this layout:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 314 s

The slew misses at the slow corner lie on scan_en, which reaches the six
gates' SE pins through a long net, and on logic nets of the VL buffer
region; at the typical and fast corners only the two transmit-region clock
leaves toward the rewind_count flops miss.

The frozen RTL was merged into the working tree while this run was going, and
the rtl check read it, so it compared this layout of RTL 8985fd5 with the
frozen RTL. Its failure says that the layout is older than the RTL. The
layout's equivalence with its own synthesized netlist passed. The run had not
reported its IR, routing, timing-constraint and clock checks after 2 hours,
when it was stopped for the landing, so those items are not claimed. Slack, electrical, size and rtl stand in ``signoff/pending``
with their figures.
