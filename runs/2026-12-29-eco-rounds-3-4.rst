Third and fourth ECO rounds
===========================

The sign-off run on the top after its second ECO round (record global route
rounds, Sign-off, verdict) failed on levels, port skew of core_clk, one
register clock pin's slew at TT, setup at one endpoint and one slew pin.
This record adds two ECO rounds on the routed database, each a stage of the
flow (``flow/eco.tcl`` with the level's edits), and the sign-off of the
result. Runs on 15 cores, detailed route on 14 threads.

The partition's GDS
-------------------

``scripts/write_gds.py`` now writes no timestamps, and the GDS rule follows
a content stamp (commit 56ffb3f). The partition's GDS, written again so
(SHA-256 f944f439...; two writes gave the same bytes), was judged by
``signoff run signoff/lnk_lane.toml -j 6 --release`` (14:36 to 14:47):

.. code-block:: text

   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

with setup +39.2 ps and hold +12.0 ps, as on commit 881f1ae. The top's
levels check below finds this run.

Probes
------

Probe sessions (not committed; run by hand in ``build/probe``) loaded the
finished database with sign-off's slow and fast parasitics
(``build/signoff-top-full/parasitics``) in the flow's own timer, which read
setup -16.26 ps and hold +10.28 ps, as sign-off did.

- Port registers: the flops that a data port reaches through logic alone,
  or that reach one (432 with the scan-side ones, 468 with ring_clk's). The
  host receive registers (``m_axis_*``) arrive 44 to 62 ps after their
  mean, the transmit input registers (``u_tx.u_input.entry_*``, 306 of
  them) 0 to 31 ps before it, and ``u_ctrl.s_axis_tvalid_reg`` 35 ps before.
- The late ones hang below ``clkbuf_5_30_0_gate_vlbuf.gated_clk`` (BUFx12 at
  (267.8, 123.8) um). Its net reaches two branch buffers beside it and,
  about 90 um north, two branch buffers and the clock buffers of
  ``u_rx.gen_vl[4]``'s SRAMs. The far group sees 130 to 133 ps of slew and
  its inputs arrive 42 ps after the driver's output; the branch buffers
  there take 44 ps where their siblings take 30.
- Their setup slack at the slow corner is 25.0 ps (below
  ``clkbuf_7_121__f``) and 31.7 ps (below ``clkbuf_7_120__f``), so the far
  group cannot take the whole 42 ps.
- The clock pin ``u_rx.gen_vl[4].read_word[94]/CLK`` (69.2 ps at the slow
  corner) is 17.8 ps of wire from ``clkbuf_leaf_491`` (nine loads).
- The setup path (train_own_map[0] to tx_block[65]) runs from an SDFHx2
  with 133.5 ps of output slew through ``place24775`` (BUFx3, 103.5 ps),
  ``wire32308`` (BUFx2, 72.8 ps) and ``wire32377`` (BUFx2 into 25.6 fF,
  129.6 ps, 110.3 ps by itself).
- The slew pin ``_122021_/B`` (342.9 ps) ends a wire from ``wire32140``
  (BUFx16f, 36 fF). The second round's slew repair did not take it: the
  round's log shows EST-0027 (no estimated parasitics, wire-load models)
  before its repair_design, which then timed the wires it changed by
  wire-load models.

Third round
-----------

``flow/lnk_top.eco3.tcl`` (commit 56ffb3f): a repeater (BUFx12f) half way
along a tree net whose load on a late port register's clock path sees over
100 ps of slew, taking over the loads over that slew; a BUFx4f half way to
each register clock pin over 60 ps at the slow corner; BUFx2 and BUFx3 over
60 ps and scan flops of size 1 or 2 over 100 ps of output slew on paths
under 10 ps of setup slack resized to BUFx6f and SDFHx4 (SLVT); and a BUFx6f
half way to each signal input over 90% of the slew limit. From the stage's
log (``build/lnk_top/logs/14_eco3.log``):

.. code-block:: text

   eco: 468 port registers, clock arrival mean 390.8 ps
   eco: tree net clknet_5_30_0_gate_vlbuf.gated_clk: 4 loads up to 133.4 ps of slew, a repeater at (275.2, 168.0)
   eco: u_rx.gen_vl[4].read_word[94]$_SDFF_PN0_/CLK sees 70.0 ps of clock slew; outputs 429.101929 ps, a buffer half way from clkbuf_leaf_491_gate_vlbuf.gated_clk
   eco: place24775 (BUFx3_ASAP7_75t_L) drives 135.2 ps of slew on a near path, becomes BUFx6f_ASAP7_75t_SL
   eco: train_own_map\[0\]$_SDFF_PN0_ (SDFHx2_ASAP7_75t_L) drives 162.5 ps of slew on a near path, becomes SDFHx4_ASAP7_75t_SL
   eco: wire32308 (BUFx2_ASAP7_75t_SL) drives 94.2 ps of slew on a near path, becomes BUFx6f_ASAP7_75t_SL
   eco: wire32377 (BUFx2_ASAP7_75t_L) drives 172.1 ps of slew on a near path, becomes BUFx6f_ASAP7_75t_SL
   eco: 6 repeaters for signal slew
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 15 cells added, 5 resized, 34 nets to route again
   eco: 395 nets of 186 cells beside changed cells to route again
   eco: detailed route, attempt 1: done

(The round's own extraction gives larger slews than sign-off's: 70.0 ps at
the clock pin where sign-off's parasitics gave 69.2.) The detailed route
took 24 min 9 s (2,145 violations after the first pass, then 150, 76, 2, 2,
0; peak 27.7 GB). After it the stage's extraction reads:

.. code-block:: text

   after the ECO: setup by clock
   core_clk            9.1          0.0        0
   worst slack min 10.36

setup +9.1 ps, hold +10.4 ps and no pin over the slew limit. The port
registers came only 3.7 ps earlier: ``m_axis_tdest[2]`` reads 58.5 ps
after the mean (62.2 ps before, each in the flow's reading of its own
round's parasitics against sign-off's). The repeater stands at (285.2,
167.8) um, its two routed halves take 14 and 12 ps and the repeater 22 ps,
about what the single wire took; the branch buffers' delay fell from 44 to
34 ps. The new nets route on M4 and M5, as the tree's did (a probe of the
guides with and without the stage's clock layers set gave the same).

Fourth round, first version
---------------------------

With the placement's wire estimates (a probe of the third round's database;
this estimate read the third round's repeater as 1.6 ps, where the
extraction read 3.7), feeding that repeater from one level higher
(``clknet_4_15_0``):

.. code-block:: text

   as routed (eco3)               tdest2 436.0  m_axis worst setup 12.6
   fed from 4_15_0, BUFx12f       tdest2 417.1  m_axis worst setup  1.4
   fed from 4_15_0, BUFx6f        tdest2 422.1  m_axis worst setup  6.0
   fed from 4_15_0, BUFx4f        tdest2 430.8  m_axis worst setup 12.6

The first version of ``flow/lnk_top.eco4.tcl`` (commit 56ffb3f) took the
BUFx6f. Its round (16:52 to 17:17; 1 cell resized, 4 nets and 40 neighbour
nets routed again, detailed route clean in 24 min 25 s) read setup -4.9 ps
at one endpoint (``tx_rebase`` to a ``tx_block`` flop through two BUFx2
repair buffers, which the third round's rule had not reached at 10 ps) and
hold +5.6 ps. ``m_axis_tdest[2]`` came 12.4 ps earlier, but the repeater's
wire loaded ``clkbuf_4_15_0`` (35.1 ps where it took 29.5), its other
branch below ``clkbuf_5_31_0`` came 10 to 14 ps later, and that branch's
port registers (``u_rx.u_out_queue.read_slot[0..2]``, ``m_axis_tlast``,
``m_axis_tdata[117]``) then led at 53 to 58 ps after the mean, with 39
port registers more than 40 ps after it. That database was not finished
into a sign-off run.

Fourth round
------------

Moving the whole branch keeps the paths inside it as they are. On the
third round's database, with the placement's estimates, feeding
``clkbuf_4_15_0`` (290 sinks: the receive output queue and the host
receive registers) from ``clknet_2_3_0`` in place of ``clknet_3_7_0``:

.. code-block:: text

   eco3                      tdest2 436.0 tlast 414.3 read_slot 410.4 entry 367.1
                             branch worst setup 48.8, worst hold launched 23.3
   4_15_0 fed from 2_3_0     tdest2 419.0 tlast 397.3 read_slot 393.4 entry 367.1
                             branch worst setup 33.8, worst hold launched 23.3

(``u_rx.gen_vl[4].read_word[94]``, on the sibling branch of ``clkbuf_3_6_0``,
came 7.6 ps later.) ``flow/lnk_top.eco4.tcl`` now feeds the lowest tree buffer
above every late port register of core_clk (more than 35 ps after their
mean) from one level higher. Its first trial also counted ring_clk's port
registers into the mean and found no common buffer, since three ring_clk
registers were late against it; with core_clk's registers alone it finds
429, as sign-off does, and lifts ``clkbuf_4_15_0`` above 56 of them.

The round (17:21 to 17:52; 3 cells added, 8 changed nets and 72 neighbour
nets routed again, detailed route clean in 20 min 37 s) read in its
extraction:

.. code-block:: text

   after the ECO: setup by clock
   core_clk          -56.3        -57.9        2
   worst slack min -1.26

The branch came about 10 ps earlier (``m_axis_tdest[2]`` at 436.9 ps,
``u_rx.u_out_queue.read_slot[1]`` at 416.8 ps in a probe of the round's
database and parasitics), but setup failed by 56.3 ps at ``tx_block[58]``,
on the transmit side and outside the branch: from ``tx_rebase`` through
``rebuffer25257`` (BUFx3 into 0.8 fF, 88.5 ps behind the 34.7 fF net of
``_081883_``) and two BUFx2 repair buffers (``wire32306``, ``wire32423``,
132.9 ps of slew into the AOI211 before the flop); the same path read
-4.9 ps after the first version and passed after the third round. Hold
failed by 1.3 ps at ``u_rx.u_reader.u_flags.odd_flag[5][191]`` from
``u_tx.u_merge.sent_grant[3][1]``. Neither result was finished into a
sign-off run.

Both versions of the fourth round are kept in ``flow/retired`` (outside the
build and CI, each with the commit it ran at), and the layout that the flow
builds stops at the third round. The port skew stays open: the branch with
the late port registers reaches them through a wire of about 90 um whose
repeater gains little, and moving the branch or part of it earlier moved
the misses to the branch's sibling (first version), or came with a
transmit-side path that lost 65 ps against the third round (second version;
why it lost was not traced). What was not tried:
moving the receive output queue and host receive registers nearer the
centre of their branch, or a tree for the branch built again by the tree
builder in an ECO.

Sign-off of the third round's layout
------------------------------------

With the fourth round retired, the finish stage ran from ``14_eco3``
(flow of commit d03ee88) and wrote the final database and GDS (the
partition's GDS is not written again: its content stamp is unchanged).
``signoff run signoff/lnk_top.toml -j 11 --record`` ran from 18:04 to
19:26 beside the project's own checks (``make -j3 phys-checks
PHYS_THREADS=1``, ``make sim-checks``, ``make power-checks``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1334 s
   PASS  power        9 of 9 items passed, 1460 s
   PASS  lvs          7 of 7 items passed, 1629 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  macros       11 of 11 items passed, 2142 s
   PASS  parasitics   3 of 3 items passed, 3004 s
   FAIL  electrical   13 of 14 items passed, 3004 s
           fail pending/slew/*: nothing fails under the pending row lnk_top:electrical:slew/*: remove the row
   FAIL  slack        42 of 43 items passed, 3006 s
           fail pending/setup/func/SS: nothing fails under the pending row lnk_top:slack:setup/func/SS: remove the row
   PASS  corners      11 of 11 items passed, 3006 s
   PASS  ir           2 of 2 items passed, 3218 s
   PASS  exceptions   3 of 3 items passed, 4453 s
   FAIL  clocks       15 of 17 items passed, 4453 s
           fail port_skew/func/SS/core_clk: 0.051239 ns (at most 0.04705), m_axis_tdest[2]$_SDFFE_PN0P_/CLK
                at 0.4171, mean 0.3659; 11 of 429 port registers over
           fail pending/slew/*: nothing fails under the pending row lnk_top:clocks:slew/*: remove the row
   PASS  constrained  19 of 19 items passed, 4454 s
   PASS  sdc          28 of 28 items passed, 4454 s
   PASS  routing      5 of 5 items passed, 4897 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL lnk_top (not signed off): 26 passed; failed: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

The checks before them (lock, size, design, structure, equiv, bench 21 of
21, coverage, placement, crossings, gatesim 24 of 24, grid, mutants with
survivors 2, 5 and 26) pass as in the second round's run. The worst slacks
in the run's timing facts: setup +9.1 ps (func, SS), hold +10.4 ps (FF);
shift mode's setup +417.8 ps. Port skew at TT and FF is within the limit.
The three stale pending rows are removed, and port skew has a row, at
commit c9fdb88; no run has been made since.

The power figure rose from 133.1 to 153.1 mW. The top's own cells give
97.0 mW in both runs' instance reports; the difference, 20.1 mW, is four
times the partition's own run's 5.02 mW, which sign-off counts for each
copy once the levels check finds the partition's run on the same GDS (it
did not on the second round's run). This reading rests on the figures
and was not tested further.

The project's own checks on this build:

.. code-block:: text

   FAIL  setup func/slow core_clk: WNS -39.1 ps, TNS -910.0 ps, 47 of 32116 endpoints negative
         (worst rx_pop[2] to u_lane2/rx_head_block[21])
   pass  hold func/fast core_clk: WNS 9.5 ps
   FAIL  core_clk every sink (14635 sinks): skew slow 149.9, fast 140.9 ps (limit 100)
   pass  core_clk every sink (14635 sinks): insertion slow 501.7, fast 355.8 ps (limit 600)
   FAIL  func/slow core_clk: worst clock-path slew 269.1 ps (rise) at clkbuf_leaf_24_core_clk_ungated/A,
         151 of 43190 pin edges over (limit 70 ps)
   pass  core_clk flops behind a regional gate: 14397 of 14617, 98.5% (limit at least 95%)
   pass  SLVT share, top and 4 partitions: 4377 of 161645, 2.71% (limit at most 25%)
   floorplan-figures: PASS (partition 58.4%, channels 11.610 um)
   scan-shift: PASS (top core_clk chains 7,303 and 7,304 flops)
   four-state: PASS
   idle-ratio: 2.29 % of full x4 load (limit <= 20 %) ok (estimate)

.. image:: lnk_top_eco3_routed.png
   :width: 700

The picture is drawn from this build's final GDS by ``scripts/gds_image.py``
(the command of ``make runs/lnk_top_routed.png``, written to its own file);
``runs/lnk_top_overview.png`` (``make top-overview``) shows its final
database.
