lnk_top clock tree trials after route-5
=======================================

Route-5's flat checks left core_clk skew at 141.8 ps over every sink, from
two causes: the lane regions' flops 45 ps before the other regions, and the
transmit region's leaves 376 to 378 at (93, 60) um behind a fifth-level
buffer at (189, 129) um, with 221 ps of slew at their inputs (record
lnk_top route-5). Two trials were run on route-5's databases in a build
folder of their own, with the flow's placement or routed parasitics.

Long clock wires at the tree step
---------------------------------

The tree step was run again from route-5's placement with
``repair_clock_nets -max_wire_length 60`` (the stage runs it with its
default length). The balanced regions, with placement parasitics at the
slow corner:

=======================  ====================  ====================
Region (low, median,     route-5 tree          max wire 60 um
high, ps)
=======================  ====================  ====================
ungated                  323, 392, 424         331, 406, 428
lanes (one pin each)     387 to 400            401 to 417
VL buffer                368, 401, 442         386, 418, 485
transmit                 380, 399, 467         390, 408, 492
VL buffer gate clock     70 ps                 99 ps
pin
=======================  ====================  ====================

The wire buffers made every region later and left the transmit tail in
place (492 ps), so the setting was not adopted. Its clock-path slew was
not measured.

Balancing again with the routed wires
-------------------------------------

The partition's Liberty view gives its core_clk tree as a min and a max
clock tree path, 97.6 and 115.3 ps at the slow corner. The tree step
balanced to the max path. Flat timing of route-5 puts the partitions'
flops 92 to 98 ps behind the pin, as the min path has it. Read with the
routed parasitics of route-5's final database, the regions are:

.. code-block:: text

   eco: clock tree regions, routed
   core_clk_ungated            214     363.2     395.8     411.8
   gate_lane0.gated_clk          1     353.8     353.8     353.8
   gate_lane1.gated_clk          1     347.1     347.1     347.1
   gate_lane2.gated_clk          1     350.8     350.8     350.8
   gate_lane3.gated_clk          1     369.7     369.7     369.7
   gate_vlbuf.gated_clk       8374     377.2     402.4     442.6
   gate_txrp.gated_clk        3190     368.8     392.9     481.1
   eco: gate_lane0.gated_clk 48.5 ps early, 2 delay buffers
   eco: gate_lane1.gated_clk 55.2 ps early, 2 delay buffers
   eco: gate_lane2.gated_clk 51.5 ps early, 2 delay buffers
   eco: gate_lane3.gated_clk 32.7 ps early, 1 delay buffers

The lane figures agree with the flat sessions' (345 to 360 ps) within
10 ps. The top's ECO step now does this before its repairs, and the tree
step counts the partition at its min path. Neither has run in a full pass
yet; the transmit region's long branch is not fixed by either.

Clock-path slew at the tree step
--------------------------------

The tree step's own estimate (placement parasitics, route-5's
``8_cts.odb``) already had 23 core_clk tree nets over the SDC's 70 ps
clock-path limit: the builder does not hold it. Route-5's routed nets over
60 ps at the slow corner, read from its final database and ECO parasitics
(first figure routed, second the tree step's estimate where it was read):

.. code-block:: text

   clknet_5_0_0_gate_txrp.gated_clk     221.1 / 167.9 ps  BUFx12 at (189.4, 128.8), 11 sinks over x 92.7-190.0, y 60.6-149.7
   clknet_3_4_0_gate_txrp.gated_clk     154.3 / 135.2 ps  16 sinks over x 283.3-385.1
   core_clk_cluster                     138.0 / 129.5 ps  the trunk's root buffer to the seven region roots
   clknet_2_0_0_core_clk_ungated        134.9 / 106.2 ps
   clknet_2_1_0_core_clk_ungated        126.0 ps
   clknet_2_2_0_core_clk_ungated        117.9 ps
   net24155 (ring_clk root wire)        116.6 / 100.5 ps  one sink, 147 um away
   clknet_5_12_0_gate_vlbuf.gated_clk   102.6 / 101.8 ps
   clknet_5_30_0_gate_vlbuf.gated_clk    96.6 / 103.8 ps
   (11 more between 60 and 91 ps)

The tree step was run again from route-5's placement with
``-distance_between_buffers 50 -branching_point_buffers_distance 25`` added
to the builder's arguments (4 threads, 24 min). The same nets stayed over
(clknet_5_0_0_gate_txrp 164.1 ps, the ungated branch 117.8 ps, the trunk
root 129.5 ps, three repair wires 197 to 211 ps), and every region's
median rose by about 85 ps (VL buffer region 484.6 ps, against 400.1 ps
without) at the estimate. Not adopted.

A repeater tree by position on the routed database (each clock net over
60 ps split in halves until each net's box, driver included, spans at most
50 um) was tried on route-5's final database: 142 repeaters on 20 nets, and
with placement parasitics afterwards 13 nets still over 50 ps, the gate
clock pins of the transmit and VL buffer regions at 156 and 131 ps from the
root (70 and 72 before) and the regions' late sinks at 597 and 608 ps,
against the 600 ps insertion limit. Not adopted: the repeaters cost more
insertion than the limit leaves. The clock-path slew stays open with its
cause (the builder's long branch wires, worst in the transmit region).

Setup at the ECO step
---------------------

Route-5's ECO log shows its setup repair at +0.2 ps, while the extracted
result was -71.5 ps, and the routed database before the ECO had -71.9 ps
(flow) and -63.4 ps on the same endpoint's path. The repair tool warned
``EST-0027 no estimated parasitics. Using wire load models``: it timed the
nets that it touched without their wires. The repair gained nothing, and
the 70 ps that the route-5 record put down to the ECO's reroute were never
gained. The top's ECO no longer repairs setup.

In its place the ECO gives each failing endpoint's flop a chain of delay
buffers on its clock pin, within its outputs' setup slack and its D input's
hold slack (useful skew). The worst path's capture flop had a hold slack of
82.8 ps at the fast corner on its D input and 204.6 ps of setup slack on its
output. Tried on route-5's final database and ECO parasitics, with the
partitions rebalanced as the ECO does it:

.. code-block:: text

   eco: median core_clk sink of the top at 398.9 ps
   eco: 105 endpoints miss setup in the functional mode
   eco: u_rx.u_reader.u_flags.read_end[3]$_SDFF_PN0_/D setup -71.5 ps, clock at 389.7 ps, outputs 204.584488 ps, hold 82.805954 ps: 2 delay buffers
   ...
   eco: 76 flops delayed for setup
   worst slack max -36.73
   worst slack min -6.32

The new buffers' nets had no wires in that trial, and the hold misses that
the delays leave are for the ECO's hold repair. The 29 flops left unchanged
are mostly transmit blocks (tx_block) whose clocks arrive at 438 to 453 ps
already, behind the transmit region's long branch.
