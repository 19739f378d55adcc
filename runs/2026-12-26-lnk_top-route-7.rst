lnk_top seventh and eighth placements (route-7, route-8)
========================================================

Both passes are new placements of the top on the RTL of commit 119464a
(the synthesis and scan netlist of route-5 and route-6, unchanged), built
in a build folder of their own on the partition's signed-off views. They
answer the main cause of route-6's setup misses: 525 of the 623 endpoints
that its ECO left failing end in the transmit restripe (``u_tx.u_restripe.left``
292, ``tx_block`` 233), whose logic the placer had put in the south-east
beside the last partition (restripe centroid x = 414 um), so that the paths
from the western partitions' ``tx_space`` crossed the die twice (record
lnk_top route-6 eco3).

Both seed the restripe's 692 flops (the queue ``left``, ``tx_block``,
``tx_write``, ``tx_active_mask`` and the control state) on legal sites in
the logic band above the partitions before global placement, held there
(FIRM) while the placer gathers their logic round them
(``flow/lnk_top.place.tcl``, sourced by the macro stage, so that the
partition's stages are untouched). Thread counts are the flow's: placement
on four, the tree and global route on eight.

Route-7: one box over the partition row
---------------------------------------

The 692 seeds stood in one box 100 um wide centred on the mean of the
partitions' transmit pins (x = 259 um), from 2.5 to 20.5 um above the
partitions: each lane's 67 ``tx_block`` and ``tx_write`` flops in its own
quarter of the lower half, the queue in the upper half. Two false starts
before it are left out of the figures: marking the seeds do-not-touch
stopped the placer's repair (RSZ-3006, it cannot buffer before a
do-not-touch load), and seeds on the first row above the partitions had no
supply (the row lies in the partitions' 2 um halo; PSM-0069), so the seeds
take only rows with one piece across the whole box.

Placement: global placement 18 minutes, detailed placement 7 minutes.

.. code-block:: text

   legalized: setup by clock
   core_clk         -175.9     -10765.1      342
   detailed placement: setup by clock
   core_clk           -5.4        -38.9       27

(route-5's placement, which route-6 used: -125.3 / 775 legalized, -3.4 ps
and 24 endpoints after repair.) The restripe's centroid moved from
x = 414 um to 260 um and the framer's from 396 to 317 um. The VL flag array
moved instead: 1,923 of its 4,112 flops went into the south-east corner
beside the last partition (route-6: 349), and the reader's centroid from
x = 258 to 353 um.

Clock tree: 20 minutes. The transmit region's sinks span 377.7 to 429.2 ps
(route-6: 380.4 to 466.5 ps), the VL buffer region's 383.9 to 468.6 ps
(route-6: 367.5 to 442.0 ps). After its repair setup is -17.5 ps at 55
endpoints (route-6: +0.1 ps, none), with 6,150 hold buffers (route-6: 6,377).

Global route: 19 minutes, no overflow, 1,076,555 um of wire (route-6:
1,035,011 um). Setup before its repair is -721.0 ps at 4,261 endpoints
(TNS -339,699 ps; route-6: -93.7 ps at 985), and -385.3 ps at 3,821
endpoints after the slew repair, the worst at
``u_rx.u_restripe.drain_left[3]``. The repair then stopped with an error of
the router's incremental update:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (472, 301) usage=65535 limit=3400

so route-7 has no routed database. The worst path runs from ``u_lane2``'s
``rx_head_block[53]`` through a chain of five XNOR2 gates (the receive
header check of that lane) to the receive restripe in the south-west. On
route-6 the chain stood at x = 254 to 260 um, beside lane 2's receive pins
(x = 266 to 273 um); on route-7 the box had pushed it to x = 156 to 160 um, so the partition pin
drove 80 um of wire and the chain's gates sat among the box's cells. Read
with placement parasitics, the same path met by 0.3 ps.

Causes read from this pass: the one box covered the receive pins of the
two middle partitions (each partition has its receive pins on the west half
of its north edge, about 16 um west of its transmit pins), and it took the band's
middle from the flag array, which then filled the empty south-east corner,
300 um and more from the writer that sets its flags.

Route-8: a box over each partition's transmit pins
--------------------------------------------------

Route-8 keeps the seeds and changes their boxes: each lane's 67 flops in a
box 20 um wide centred on that partition's transmit pins (which span
8.7 um), from 2.5 to 11.5 um above the partitions, clear of its receive
pins; the queue and the control state in a box 90 um wide centred on all
transmit pins, from 13.5 to 22.5 um above the partitions. A soft blockage
over the south-east corner, from 12 um east of the last partition to the
core's east edge and up to the partitions' top, keeps the flag array under
the VL buffers.

.. code-block:: text

   [INFO FLW-0134] seeded 692 transmit restripe flops: lanes' boxes 146.92 166.92 215.18 235.18 283.44 303.44 351.69 371.69 um at y = 97.82 to 106.82 um, queue from x = 214.31 to 304.31 um at y = 108.82 to 117.82 um

Placement: global placement 18 minutes, detailed placement 7 minutes.

.. code-block:: text

   legalized: setup by clock
   core_clk         -151.7     -10176.5      379
   detailed placement: setup by clock
   core_clk           -4.0        -20.7       15

No flag flop is left in the south-east corner (route-7: 1,923). The flag
array's reader now spreads west (centroid x = 145 um, its 10th to 90th
percentile of x from 45 to 289 um), with the receive restripe at x = 47 um, and the
restripe's centroid stays at x = 260 um. The framer went east again
(centroid x = 364 um; route-7: 317 um, route-6: 396 um), beside the last
partition. The soft blockage over the south-east corner did not keep the
framer's cells out of the strip along the core's east edge there (see the
picture ``runs/lnk_top_route-8_placed.png``; both placed pictures are drawn
by ``scripts/overview_boxes.tcl`` and ``scripts/overview_image.py`` from
the placed databases).

Clock tree: 20 minutes. The regions come out later and wider than on
route-6:

.. code-block:: text

   region                    sinks    low_ps median_ps   high_ps
   core_clk_ungated            214     378.9     441.3     461.6
   gate_vlbuf.gated_clk       8374     392.7     427.0     487.5
   gate_txrp.gated_clk        3190     406.9     425.0     497.6
   clock tree, repaired: setup by clock
   core_clk          -45.2      -2335.5      165

(route-6: VL buffer region 367.5 / 401.3 / 442.0 ps, transmit region
380.4 / 399.0 / 466.5 ps, +0.1 ps after the repair), with 6,652 hold
buffers.

Global route: no overflow, 1,048,042 um of wire. Before its repair:

.. code-block:: text

   global route: setup by clock
   core_clk         -131.7     -47049.9     1731
   worst slack min -99.41

(route-6: -93.7 ps at 985 endpoints, TNS -27,643.5 ps). After the slew
repair setup is -98.3 ps at 1,552 endpoints, the worst at
``u_tx.u_restripe.left[3][37]``: the restripe's queue, seeded, is still the
worst endpoint. The setup repair then stopped with the same error as
route-7's:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (96, 263) usage=65534 limit=3400

Conclusion
----------

Neither seeded placement reaches global route with timing near route-6's,
and on both the repair after global route stopped in the router's
incremental update (GRT-0229, usage 65534 and 65535 against a limit of
3400, which reads as a count run below zero), which route-6's placement did
not meet. The seeds stay in the flow behind ``lnk_top_PLACE_SEEDS``
(``make top-place lnk_top_PLACE_SEEDS=restripe`` rebuilds route-8's
placement; with the setting empty the macro stage writes the same database
as before, byte for byte, checked on both settings). Route-8's seeding is
of commit cf936ce; route-7 ran an earlier state of the same script (one box,
no corner blockage) that was changed in place and is not kept as a commit,
so its figures are from its logs only. No detailed route was started on
either. The transmit restripe's paths stay the top's main setup cause;
what is left to try is in the RTL (a register stage on each partition's
tx_space, with the restripe's room count taking the extra cycle) or the
floorplan, not in the placer's seeds.
