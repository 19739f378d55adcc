Clean build from a fresh clone (first part)
===========================================

The build was started in a fresh clone with an empty ``build/`` (a link to
a new folder under /var/cache). It is the layout of the RTL of commit
8c4d237 (record rtl transmit room), and it had not finished when this
record was written.

Steps
-----

The clone was made at commit ce17e40, and ``make lane-views`` ran first
(00:44 to 02:27, 1 h 43 min, four threads, with a bench build, a model run
and a route-6 ECO beside it). The RTL changes that followed touch the top
only. ``make signoff`` was started at 02:28 on commit 8c4d237, pulled into
the clone, and took the partition's stages as up to date, because their
inputs (the partition's RTL files, the flow's scripts and settings) are
the same at both commits and the stamps compare content. Later commits
pulled into the clone changed only the testbench and documents.

=========================  =============  ========  ===========================
Stage                      Ended          Minutes   Result
=========================  =============  ========  ===========================
partition to placement     00:51          7
partition tree, global     00:57          6
route
partition detailed route   01:55          59
partition ECO              02:24          29        one cell added
partition finish, views    02:27          3
top synthesis              02:33          6         80,179 cells
top floorplan to grid      02:39          6
top global placement       03:05          26
top detailed placement     03:11          6         -4.8 ps, 42 endpoints
top tree                   03:29          18        -14.0 ps, 22 endpoints
top global route           04:09          41        -57.5 ps, 13 endpoints,
                                                    no overflow
top detailed route         05:48          94        1 violation (M2 spacing)
top ECO                    started 05:48            stopped at landing
=========================  =============  ========  ===========================

The partition's sign-off ran beside the top's placement as the target
orders it. It gave SIGNOFF FAIL on the design check alone
(``bench/inside``), because the write rule's check then sat in the bench
(record rtl transmit room). Run again by ``make signoff-lane`` in the clone
on commit 0bb651b, it gave SIGNOFF PASS, 27 checks, in 34 min 18 s (four
jobs):

.. code-block:: text

   figures: ... synth_cells=17818 die_area_um2=5062.5 core_area_um2=4751.7 cell_area_um2=2821.1 ...
            setup_slack_ns=0.021084 hold_slack_ns=0.011492 timed_endpoints=13490 ...
   SIGNOFF PASS lnk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Run a third time on commit c96e413, after the standalone lane's
lane_transmit run gained its transmit resets, it gave SIGNOFF PASS again
(27 checks, the same setup and hold slack) in 53 min beside the top's
detailed route. That run's folder, ``build/signoff/lnk_lane``, is the one
that the top's levels check will read.

The partition's ECO added one cell, so this layout differs from the one
signed off before (setup +62.8 ps there, +21.1 ps here).

Top figures before detailed route
---------------------------------

Setup of core_clk at the slow corner, from the stage logs:

=========================  ===========  ===========  =======================
Point                      WNS (ps)     Endpoints    Worst endpoint
=========================  ===========  ===========  =======================
placement, legalized       -157.9       1,156
placement, repaired        -4.8         42
tree, as built             -387.3       1,481
tree, repaired             -14.0        22
global route               -382.7       2,212
global route, repaired     -57.5        13           ``u_rx.u_restripe.
                                                     drain_left[1]``
routed (ECO's extraction,  -115.7       148          ``tx_block[62]``
before its edits)
route-6, global route,     -93.7 and    985 and 0    ``tx_block[65]``
before and after repair    +0.0
=========================  ===========  ===========  =======================

The transmit side no longer appears among the worst endpoints. The repair
after global route started from a scan path, lane 3's core_clk chain output
into ``u_rx.u_parser.crc[12]`` (-175 ps in the repair's view, +138 ps at
placement), whose wire crosses the die, and it ended on the receive
restripe's drain paths from the partitions' ``rx_head_block`` (-32.5 ps on
route-6 eco3). Global route has no overflow (15.97% of the resources used),
and hold repair after it inserted 181 buffers. The two core_clk chains
are 7,304 flops each after the tree's restitch (chain 6 with the
partitions' 2,768 ahead of 4,536 of the top's, chain 7 with 7,304 of the
top's). Detailed route was started on these figures.

Read on the global route's database with placement parasitics, the tree
has three long branch nets below the regional gates, which the ECO's branch
split (over 150 ps of leaf input slew, routed) may take:
``clknet_4_0_0_gate_txrp`` (4 leaves over 98.5 by 69.1 um, 150.9 ps),
``clknet_5_18_0_gate_vlbuf`` (8 leaves, 56.3 by 73.2 um, 144.5 ps) and
``clknet_5_23_0_gate_vlbuf`` (6 leaves, 47.7 by 92.1 um, 96.6 ps). The other
30 branches with four leaves or more stay under 58 ps.

The picture ``runs/lnk_top_clean_groute.png`` is drawn from the global
route's database by the scripts of ``make top-image``
(``scripts/placement_boxes.tcl`` and ``scripts/layout_image.py``, run by
hand on that database). The receive path (green) fills the band between the
partitions and the SRAM row and the west end, and the transmit path (dark
red) the east end and the channels between the eastern SRAMs.

A fifth ECO of route-6's routed database, run beside this build from 01:02
to judge a change to the ECO's branch split (a repeater for each half of a
long branch), stopped in its first detailed route at DRT-1231, as all of
route-6's ECOs did, and was stopped in its second attempt at 04:05 so that
this build's detailed route had the memory. The change was not judged and
is not in the flow.

Detailed route
--------------

Detailed route ran 1 h 34 min on 14 threads (peak 27.1 GB) and ended with
one violation that 60 iterations did not remove:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:net23016 inst:u_rx.gen_vl\[5\].u_sram_b.u_macro
       bbox = (344.2910, 132.4800) - (344.3040, 132.4980) on Layer M2

The ECO stage started on the routed database and read it with its own
extraction before its edits: core_clk setup -115.7 ps at 148 endpoints
(TNS -2,582.8 ps), hold -1.1 ps, and slew up to 508 ps at a few pins
(``_119208_/B``, ``_119194_/B``, ``_119556_/A``). Route-6 read -68.2 ps at
311 endpoints at the same point. The worst endpoints:

.. code-block:: text

   eco: tx_block[62]$_SDFFE_PN0P_/D setup -115.7 ps, clock at 363.7 ps, outputs 564.416321 ps, hold 15.623225 ps: 0 delay buffers
   eco: u_rx.u_restripe.drain_left[1]$_SDFFE_PN0P_/D setup -91.6 ps, clock at 409.1 ps, outputs 4.507117 ps, hold 18.443357 ps: 0 delay buffers
   eco: u_rx.u_reader.u_flags.read_end[1]$_SDFF_PN0_/D setup -66.9 ps, clock at 391.5 ps, outputs 112.280350 ps, hold 27.771313 ps: 0 delay buffers
   eco: align_error$_SDFF_PN0_/D setup -63.5 ps, clock at 406.8 ps, outputs 235.317764 ps, hold 28.241880 ps: 0 delay buffers
   eco: rx_pop[3]$_SDFF_PN0_/D setup -62.2 ps, clock at 409.0 ps, outputs 44.109051 ps, hold 16.095041 ps: 0 delay buffers

The ECO's edits, read from its log before it was stopped: 10 flops delayed
for setup, 15 repeaters on long wires of failing paths, two branch splits
(``clknet_4_0_0_gate_txrp``, 183.9 ps of leaf input slew routed, and
``clknet_5_18_0_gate_vlbuf``, 152.3 ps), the ring_clk balance (lane 2's pin
80.2 ps and the top's ring registers 101.6 ps before lane 0's), and the
routed rebalance of the core_clk regions. That rebalance found lane 3's
partition the latest region by far:

.. code-block:: text

   region                    sinks    low_ps median_ps   high_ps
   core_clk_ungated            220     317.2     397.8     413.1
   gate_lane0.gated_clk          1     328.6     328.6     328.6
   gate_lane1.gated_clk          1     344.3     344.3     344.3
   gate_lane2.gated_clk          1     364.5     364.5     364.5
   gate_lane3.gated_clk          1     433.1     433.1     433.1
   gate_vlbuf.gated_clk       8430     373.9     393.2     420.9
   gate_txrp.gated_clk        3210     330.8     363.5     470.2

and gave every other region 1 to 4 delay buffers to meet it, which moves
every insertion later. Lane 3's own branch is the one to bring earlier.

ECO, resumed in the next session
--------------------------------

``make signoff`` was started again in the same clone at 06:14 UTC on
commit 7576eaf, whose only flow change is in the top's ECO edits: the nets
that the detailed route's violation report names lose their wires and are
routed again with the ECO's own nets (``net23016``, the M2 spacing
violation above). Every earlier stage was up to date by its stamps; the
partition's sign-off step ran again beside the ECO (SIGNOFF PASS, 27
checks, the same figures).

The ECO made the same edits as before (182 cells added, 60 resized, 335
changed nets, 3,028 nets of 1,750 neighbouring cells and the one net of the
violation report to route again; 89 hold buffers). Its detailed route,
in a session of its own from the edited database, ran three times:

=========  ===============  ================================================
Attempt    Ended (UTC)      Violations by iteration, result
=========  ===============  ================================================
1          07:21            10,184, 515, then DRT-1231 in the second
                            iteration at
                            ``u_rx.gen_vl[5].read_word[38]$_SDFF_PN0_/SI``
2          08:13            10,242, 510, then DRT-1231 in the second
                            iteration at
                            ``u_tx.control_crc[4]$_SDFFE_PN0P_/SI``
3          09:08            10,344, 513, 255, 3, 0: clean, 50 min 45 s on
                            14 threads, peak 27.9 GB
=========  ===============  ================================================

Before attempts 2 and 3 the stage took the wires off the nets of the cells
within a micron of the named pin (67 and 42 nets) and routed them globally
again. Both pins are scan inputs of cells that the ECO did not change, as in
every earlier DRT-1231 stop. The third attempt is the last that the stage
allows; a fourth stop would have failed the stage.

After the ECO, from its own extraction (``logs/11_eco_route_3.log``):

.. code-block:: text

   clock            wns_ps       tns_ps  failing
   core_clk          -90.4      -3598.3      161
   worst slack min 2.06
   max slew: 9 pins over 320 ps, worst place17315/A 346.94 ps (-26.94)

The ECO's edits took the worst setup from -115.7 to -90.4 ps, with more
failing endpoints (148 to 161); route-6 eco3 read -51.3 ps in its
sign-off. The hold misses are gone in this view (+2.06 ps), and 549 nets
that bore a port's name were renamed, as on route-6 eco3. The finish stage
(09:09 to 09:17 UTC) wrote the final database, the three corners'
parasitics and the merged GDS (255 cells, no error).

Partition with the release bars
-------------------------------

``signoff run signoff/lnk_lane.toml --release -j2 --out
build/signoff-release/lnk_lane`` ran on the clean build's partition
(07:06 to 08:02 UTC, 3,390 s, beside the top's ECO):

.. code-block:: text

   figures: ... synth_cells=17818 die_area_um2=5062.5 ... setup_slack_ns=0.021084 hold_slack_ns=0.011492 ...
   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

All 28 checks that apply pass, the record check among them (24 items).

Top sign-off
------------

``make signoff`` ran ``signoff run signoff/lnk_top.toml -j 10 --record``
on the finished top (09:18 to 11:27 UTC, 7,738 s, beside the project's own
checks and the hand-off). Its lines, with the reasons of the pending rows
left out:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 349 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry: tx_rst_n (asynchronous) to u_tx_reset_core.stage1[0] (core_clk).
   FAIL  drc          3 of 4 items passed, 4071 s
         fail pending/rule/M4.S.1: nothing fails under the pending row lnk_top:drc:rule/M4.S.1: remove the row
   OPEN  electrical   7 of 13 items passed, 4434 s
         fail slew/func/SS: 9 pins over; worst place17315/A 0.3469 ns (at most 0.32), _079647_/Y 0.3465 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 4438 s
         fail setup/func/SS: -0.090384 ns (at least 0), u_lane2/rx_head_block[3] to u_rx.u_restripe.drain_left[3]$_SDFFE_PN0P_/D; 161 of 27044 endpoints miss, by 3.598 ns in all
   OPEN  clocks       14 of 16 items passed, 7062 s
         fail slew/func/TT: 76.21 ps (at most 60), enable_txrp$_SDFF_PN1_/CLK; 1 of 11970 pins over
   PASS  ir           2 of 2 items passed, 7354 s
   FAIL  routing      5 of 6 items passed, 7738 s
         fail pending/rules/*: nothing fails under the pending row lnk_top:routing:rules/*: remove the row
   SIGNOFF FAIL lnk_top (not signed off): 23 passed; failed: crossings, routing, drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The 23 that pass include lock, size, design, structure, equiv, bench (21
items), coverage, placement, gatesim (24 items), mutants, rtl, grid, lvs,
power, parasitics, corners, macros, constrained, exceptions, sdc, ir,
levels and goals. Hold passes at every corner in both modes (worst
+2.06 ps at FF), and the port registers lie within 34.1 ps (SS), 29.7 ps
(TT) and 27.3 ps (FF) of their mean. IR drop is 0.875% (6.12 mV, est.)
and the power 152.7 mW (est.).

Three of the failures are of the configuration, not of the layout. The
routing and drc pending rows of route-6 eco3 no longer have anything to
cover, and are removed. The crossing is the top's own two-flop
synchronizer of ``tx_rst_n`` (commit 8c4d237), which reads the reset as a
level for the restripe's room check; it is listed as a synchroniser at
commit 40e7aae. Run again with ``signoff run signoff/lnk_top.toml --only
crossings,routing,drc -j6 --out build/signoff-recheck/lnk_top`` on commit
97c459e (the same build), the crossings check passes:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 877 s

Its routing and drc checks had not ended at 11:55 UTC, and the run was
stopped then, so they are not judged again here; both rows that failed
them are removed.

The setup miss is the lane trunks' delay chains (Chaffinch-LNK
plan, Core clock trunk, Measured on the release build): the launch of
``u_lane2/rx_head_block[3]`` arrives at 450.2 ps behind six BUFx2, and the
capture in the VL buffer region at 372.4 ps.

The project's own checks
------------------------

``make signoff`` ran phys-checks beside the sign-off and then stopped: the
recipe's shell stops at a failing command, and phys-checks failed. The
sim-checks and power-checks targets were then run by hand in the same
clone (10:11 to 11:11 UTC), and the recipe is fixed at commit 8d20481
(each step's status is caught; checked with a stand-in Makefile whose
steps fail, where every step ran and the verdict listed each). Results:

=====================  ======  ==================================================
Check                  Result  Figures
=====================  ======  ==================================================
flat timing            FAIL    core_clk setup -104.2 ps at SS (223 of 32,118
                               endpoints); hold +2.1 ps at FF, every corner and
                               mode met; shift setup +503.7 ps
clock report           FAIL    core_clk insertion 518.0 ps (met), skew 171.4 ps
                               SS, 144.9 ps FF; transmit region 126.5 ps; ring,
                               rx and tx met; gate pins 31.1 to 70.1 ps
clock slew             FAIL    116 core_clk pin edges over 70 ps at SS, worst
                               274.2 ps at u_lane3/clkbuf_0_core_clk/A (lanes 0
                               to 2: 71.1 to 101.0 ps)
gated share            PASS    98.5%
SLVT share             PASS    2.16% (top and four partitions)
floorplan figures      PASS    60.0%, channels 11.610 um
scan shift             PASS    8 of 8 chains (core_clk 7,304 flops each), lane 4
                               of 4
four-state             PASS    0 unknown after reset
idle ratio             PASS    2.35% of full x4 load (est.)
=====================  ======  ==================================================

Hand-off
--------

``make handoff HANDOFF_RUN="release 1.0 (clean build)"`` ran beside the
sign-off (10:23 to 10:40 UTC). It wrote the top's LEF and three Liberty
views, took the partition's views as they stood (their stamp unchanged),
and wrote both manifests, which name commit 7576eaf (clean) and the run:

.. code-block:: text

   level     lnk_top
   run       release 1.0 (clean build)
   database  build/lnk_top/final.odb written 2026-12-27 09:13 UTC, finish stamp 39fb3039...
   commit    7576eaf0ae949f34e69106f6fd8776e2e9806c7d (clean)
   lnk_top.gds              252211278  d0df10d4...  build/lnk_top/final.gds
   lnk_top.lef                 145882  033098aa...  build/lnk_top/lnk_top.lef, flow/abstract.tcl

Elapsed time
------------

The partition to its views took 1 h 43 min, the top from synthesis to the
end of detailed route 3 h 20 min, its ECO 2 h 55 min (three routing
attempts), its finish 8 min and its sign-off 2 h 9 min, about 10 h 15 min
of running, over two sessions. ``signoff run --release`` of the top was
not run. The picture ``runs/lnk_top_overview.png`` is this build's final
top (``make top-overview``).
