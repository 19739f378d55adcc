lnk_lane first routed pass
==========================

The partition was taken from detailed placement through the clock trees,
global and detailed routing, fill, extraction and GDS (``make lane-final
lane-views``, four threads) and then signed off in full (``signoff run
signoff/lnk_lane.toml``, 30 minutes on four cores). The RTL was that of commit
57d1168, before the deskew change that shortened the credit return.

The stock clock tree builder met every clock of the partition. The core_clk
tree reached its sinks 127 to 159 ps after the pin, the rx_clk tree 154 to
191 ps, against the planned 150 and 250 ps. Global routing ended with no
overflow, but it loaded M2 and M3 to 50 and 55% of their tracks and M4 to M6
to less than 17%. Detailed routing then took 47 minutes and seven passes
(6,271, 765, 538, 13, 2, 2 and 0 violations), most of them on M2 and M3. The
next run keeps M2 and M3 freer (adjustments of 0.5 and 0.4, 0.15 above).

.. code-block:: text

   final: setup by clock
   clock            wns_ps       tns_ps  failing
   core_clk           76.4          0.0        0
   ring_clk          737.7          0.0        0
   rx_clk            119.5          0.0        0
   tx_clk            351.7          0.0        0
   worst slack min 11.30

=======================  =================  =================  ===============
Stage                    core_clk WNS (ps)  Hold both corners  Utilization
=======================  =================  =================  ===============
detailed placement       +57.8 (ideal)      \-                 58%
clock tree, repaired     +50.7              +13.8 ps           64%
global route, repaired   +42.4              +14.4 ps           64%
final, own extraction    +76.4              +11.3 ps           64%
=======================  =================  =================  ===============

Sign-off gave 19 passes and SIGNOFF FAIL. Timing, placement, routing, grid,
IR drop, DRC, LVS (traced, ASAP7 has no deck), equivalence, rtl and the bench
passed. Its setup slack was +76 ps, its power 4.95 mW (the workload's
activity) and its cell area 2,743 um2 in a 4,348 um2 core (63.7%).

.. code-block:: text

   FAIL  structure  unread_input: test_mode; drivers: scan_out[0]
   FAIL  crossings  unlisted/func: 3432 crossings with no [[crossing]] entry
   FAIL  electrical port_buffers: 75 ports meet logic with no buffer or pad between
   FAIL  slack      hold/shift/SS: -0.034876 ns, scan_in[2] to rx_head_block[14]$_SDFFE_PN0P_/SI
   FAIL  coverage   lines: 83.026 % (at least 90); branches: 81.481 % (at least 90)
   FAIL  gatesim    m_axis_tvalid is high while the core reset is applied (1.61 ns)
   FAIL  mutants    all: 36.667 % (at least 85), 11 of 30 caught
   ERROR record     runs/signoff.csv has no row for lnk_lane

Causes and the fixes that followed:

- scan_out[0]: the RTL ties the four scan outputs to one net. The stitch gave
  the first three new nets, and the fourth port kept the tie net, whose name
  was scan_out[0], so the netlist writer joined two ports. The stitch now
  renames such a net.
- test_mode is unread in the partition, which has no clock gate. It is listed
  under [[allow]] with its reason.
- The crossings were listed in signoff/lnk_lane.toml by scheme: the Gray
  counters and status levels into the ring node, the LANE_CONTROL levels, the
  deskew and transmit FIFO pointers and handshakes, the reset levels of the
  FIFOs, and the FIFO words as qualified by their synchronized pointers.
- No port had a buffer. Global placement now starts with ``buffer_ports``.
- Hold repair ran with the functional constraints, which make the scan inputs
  false paths, so the path from scan_in to the first scan flop was never
  repaired. The repair now lifts those exceptions while it runs.
- The gate-level runs start from random flop states, and the bench's new
  reset check samples m_axis_tvalid before the reset has acted. That is a
  bench fault, not a design one. It stays open until the bench waits for the
  reset's first edge.
- Coverage and mutants measure the bench, which is being extended. The
  uncovered lines are mostly in the lane's ring node (LANE_CONTROL and
  counter reads at each address).

Not run: the shift-mode clock slew and the project's own scripts on this
layout, and a picture of it (the next pass replaces it within the hour).
