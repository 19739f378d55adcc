lnk_top fifth pass
==================

The fifth pass is the closure layout of the top: the RTL of commit 119464a
(the frozen RTL with the two changes after the freeze, for the runs
nak_rewind and reset_in_training) with the flow of the same commit, which
adds to route-4's flow the freeing of the partition-only port nets at the
tree step and setup repair in the ECO stage. Its routing stages ran on the
flow of commit 84455ff (detailed route on 14 threads, and the ECO changes
below). It was built in a separate
build folder from a clean top, on the partition's signed-off views. This
record covers placement and the clock tree, then global and detailed route,
and the ECO, each as far as it ran.

.. code-block:: text

   detailed placement: setup by clock
   core_clk           -3.4        -22.4       24
   trunk: 550 port nets freed for repair
   scan chains 6 and 7 by leaf: 212 11546 flops before, 4495 7263 after, 1339 leaves
   clock tree regions, balanced
   core_clk_ungated            214     322.6     392.2     424.0
   gate_lane0.gated_clk          1     397.5     397.5     397.5
   gate_vlbuf.gated_clk       8374     367.5     401.3     442.0
   gate_txrp.gated_clk        3190     380.4     399.0     466.5
   clock tree: setup by clock
   core_clk         -207.4     -37985.0     2135
   [INFO RSZ-0032] Inserted 6705 hold buffers.
   clock tree, repaired: setup by clock
   core_clk            0.1          0.0        0
   worst slack min 13.88

=============================  ==============  ==============
Clock tree, repaired           route-4         route-5
=============================  ==============  ==============
core_clk setup (slow)          -19.7 ps, 96    +0.1 ps, 0
hold, worst (both corners)     -84.1 ps        +13.9 ps
hold buffers                   5,009           6,705
regions, lowest to latest      346 to 447 ps   323 to 467 ps
=============================  ==============  ==============

With the port nets freed, hold repair buffered the SerDes inputs, and the
-84 ps hold miss of route-4 is gone; that accounts for most of the extra
hold buffers. The figures are the flow's, with placement parasitics.

Global and detailed route
-------------------------

Global route ran again from the tree's database in the next session (23
minutes on eight threads). It ended with no overflow, setup at -70.9 ps
before its repair and -53.1 ps after repair, hold and the reroute, on a path
from the core reset synchronizer through placement buffers to
gate_lane3.enable:

.. code-block:: text

   global route: setup by clock
   core_clk          -70.9     -17686.5      876
   global route, repaired: setup by clock
   core_clk          -53.1      -2754.2      217
   worst slack min -9.16
   Total          9762803       1495741           15.32%             0 /  0 /  0

Detailed route ran on 14 threads (route-4 ran on ten beside other jobs) and
ended clean in 1 h 19 min (route-4: 1 h 56 min), with 879,211 um of wire:
24,689 violations after the first iteration, 3,133, 2,058, 9 and then 0.

The ECO
-------

The routed database read -71.9 ps of setup (460 endpoints) with the flow's
extraction, against -90.2 ps (669) on route-4. The ECO's own step for the
top (``flow/lnk_top.eco.tcl``) found the three flops on a branch net of the
ungated tree and one SRAM write flop, and gave each its delay buffers:

.. code-block:: text

   eco: u_ctrl.s_axis_tvalid_reg$_SDFF_PN0_ 78.2 ps before its region's median on clknet_2_3_0_core_clk_ungated, 2 delay buffers
   eco: tready_hold$_SDFF_PN1_ 54.4 ps before its region's median on clknet_2_3_0_core_clk_ungated, 2 delay buffers
   eco: link_start$_SDFF_PN0_ 57.1 ps before its region's median on clknet_2_3_0_core_clk_ungated, 2 delay buffers
   eco: u_rx.gen_vl\[6\].u_sram_b.write$_SDFF_PP0_ 35.9 ps before its region's median on clknet_7_75__leaf_gate_vlbuf.gated_clk, 1 delay buffers

Setup repair then reached +0.2 ps and hold repair +10.0 ps in the flow's
view (253 cells resized, 33 hold buffers; 53 cells added, 215 resized and
254 nets to route again in all). The incremental detailed route worked
through the whole die, with 4,691 violations after its first iteration and
215 after the second, and stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx.u_reader.u_flags.end_flag\[3\]\[91\]$_SDFFCE_PN0P_/SE does not have access point
   Error: eco.tcl, 123 DRT-1231

The pin's cell was not changed by the ECO; a resized or new cell beside it
took its access. The ECO stage now routes again the nets of every cell
within 0.5 um of a changed cell (1,816 nets of 1,398 cells in a trial on
this database with 268 changed cells), and if DRT-1231 still stops it, it
reads the named pins from its log, routes their cells' nets again and
starts detailed routing again, up to three times. The ECO was run again
with these changes.

The second ECO made the same edits and repairs, and routed again 3,917
nets of 1,962 cells beside the changed cells as well. Its detailed route
ended clean in 46 min (14,051 violations after the first iteration, then
896, 450, 12 and 0), with no DRT-1231 stop:

.. code-block:: text

   eco: 53 cells added, 215 resized, 254 nets to route again
   eco: 3917 nets of 1962 cells beside changed cells to route again
   after the ECO: setup by clock
   core_clk          -71.5      -1150.3      105
   worst slack min 3.12

=============================  ===============  ===============
Flow's extraction              routed           after the ECO
=============================  ===============  ===============
core_clk setup (slow)          -71.9 ps, 460    -71.5 ps, 105
core_clk TNS                   -7,871 ps        -1,150 ps
hold, worst                    not read         +3.1 ps
slew pins over 320 ps (slow)   88 found         17, worst 332.6 ps
=============================  ===============  ===============

The repairs had reached +0.2 ps of setup before routing, which read at
first as a 70 ps loss to the reroute. Traced later (record lnk_top clock
trials, section on setup at the ECO step): the repair tool timed the nets
that it touched without their wires (EST-0027), and the worst path was at
-63.4 ps on the routed database already; the repair gained nothing and the
reroute cost nothing measurable.

The project's own checks
------------------------

The ECO'd pass went through finish and GDS (``make top-final``), and the
project's physical checks ran on its final netlists and the flow's
parasitics of both levels (six flat sessions, 8 min 38 s on three pairs of
threads):

.. code-block:: text

   FAIL  setup func/slow core_clk: WNS -71.5 ps, TNS -1315.0 ps, 141 of 31954 endpoints negative
   FAIL  hold func/fast core_clk: WNS -53.2 ps, TNS -3696.1 ps, 142 of 31613 endpoints negative
   FAIL  hold func/typical core_clk: WNS -27.5 ps, TNS -533.6 ps, 47 of 31613 endpoints negative
   pass  core_clk every sink (14554 sinks): insertion slow 481.1, fast 335.4 ps (limit 600)
   FAIL  core_clk every sink (14554 sinks): skew slow 141.8, fast 149.7 ps (limit 100)
   FAIL  core_clk region gate_txrp (3190 sinks): skew slow 112.3, fast 96.8 ps (limit 100)
   FAIL  func/slow core_clk: worst clock-path slew 221.1 ps (rise) at clkbuf_leaf_377_gate_txrp.gated_clk/A, 160 of 42708 pin edges over (limit 70 ps)
   FAIL  func/slow ring_clk: worst clock-path slew 116.6 ps (rise) at clkbuf_0_ring_clk/A, 4 of 2324 pin edges over (limit 70 ps)
   pass  core_clk flops behind a regional gate: 14322 of 14536, 98.5% (limit at least 95%)
   pass  SLVT share, top and 4 partitions: 2882 of 159504, 1.81% (limit at most 25%)
   pass  partition utilization: 2849.4 um2 of cells in 4751.7 um2, 60.0%

=============================  =====================  =====================
Flat, own checks               route-3                route-5
=============================  =====================  =====================
setup, core_clk (slow)         -247.4 ps, 856         -71.5 ps, 141
hold (fast)                    -66.9 ps, 256          -53.2 ps, 142
core_clk insertion (slow)      652.0 ps               481.1 ps
core_clk skew, every sink      215.6 ps               141.8 ps
ungated, VL buffer, transmit   106.7, 166.4, 116.9    48.6, 65.4, 112.3 ps
region skew
partitions' core_clk           454 to 493 ps          351 to 366 ps
gate clock pins                57 to 113 ps           33 to 74 ps
clock-path slew over limit     not judged per pin     160 core_clk, 4
                                                      ring_clk (slow)
=============================  =====================  =====================

The insertion now meets its limit, and the ungated and VL buffer regions
meet the skew limit. Five causes remain, each read from the reports:

- The transmit region's tree has a fifth-level buffer at (189, 129) um that
  drives leaf buffers 376 to 378 at (93, 60) um, 165 um of wire away, with
  221 ps of slew at their inputs. Their flops (the top's lane-facing
  registers west of the partitions) are the transmit region's late tail,
  and most of the 160 clock-path slew misses are on this branch. The tree
  step runs no repair of long clock wires after the tree is built.
- The partitions' core_clk flops arrive at 351 to 366 ps, about 40 ps before
  the estimate that the balance step used (387 to 400 ps with the
  partition's Liberty figure), so every sink's skew is set by the
  partitions against the transmit region's tail.
- The worst setup path is the flag array's read lookup: from
  u_rx.u_reader.lookup_line_n[0] through four placement buffers (159 and
  111 ps for the two BUFx16f on the long wires) to
  u_rx.u_reader.u_flags.read_end[3]. It is a read path of the flags, not the
  write path of route-3.
- The worst hold paths are from the partitions' rx_head_block registers to
  the receive restripe's hunt_block registers (-53.2 ps at the fast
  corner), where the partition's tree launches at 166 ps and the VL buffer
  region captures at 278 ps. The flow's ECO read +3.1 ps of hold with one
  extraction for both corners and the partition's Liberty view; the flat
  session reads each level's fast extraction and the partition's own tree.
- ring_clk's root buffer input sees 116.6 ps of slew from a long wire from
  the west pin through one repair buffer (wire24155).

The scan shift simulation passes through all eight chains of the final
netlists (the core_clk chains 6 and 7 at 7,263 flops each, counting the
partitions' flops ahead of chain 6), and the four-state simulation passes
(32 min 33 s for both). The power checks were not run: started after the
flow's scripts had changed, ``make power-checks`` began to rebuild the
partition's ECO from its stamps and was stopped before it wrote a
database. The sign-off command's full run had not finished when this
record was written.

The sign-off command's timing group
-----------------------------------

``signoff run signoff/lnk_top.toml --only timing`` (nine jobs, its own
extraction, the partition timed by its Liberty views):

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 2114 s
           fail port_buffers: 286 ports meet logic with no buffer or pad between: ring_out_data[0], ring_out_data[10], ring_out_data[11], ring_out_data[12], ring_out_data[13] and 281 more
           fail slew/func/SS: 4 pins over; worst _079300_/Y 0.3325 ns (at most 0.32), place16295/A 0.3284 ns (at most 0.32)
           fail slew/func/FF: 13 pins over; worst _132784_/B 0.3305 ns (at most 0.32), _142664_/A2 0.3303 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 2117 s
           fail setup/func/SS: -0.07149 ns (at least 0), u_rx.u_reader.lookup_line_n[0]$_SDFFE_PN1P_/QN to u_rx.u_reader.u_flags.read_end[3]$_SDFF_PN0_/D; 105 of 26880 endpoints miss, by 1.15 ns in all
   PASS  corners      11 of 11 items passed, 2117 s
   PASS  parasitics   3 of 3 items passed, 2114 s
   FAIL  clocks       14 of 17 items passed, 3941 s
           fail pending/port_skew/*: nothing fails under the pending row lnk_top:clocks:port_skew/*: remove the row
           fail slew/func/TT: 65.083 ps (at most 60), u_tx.u_merge.sent_grant[3][1]$_SDFFE_PN0P_/CLK; 1 of 11888 pins over
   PASS  sdc          28 of 28 items passed, 3943 s
   SIGNOFF FAIL lnk_top (not signed off): 5 passed; failed: clocks, electrical; open: slack

The core_clk port registers now lie within 27.3 ps of their mean at SS,
25.0 ps at TT and 34.0 ps at FF (limit 47.05 ps, route-3: 84.9 ps), after
the ECO's delay buffers for tready_hold, s_axis_tvalid_reg and link_start.
The one clock pin over 60 ps at TT is sent_grant[3][1], which the tree
builder had hung on a branch net of the transmit tree (it arrived within
20 ps of its region's median, so the ECO left it there). The run took
65 min 47 s.

Its setup figure equals the flow's. Every hold item passes in its view,
which times the partitions by their Liberty views; the flat check reads
-53.2 ps at the fast corner across the partition boundary, so the two
disagree on the paths from the partitions into the top. The port buffer
miss is new: the ports wired straight to a partition are kept from port
buffers at placement and were only freed for repair at the tree step, so
286 of them have none. The tree step now gives each freed port net a
BUFx4 beside its pin (a trial on this pass's placement left only the
clock and scan ports without one).
