lnk_top first placement
=======================

The top was synthesized with the partitions as black boxes and placed with
the partition's abstract from its detailed placement (``make top-place``).

Floorplan
---------

The die is 484 x 220 um with a 1.08 um core margin. The first power grid
run had no margin and stopped in its own check:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (483.948um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The lowest rail lay on the die edge, outside the straps' reach. The core is
now 481.84 x 217.84 um inside the same die. A first macro placement also
failed (``MPL-0041 ... Found overlap with other macros``) because
``place_macro`` snaps to the tracks and the SRAM groups abut, so groups now
stand 0.27 um apart.

The script placed the four 54.27 x 85.59 um partitions from x = 115.45 um at
y = 5.94 um with 12 um channels, and the nine SRAM groups from x = 27.31 um at
y = 126.09 um, which leaves a logic band of 34.56 um and a north band of
9.9 um. ``runs/lnk_top_placed.png`` shows the result: partitions and SRAMs
in dark grey, gates in light grey and flops coloured by unit.

Placement
---------

=====================  =================================================
Figure                 Value
=====================  =================================================
synthesized cells      78,950 (34,631 um2 with 18 SRAMs and 4 partitions)
scan chains            5: 123, 6: 180, 7: 11,215 flops
placed cells           93,346 with taps (37,818 LVT, 53,869 RVT, 1,659 SLVT)
area                   55,400 um2, 53% of the core with the macros
flow time              57 minutes to global placement, 7 for detailed
=====================  =================================================

Setup at the slow corner after detailed placement, ideal clocks:

==========  =========  ===========  ========
Clock       WNS (ps)   TNS (ps)     failing
==========  =========  ===========  ========
core_clk    -835.6     -453,349.8   3,063
rx_clk0..3  146.4      0            0
tx_clk      828.9      0            0
ring_clk    641.3      0            0
==========  =========  ===========  ========

Before the bounded repair core_clk stood at -962.1 ps and -487,771.6 ps.
The worst path runs from ``u_rx.u_parser.crc[16]`` through about 40 levels
of XOR and OR logic to ``u_rx.u_parser.expected[10]``, 1.9 ns of logic for a
941 ps cycle, so the CRC-32 check and the sequence number update share one
cycle in the parser. Most failing endpoints lie in ``u_tx.u_retry``,
``u_rx.u_out_queue``, ``u_tx.u_restripe`` and ``u_rx.u_parser``. This is
logic depth, which placement repair cannot remove, so the top's setup repair
is bounded (``-repair_tns 0 -max_iterations 300``). An unbounded repair ran
for 25 minutes and had reached only -735 ps when it was stopped.

Not yet valid
-------------

The worst hold slack reads -309 ps and the rx clocks' input paths show
``macro clock tree delay -1256.38``. The partition's views were written from
a placement without a clock tree, so its 2,000-sink rx_clk net appears as
1.26 ns of insertion. Paths into and out of the partitions are estimates
until the partition has a tree. The detailed placement was run by hand on
the global placement, because the shift-mode constraints changed while that
stage ran; a plain ``make top-place`` will place the top again. The top's
RTL changed again during the session and was not placed in its latest form.
