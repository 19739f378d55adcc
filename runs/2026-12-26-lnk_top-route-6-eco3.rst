lnk_top sixth pass, third ECO
=============================

The third ECO on the sixth pass's routed database (record lnk_top route-6:
route-5's placement on RTL 119464a, tree and routing on the flow of commit
1022911, clean detailed route at -68.2 ps). The ECO ran on the flow of
commit 01d505d, the finish on that of commit 59dbae0 (see Netlist below),
in the same build folder, on the partition's signed-off views. Changes to
the ECO since route-6's second ECO:

- detailed routing of the edited database in a session of its own
  (``flow/eco_route.tcl``), with retries from the edited database after
  DRT-1231;
- a repeater half way along each wire of a failing path that is over 80 um
  and 60 ps from its driver to the path's next input (clock nets left out);
- the nets that bear a port's name without being its net renamed.

The partition's ECO stage was not run again: its stamp was written by hand
for the new ECO scripts (and its finish stamp for the new finish script),
since the partition has no port nets of that kind and its signed-off layout
stands. A clean build runs both on the new scripts.

ECO
---

13:23 to 15:18 UTC (115 minutes; 14 threads for the detailed route).

.. code-block:: text

   routed: setup by clock
   core_clk          -68.2      -3374.1      311
   worst slack min -0.15
   eco: core_clk sinks of the top: median 402.9 ps, latest 478.8 ps
   eco: 311 endpoints miss setup in the functional mode
   eco: wire place16296/Y to place16295/A 136.9 ps, 156.4 um
   eco: wire place16294/Y to place16293/A 104.7 ps, 157.8 um
   eco: wire place16398/Y to place16396/A 105.9 ps, 155.9 um
   (15 wires over 80 um and 60 ps on failing paths)
   eco: 4 clock sinks on branch nets delayed
   eco: 283 flops delayed for setup
   eco: 10 repeaters on long wires of failing paths
   eco: gate_lane0.gated_clk 56.6 ps early, 2 delay buffers
   eco: gate_lane1.gated_clk 34.4 ps early, 1 delay buffers
   eco: gate_lane2.gated_clk 29.0 ps early, 1 delay buffers
   eco: gate_lane3.gated_clk 33.2 ps early, 1 delay buffers
   [INFO RSZ-0034] Found 97 slew violations.   (50 resized, 24 buffers)
   [INFO RSZ-0032] Inserted 180 hold buffers.
   eco: 527 cells added, 50 resized, 862 nets to route again
   eco: 6089 nets of 3990 cells beside changed cells to route again

The first trial of the repeater rule (stopped after its decisions) took
every failing-path wire over 60 ps, and listed 23 to 47 um wires of a
high-fanout net, whose delay is the net's load rather than its length, and
one clock-tree wire on a launch path; the rule now asks for 80 um and leaves
clock nets alone.

Detailed route, attempt 1 (13:42 to 14:29 UTC, its own session): 15,147
violations after the first iteration, 1,137 after the second, then
DRT-1231 in the third iteration at
``u_rx.u_reader.u_flags.odd_flag[5][138]$_SDFFCE_PN0P_/SI``, the same pin as
in both ECOs of route-6 before. It stopped in a session of its own too, so
the edits' session is not the cause. The pin's net (``_004496_``) and its
cell are untouched by the edits (the same pins and locations before and
after); its wires were taken up only as a neighbour of a changed cell, and
the pin had its access points in the routed database and in the router's
own pin access (``#stdCellPinNoAp = 0``).

Attempt 2 (14:29 to 15:17 UTC): the nets of the cells within a micron of
that cell (67 nets, clock nets aside) lost their wires and were routed
globally again. Violations 15,317, 1,168, 542, 8, then 0 after the fifth
iteration; the router's elapsed time 48.9 minutes, peak 26.6 GB.

.. code-block:: text

   eco: 550 nets named after a port they are not on, renamed
   after the ECO: setup by clock
   core_clk          -51.3      -9012.7      623
   worst slack min -21.02
   max slew: 5 pins over 320 ps, worst _079351_/Y 339.94 ps

The flow's view (the partitions timed by their Liberty views, the ECO's
extraction) reads core_clk setup -51.3 ps, but on 623 endpoints against 311
before: 292 of them on ``u_tx.u_restripe.left`` and 233 on ``tx_block``.
Their paths start at the partitions' ``tx_space`` outputs, cross the die
twice through placement-buffer chains (``place16387`` 82.7 ps,
``place16386`` 98.4 ps, ``place19693`` 122.6 ps) and end in the transmit
region. The routed rebalance delayed the four lane gates by one or two
BUFx2 again, which these paths pay for (see Partition clock below).

Netlist
-------

The first finish of this ECO wrote a netlist in which the 272 partition
inputs fed from input ports hung on undriven nets: the top's port buffers
(``flow/lnk_top.trunk.tcl``) put each port on a net of their own
(``port_net_N``), and the netlist writer writes an ``assign`` for an output
port on a net named otherwise but nothing for an input port. The sign-off
command's equivalence check reported it (``macros: 272 of 3174 macro inputs
differ from the synthesised netlist``), and the run was stopped. Route-6's
final netlist has the same fault, and each of its output port buffers there
had its input and output on one net, since the inner net bore the port's
name. The finish step now gives each port's net the port's name (commit
59dbae0; 550 renamed), after the ECO has renamed the inner nets, and the
second finish's netlist passes equivalence.

The project's checks on it
--------------------------

``make phys-checks`` (-j3, 13 minutes), with the partition pins' nets joined
(commit 8bfdc21; 1,304 of 1,308 partition pins on 1,235 nets):

.. code-block:: text

   FAIL  setup func/slow core_clk: WNS -65.4 ps, TNS -17215.2 ps, 690 of 31954 endpoints negative
   FAIL  hold func/fast core_clk: WNS -21.0 ps, TNS -21.0 ps, 1 of 31613 endpoints negative
   pass  hold func/typical core_clk: WNS 3.9 ps
   pass  hold func/slow core_clk: WNS 25.5 ps
   (every other clock and the shift mode pass setup and hold at every corner)
   pass  core_clk every sink (14554 sinks): insertion slow 479.1, fast 333.4 ps (limit 600)
   FAIL  core_clk every sink (14554 sinks): skew slow 106.6, fast 97.5 ps (limit 100)
   FAIL  core_clk region gate_txrp (3190 sinks): skew slow 106.6, fast 90.8 ps (limit 100)
   pass  core_clk region u_lane0..3: insertion slow 443.9 to 449.0 ps
   FAIL  ring_clk every sink (816 sinks): skew slow 169.4, fast 149.4 ps (limit 100)
   pass  rx_clk0..3: insertion slow 181.0 ps, skew 13.3 ps; tx_clk 233.6 ps, skew 40.0 ps
   pass  regional gate clock pins 33.1 to 78.5 ps (limit 150)
   FAIL  func/slow core_clk: worst clock-path slew 206.7 ps at clkbuf_leaf_377_gate_txrp.gated_clk/A, 167 of 43940 pin edges over (limit 70 ps)
   FAIL  func/slow ring_clk: worst clock-path slew 202.9 ps at u_lane0/clkbuf_0_ring_clk/A, 10 over
   FAIL  func/slow tx_clk: worst clock-path slew 138.7 ps at u_lane3/clkbuf_0_tx_clk/A, 8 over
   pass  core_clk flops behind a regional gate: 14322 of 14536, 98.5%
   pass  SLVT share, top and 4 partitions: 2903 of 160038, 1.81%
   floorplan-figures: PASS (60.0%, channels 11.610 um)

The joined nets change what flat timing sees at the partition pins. The
fast corner's hold misses into the receive restripe (-52.6 ps on route-6's
first ECO, 136 endpoints) are gone: they were the top's half of the net
missing, with no wire to the far loads. The partitions' clock inputs now
show the top's wire: their first tree buffers see 138.7 ps (tx_clk) and
202.9 ps (ring_clk) of slew, and ring_clk's skew is 169.4 ps, with the
partitions' ring flops at 300 to 415 ps against the top's at 247 ps (the
tree builder's own balance, then a wire buffer on the branch to lanes 0 and
1, ``wire24157``).

``make power-checks`` (7 minutes): idle ratio 2.11% of the full x4 load
(1.487 mW against 70.409 mW of core_clk power), an estimate on the SRAM's
typical-only model; 98.53% of core_clk flops behind a regional gate.

Partition clock
---------------

Flat timing puts each partition's core_clk flops 130 to 140 ps behind the
arrival at its pin at the slow corner (lane 0: pin at 307.2 ps in the
flow's view, flops at 437 to 449 ps), where the partition's Liberty view
gives a min clock tree path of 97.6 ps and a max of 115.3 ps. The view was
written with an ideal transition at the clock port, and its clock-to-output
arcs are indexed by output load only, while the top's wire delivers a slow
transition (above). Both the tree step's balance and the ECO's routed
rebalance count the partitions at the min path, so the partitions end about
40 ps later than the top's regions' median in flat timing (lanes at 444 to
449 ps, the top's median near 400 ps), and the delay chains that the
rebalance adds to the lane gates cost the paths from the partitions'
outputs the same. Not changed in this pass.

Sign-off
--------

``signoff run signoff/lnk_top.toml -j 9 --record`` from 15:56 UTC on the
second finish.

The first run on the first finish was stopped at its equivalence check (see
Netlist). The second, on the second finish, ran from 15:56 to 18:11 UTC
(135 minutes, -j 9):

.. code-block:: text

   PASS  lock, size, design, structure, equiv (6 of 6), bench (21 of 21),
         coverage, gatesim (24 of 24), mutants, rtl, crossings, grid, power,
         placement, macros, lvs (7 of 7), ir, parasitics, corners,
         exceptions, constrained, sdc
   FAIL  electrical   11 of 14 items passed, 4742 s
         fail pending/port_buffers: nothing fails under the pending row lnk_top:electrical:port_buffers: remove the row
         fail slew/func/SS: 5 pins over; worst _079351_/Y 0.3399 ns (at most 0.32)
         fail slew/shift/SS: 5 pins over; worst _079351_/Y 0.3399 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed, 4746 s
         fail setup/func/SS: -0.051255 ns, u_lane0/tx_space[3] to tx_block[30]$_SDFFE_PN0P_/D; 622 of 26880 endpoints miss
         fail hold/func/FF: -0.021015 ns, train_own_flag$_SDFFE_PN1P_/QN to tx_write[2]$_SDFF_PN0_/SI; 1 of 26844 endpoints miss
         fail hold/shift/FF: the same
   FAIL  drc          3 of 4 items passed, 5873 s
         fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (379.62, 103.97) in lnk_top, (379.62, 103.96) in lnk_top
         note: the deck ran on 216 of the die's 1078 windows
   OPEN  clocks       14 of 16 items passed, 6705 s
         fail slew/func/TT: 67.741 ps (at most 60), u_tx.u_merge.sent_grant[3][1]$_SDFFE_PN0P_/CLK
         fail slew/shift/TT: the same
         pass port_skew/func/SS/core_clk: 0.026956 ns (at most 0.04705), mean 0.3784; 0 of 429 port registers over
         pass port_skew/func/FF/core_clk: 0.033864 ns, mean 0.2551
   FAIL  routing      4 of 6 items passed, 8109 s
         fail rules/Lef58EolKeepOut/M4: 1: VDD and net19067 at 379.624 103.965 um
         fail rules/Metal_Spacing/M4: 1: VDD and net19067 at 379.624 103.965 um
   PASS  levels, goals
   SIGNOFF FAIL lnk_top (not signed off): 24 passed; failed: routing, drc, electrical; open: slack, clocks

The port buffers are in: the pending row for them is removed. The routing check
and the two DRC markers point at one place, the router's patch of
``net19067`` (an M4 rectangle at x 379.623 to 379.681 um, y 103.968 to
103.992 um), which the routing check finds too close to VDD; the router's
own check passed the route. Routing that net again in an ECO is the next
step. The worst slew pin, ``_079351_/Y``, is an INVx2 that drives
``tx_block[162]``, a net from the top's transmit blocks to the partitions'
inputs; the other four (``_079342_``, ``_079270_``, ``_079315_``,
``_079367_``) were not read one by one.

Hand-off
--------

``make handoff HANDOFF_RUN="lnk_top route-6 eco3, lnk_lane resign"`` ran
after the sign-off (18:11 to 18:29 UTC, 18 minutes) and wrote both levels'
sets with their manifests: GDS, LEF, the netlist with and without physical
cells, Liberty and SPEF at the slow, typical and fast corners (one corner a
session, from the SDC without driving cells) and the SDC of each mode. The
top's views were written new (lnk_top.lef 145,882 bytes; lnk_top_slow.lib
721,484 bytes); the partition's are those that its sign-off read. The set is
of a layout that is not signed off.

Causes and next steps
---------------------

- Setup is now the transmit side: the partitions' ``tx_space`` outputs
  travel from the south edge to the transmit logic in the north-east and
  back (see the overview picture). A new placement with the transmit
  logic near the partitions is the fix; no ECO reaches it.
- The partitions count about 40 ps short in every balance, because their
  Liberty view's clock tree path is taken at an ideal transition (Partition
  clock above).
- The transmit region's long branches (tail, skew, clock-path slew) and the
  ring_clk skew have ECO steps written for them (commit ae83b51), whose
  decisions were read on this pass's routed database in a session that
  saved nothing: two branch nets split, the ring registers four BUFx2 later
  and lanes 1 to 3 one to three. They have not run on a routed pass.
- DRT-1231 came back at the same pin in a session of its own; the retry
  from the edited database, with the nets of the cells within a micron
  routed again, is what got the route clean.

