lnk_top sixth pass
==================

The sixth pass is route-5's placement (RTL 119464a, record lnk_top route-5)
taken again from its clock tree step with the flow changes made after
route-5: a port buffer for each port net freed at the tree step, the
partition counted at its Liberty view's min clock tree path when the regions
are balanced, and in the ECO the routed rebalance of the regions, the delay
chains for flops hung on branch nets, useful skew for the flops that miss
setup, no setup repair, and the neighbours' nets (not clock nets) routed
again. The tree step and routing ran on the flow of commit 1022911, the ECO
on that of commit d768cd3 (the make run was stopped after detailed route
and started again, so that the ECO read the new settings). It was built in
the same build folder as route-5, on the partition's signed-off views.

Clock tree
----------

Tree step 19 minutes (eight threads), from 07:12 UTC.

.. code-block:: text

   trunk: 550 port nets freed for repair, each with a port buffer
   clock tree regions, balanced
   core_clk_ungated            214     322.6     392.2     424.0
   gate_lane0.gated_clk          1     379.9     379.9     379.9
   gate_lane1.gated_clk          1     394.7     394.7     394.7
   gate_lane2.gated_clk          1     394.5     394.5     394.5
   gate_lane3.gated_clk          1     383.2     383.2     383.2
   gate_vlbuf.gated_clk       8374     367.5     401.3     442.0
   gate_txrp.gated_clk        3190     380.4     399.0     466.5
   clock tree: setup by clock
   core_clk         -207.4     -43190.5     2267
   [INFO RSZ-0032] Inserted 6377 hold buffers.
   clock tree, repaired: setup by clock
   core_clk            0.1          0.0        0
   worst slack min 13.88

With the partition counted at its min clock tree path, the lane regions
balance at 380 to 395 ps (route-5: 397.5 ps, counted at the max path). The
figures are the flow's, with placement parasitics.

Global and detailed route
-------------------------

Global route 22 minutes (eight threads): no overflow, setup -93.7 ps before
its repair and -45.7 ps after (route-5: -53.1 ps), hold -11.4 ps.

.. code-block:: text

   Total          9762803       1498450           15.35%             0 /  0 /  0
   global route: setup by clock
   core_clk          -93.7     -27643.5      985
   global route, repaired: setup by clock
   core_clk          -45.7      -1997.0      284
   worst slack min -11.44

Detailed route 82 minutes on 14 threads (peak 26 GB), ending with no
violation. The ECO's first extraction read the routed database at -68.2 ps
(311 endpoints) and hold -0.15 ps.

ECO
---

The ECO ran from 09:17 to 11:19 UTC (122 minutes) from the routed database. Its own edits, read
from the routed parasitics before any change:

.. code-block:: text

   eco: routed
   core_clk          -68.2      -3374.1      311
   worst slack min -0.15
   eco: u_ctrl.s_axis_tvalid_reg$_SDFF_PN0_ 70.3 ps before its region's median on clknet_2_3_0_core_clk_ungated, 2 delay buffers
   eco: tready_hold$_SDFF_PN1_ 50.9 ps before its region's median on clknet_2_3_0_core_clk_ungated, 2 delay buffers
   eco: link_start$_SDFF_PN0_ 50.2 ps before its region's median on clknet_2_3_0_core_clk_ungated, 2 delay buffers
   eco: median core_clk sink of the top at 402.9 ps
   eco: 311 endpoints miss setup in the functional mode
   eco: u_rx.u_reader.u_flags.read_odd[1]$_SDFF_PN0_/D setup -68.2 ps, clock at 396.8 ps, outputs 237.447586 ps, hold 90.403740 ps: 2 delay buffers
   eco: tx_block[2]$_SDFFE_PN0P_/D setup -61.6 ps, clock at 466.3 ps, outputs 521.611633 ps, hold 41.540020 ps: 0 delay buffers
   eco: u_rx.u_reader.u_flags.read_end[3]$_SDFF_PN0_/D setup -54.9 ps, clock at 397.2 ps, outputs 206.022095 ps, hold 85.531303 ps: 1 delay buffers
   eco: 267 flops delayed for setup
   eco: gate_lane0.gated_clk 56.6 ps early, 2 delay buffers
   eco: gate_lane1.gated_clk 34.4 ps early, 1 delay buffers
   eco: gate_lane2.gated_clk 29.0 ps early, 1 delay buffers
   eco: gate_lane3.gated_clk 33.2 ps early, 1 delay buffers
   [INFO RSZ-0032] Inserted 172 hold buffers.
   eco: 480 cells added, 50 resized, 793 nets to route again
   eco: 5688 nets of 3707 cells beside changed cells to route again

Three limits showed in the useful-skew lines. The read_end and read_odd
flops were held to one buffer where two were needed by the room left under
the median plus 60 ps, not by their slack. The transmit blocks (tx_block)
arrive at 440 to 466 ps, at the transmit region's tail, and got none. Their
worst path, read on the routed database, starts at tx_active_mask[3] in the
ungated branch and runs through a placement buffer pair whose wire takes
207.7 ps (place16296 BUFx10 to place16295 BUFx12f, 45.2 fF); its capture
flop hangs on clkbuf_leaf_379_gate_txrp behind the long fifth-level branch.

The incremental detailed route stopped in its second iteration with
DRT-1231 at ``u_rx.u_reader.u_flags.odd_flag[5][138]$_SDFFCE_PN0P_/SI``, an
untouched pin beside new cells (about 10:25 UTC, 50 minutes in). The retry
loop destroyed the wires of that cell's four nets and routed again in the
same session: it fell from 14,528 violations to 670 by its fourth iteration
and then stayed at 670 for every later iteration (207 end-of-line
keep-out, 129 spacing, 92 shorts and 143 regions left to recheck, on M2 and
M3 mostly, spread over the die), ending at 11:16 UTC. The step did not fail
on the violations, and the make run went on to the finish and GDS stages.
The sixth pass's final database therefore has 670 routing violations and is
not a sign-off candidate; route-5's stays the best routed database.

.. code-block:: text

   eco: after the ECO
   core_clk          -89.1      -8620.6      558
   worst slack min -18.36

The project's checks on it
--------------------------

``make phys-checks`` on the sixth pass's final netlists and parasitics
(-j6, 8 minutes). The timing figures carry the routing violations and
several ring_clk endpoints read an unbounded delay (-3.7e38 ps, 17
endpoints), most likely nets that the routing violations left broken; they are
listed for the record only.

.. code-block:: text

   FAIL  setup func/slow core_clk: WNS -66.0 ps, TNS -1201.0 ps, 124 of 31954 endpoints negative
   FAIL  hold func/fast core_clk: WNS -52.6 ps, TNS -2866.7 ps, 136 of 31613 endpoints negative
   FAIL  hold func/typical core_clk: WNS -25.2 ps, TNS -483.1 ps, 68 of 31613 endpoints negative
   pass  core_clk every sink (14554 sinks): insertion slow 478.9, fast 333.3 ps (limit 600)
   FAIL  core_clk every sink (14554 sinks): skew slow 106.4, fast 122.4 ps (limit 100)
   pass  core_clk region u_lane0 (694 sinks): insertion slow 404.4, fast 228.2 ps (limit 600)
   pass  core_clk region u_lane3 (694 sinks): insertion slow 387.7, fast 223.2 ps (limit 600)
   FAIL  core_clk region gate_txrp (3190 sinks): skew slow 106.4, fast 90.8 ps (limit 100)
   pass  core_clk region gate_vlbuf (8374 sinks): insertion slow 452.1, fast 308.7 ps (limit 600)
   pass  core_clk region ungated (214 sinks): insertion slow 421.3, fast 276.1 ps (limit 600)
   FAIL  func/slow core_clk: worst clock-path slew 206.4 ps (rise) at clkbuf_leaf_377_gate_txrp.gated_clk/A, 161 of 43824 pin edges over (limit 70 ps)
   pass  core_clk flops behind a regional gate: 14322 of 14536, 98.5% (limit at least 95%)
   pass  SLVT share, top and 4 partitions: 2903 of 159991, 1.81% (limit at most 25%)
   floorplan-figures: PASS

``make power-checks`` on the same final database passed (8 minutes): the
idle ratio is 2.12% of the full x4 load (1.489 mW against 70.369 mW of
core_clk power; route-3: 1.85%), an estimate, since the SRAMs have a
typical-only model, and 98.53% of core_clk flops sit behind a regional gate.
``make sim-checks`` passed (33 minutes, -j3): scan shift through every chain
(the core_clk chains 6 and 7 at 7,263 flops each, as on route-5) and the
four-state check (reset held 100 ns, judged for 2,000 ns after release).

The routed rebalance did what it was for at the slow corner: the
partitions' flops moved from 351 to 366 ps (route-5) to 388 to 408 ps, and
core_clk skew over every sink fell from 141.8 to 106.4 ps, the rest being
the transmit region's tail (its own skew 106.4 ps). At the fast corner the
skew is 122.4 ps (route-5: 149.7): the partitions' flops arrive at 221 to
229 ps against 276 to 334 ps at the latest sinks of the top's regions.
The top's trees carry long wires, whose delay does not shrink with the
corner (route-5's flat sessions: the VL buffer gate, with the wire behind it,
85.1 ps slow and 62.2 ps fast, 0.73 times), while the partitions' path is
mostly cell delay (the RVT BUFx2 delay chains: 21.8 ps slow and 10.9 ps
fast, 0.50 times). A balance made at the slow corner therefore leaves the
partitions early at the fast one, and the partitions-to-restripe hold
misses at the fast corner stay (-52.6 ps).

A second ECO
------------

The ECO ran again from the same routed database at 11:44 UTC with the flow
of commit 6c27fc8: new and resized cells padded by a site on each side, the
useful-skew bound at the top's latest sink (478.8 ps) and a stop when
violations are left. It delayed 283 flops (267 before), added 517 cells and
routed 842 changed nets and 5,958 neighbours' nets again. Its detailed route
went from 14,322 violations (first iteration) and stopped with DRT-1231 at
the same pin, ``u_rx.u_reader.u_flags.odd_flag[5][138]$_SDFFCE_PN0P_/SI``,
in its second iteration, at about 12:45 UTC. The padding does not prevent
it. The run was stopped at 12:48 UTC, during the same-session retry, for the
end of the session; it wrote no database.

Tried on route-6's routed database and parasitics (placement parasitics for
the new nets), the 283 delays leave the worst setup path at -68.7 ps, on
tx_block[2], which no capture delay reaches; the next endpoints are at
-35.5 ps.

Causes and next steps
---------------------

- The ECO's retry after DRT-1231 ran in the same session on a half-routed
  database and did not converge. The same pin lost its access point in both
  ECO runs, with and without padding; why was not traced. The retry should
  start from a saved database in a new session, or the pin's cell and its
  neighbours should be routed again before the first attempt.
- The balance between the partitions and the top's regions has to hold at
  the fast corner too: the partitions' path needs delay that scales like
  the top's wire-heavy trees, or the balance must be taken at both corners.
- The transmit blocks' paths need the long placement-buffer wire split
  (a repeater in the 207.7 ps wire would save most of it) and the transmit
  region's long branch mended; neither is done.
