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
