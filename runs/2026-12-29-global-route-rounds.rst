Global route rounds
===================

The top of the repaired RTL (commit 7595e83, record link repairs) had
reached global route at -71.2 ps at 150 endpoints, which is not near enough
to timing for detailed routing. This record finds where that miss came from
and adds a second round of repairs to the top's global-route stage.

Where the miss came from
------------------------

The stage's log (``build/lnk_top/logs/9_global_route.log``, the unseeded
run of commit 68ce27e) shows the first route at -82.0 ps at 867 endpoints.
The setup repair after it ended at +0.2 ps with no failing endpoint, timed on
the routes that the changed nets had before it. The hold repair then added
333 buffers (hold +15.0 ps), and the incremental update routed the changed
nets again around the moved and new cells; after it the stage read -71.2 ps
at 150 endpoints and hold -8.80 ps.

A probe session (not committed; run by hand in ``build/probe``) loaded that
database, estimated the global routes and ran the stage's setup repair once
more against them, with ``-max_passes 200`` and the stage's move sequence,
inside its own incremental update:

.. code-block:: text

   probe: loaded                -71.2 ps, 150 endpoints (TNS -3,206.2)
   repair                       3 buffers removed, 198 cells resized (62 up,
                                136 to a faster threshold), 17 inserted,
                                90 pin swaps
   probe: second setup repair   -0.1 ps, 1 endpoint; hold -8.93 ps

So the miss was the update's change to the repaired nets, not paths that the
repair could not reach.

Change
------

``flow/lnk_top.groute.tcl`` repeats the first round's repairs (design rules,
setup, hold with the flow's 15 ps margin, legalization) in a session of its
own on the saved global route, with its own incremental update, and saves
the stage's database again. ``make`` runs it after ``flow/global_route.tcl``
for a level that has such a file, and the file is an input of the stage's
stamp. The partition has none, so its stamps and layout are unchanged.

Result
------

``make top-groute`` from the tree of commit 68ce27e's placement (stamps
unchanged up to the tree), 04:08 to 04:33 UTC, eight threads:

=====================================  ===========================  ===========
Point (slow corner, core_clk)          Setup                        Hold (fast)
=====================================  ===========================  ===========
first route                            -82.0 ps, 867 endpoints      -77.52 ps
first round, after its update          -71.2 ps, 150 (TNS -3,206)   -8.80 ps
second round's setup repair (its own   +0.4 ps, 0                   \-
view)
second round's hold repair             \-                           -8.93 to
                                                                    +15.0 ps,
                                                                    108 buffers
second round, after its update         -3.5 ps, 1 (TNS -3.5)        +15.00 ps
=====================================  ===========================  ===========

The first route and the first round repeat the earlier run exactly (the
same figures at the same thread count). The second round resized 185
cells (127 to a faster threshold), inserted 15 buffers for setup and 108
for hold, and legalization moved cells by 127 um in all (19.1 um at most).
The cells by threshold after it: 61,965 RVT, 38,311 LVT and 3,074 SLVT
(3.4%). The update did not stop.

The one failing endpoint is a scan path: lane 3's ``scan_out[2]`` across
the die to the scan input of ``crc_error_count[12]``, through five
BUFx16f repeaters. Every functional path meets setup at global route.

Detailed route
--------------

Detailed routing was started on this database at 04:39 UTC (``make
top-route``, 14 threads) and ended at 05:23 with no violation: 27,191,
3,401, 2,170 and 29 violations after the first four iterations, then 6, 6
and 0. It took 41 min 6 s of elapsed time in the router (peak 26.9 GB),
against 1 h 34 min and one violation left for the clean build's top.

The machine then stood idle until 07:49, when ``make top-final`` started the
ECO, the threshold swap, the second ECO round and the finish on it.

ECO
---

The ECO stage (``flow/eco.tcl``) read the routed database with its own
extraction before its edits: core_clk setup -56.6 ps at 281 endpoints (TNS
-4,404.7 ps) and hold -22.0 ps at the fast corner, so routing lost about
53 ps against the second round's estimate, as the clean build lost 58 ps
(record clean build). The worst endpoints were the transmit restripe's
``tx_block[61]`` (-56.6 ps) and the flag array's writes of VL 7
(``u_flags.end_flag[7][*]`` and ``odd_flag[7][*]``, -42.5 to -33 ps). Its
edits: 87 flops delayed for setup, repeaters on long wires of failing paths
(up to 205 um and 137.8 ps), two clock branch splits
(``clknet_5_31_0_gate_vlbuf.gated_clk``, 231.6 ps of leaf input slew, and
``clknet_5_8_0_gate_txrp.gated_clk``, 257.5 ps). Its first detailed route
stopped with DRT-1231 at one pin (the scan enable of
``u_rx.u_reader.u_flags.end_flag[3][30]``), the second at another
(``odd_flag[1][6]``), both untouched cells, and the third, with 62 nets
around the pins routed again, ended with no violation (18 min 57 s). The
stage ended at 09:00.

After the ECO the stage's own extraction reads core_clk setup -77.7 ps at
217 endpoints (TNS -4,583.4 ps), hold -14.90 ps at the fast corner and six
pins over the slew limit (worst ``_122021_/B``, 342.9 ps against 320). The
ECO's edits thus made the worst setup path later and did not hold its hold
repair through the reroute, as the first round of repairs at global route
did not hold through its update.

Threshold swap
--------------

The swap (``flow/vt_swap.tcl``) took setup from -77.7 ps to +8.9 ps with no
failing endpoint: the 18 delay buffers of the lane trunk chains (-46.0 ps at
203 endpoints after them) and then 1,159 cells in four rounds, so that
4,258 of 89,916 core cells (4.74%) are SLVT. Its last guard then stopped the
stage, because hold was missed after the swap (-14.90 ps, the same as before
it). The guard required hold to be met, which the ECO had always left so
until now. It now requires that the swap make hold no worse, where a second
ECO round follows to repair hold, and the stage was run again at 09:07.

Second ECO round
----------------

The second round (``flow/eco.tcl`` with ``flow/lnk_top.eco2.tcl``) started
at 09:19 from the swapped database: +8.9 ps setup, hold -14.90 ps. Its
edits found no lane trunk, register clock pin or long wire to mend; its
hold repair added 33 cells, and 61 changed nets and 484 nets of 266
neighbouring cells were routed again. The detailed route ended clean on
its first attempt (17 min 8 s, 10 violations after the first passes, then
0). The stage's extraction after it reads:

.. code-block:: text

   after the ECO: setup by clock
   core_clk          -16.3        -16.3        1
   worst slack min 10.28
   _122021_/B                            320.00  342.94  -22.94 (VIOLATED)

that is setup -16.3 ps at one endpoint, hold +10.3 ps, and one pin over the
slew limit (342.9 ps against 320 ps at the slow corner), the worst of the
six that the first round left. The finish stage (09:42 to 09:50) wrote the
final database and the GDS, whose reading by its own extraction gives the
same setup figure (-16.3 ps at one endpoint).

.. image:: lnk_top_repaired_routed.png
   :width: 700

The picture is drawn from the top's final GDS by ``scripts/gds_image.py``
(the command of ``make runs/lnk_top_routed.png``, written to its own file),
and ``runs/lnk_top_overview.png`` (``make top-overview``) now shows this
layout's final database.

``signoff run signoff/lnk_top.toml -j 14 --record`` was started on it at
09:50 (flow of commit 6c33d2e).

Sign-off, first results
-----------------------

By 10:07 the sign-off run on the finished top had passed these checks
(the run's log, ``build/signoff-top-full.log``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  bench        21 of 21 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  crossings    9 of 9 items passed, 234 s
   PASS  placement    4 of 4 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 642 s
           note: survivor 2 (all): rtl/lnk_rx_decode.v:156: [...]
           note: survivor 5 (all): rtl/lnk_rx_reader.v:42: [...]
           note: survivor 26 (all): rtl/lnk_sync.v:12: [...]
   PASS  lvs          7 of 7 items passed, 810 s
   PASS  grid         7 of 7 items passed, 927 s

so the top's equivalence, gate-level simulation and LVS pass on the
repaired RTL. The timing, clock, electrical, routing, drc, power and
record checks were still running.

Sign-off, verdict
-----------------

The run ended with this verdict (the run's log):

.. code-block:: text

   SIGNOFF FAIL lnk_top (not signed off): 25 passed; failed: clocks, levels;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults,
   record

The checks that had not reported by 10:07 gave:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 1393 s
   PASS  macros       11 of 11 items passed, 1686 s
   PASS  power        9 of 9 items passed, 1971 s
   PASS  ir           2 of 2 items passed, 2565 s
   PASS  parasitics   3 of 3 items passed, 2734 s
   OPEN  electrical   7 of 13 items passed, 2734 s
           fail slew/func/SS: 1 pins over; worst _122021_/B 0.3429 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 2735 s
           fail setup/func/SS: -0.016265 ns (at least 0), train_own_map[0]$_SDFF_PN0_/QN
                to tx_block[65]$_SDFFE_PN0P_/D; 1 of 27042 endpoints miss
   PASS  corners      11 of 11 items passed, 2735 s
   PASS  exceptions   3 of 3 items passed, 3862 s
   PASS  constrained  19 of 19 items passed, 3862 s
   FAIL  clocks       11 of 16 items passed, 3862 s
           fail port_skew/func/SS/core_clk: 0.054413 ns (at most 0.04705),
                m_axis_tdest[2]$_SDFFE_PN0P_/CLK at 0.4204, mean 0.366; 27 of 429 port registers over
           fail port_skew/func/TT/core_clk: 0.051318 ns (at most 0.04705) [...] 13 of 429
           fail port_skew/func/FF/core_clk: 0.050053 ns (at most 0.04705) [...] 11 of 429
           fail slew/func/TT: 62.705 ps (at most 60), u_rx.gen_vl[4].read_word[94]$_SDFF_PN0_/CLK;
                1 of 11969 pins over
   PASS  sdc          28 of 28 items passed, 3863 s
   PASS  routing      5 of 5 items passed, 4140 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lnk_lane: no run of its own has judged this GDS

Electrical and clocks fail in both modes alike ([...] marks the same text
cut here). Hold passes at every corner (+10.3 ps at the worst), and setup
and slew are the flow's own figures of the second round, read the same by
sign-off. Three findings follow:

- levels: ``make top-final`` had written the partition's GDS again, since
  its rule compared dates and the checkout's files were new, and KLayout
  stamps the library's date into the file. The partition's own sign-off had
  judged the bytes before. The GDS is now written without timestamps and
  from a content stamp (the same layout gives the same bytes; two writes
  were compared), and the partition's run with the release bars on the
  rewritten file gives SIGNOFF PASS (28 checks, flow of this change).
- port skew: the host receive registers (``m_axis_*``) hang below
  ``clknet_5_30_0_gate_vlbuf.gated_clk``, which reaches two branch buffers
  beside its driver and, about 90 um north, two branch buffers and two SRAM
  clock buffers. The far group sees 130 ps of slew and 42 ps of wire, and
  the registers below it arrive 44 to 62 ps after the port registers' mean
  in the flow's own reading of sign-off's slow-corner parasitics (the
  project's probe of the final database; the mean there includes the
  ring_clk and scan-side registers and differs from sign-off's). Their setup
  slack (25.0 ps at ``m_axis_tdata[93]``) rules out feeding the group from
  a level higher.
- the clock pin (69.2 ps at the slow corner, 62.7 ps at TT) stands about
  18 ps of wire from its leaf buffer; the second round's rule buffered clock
  pins over 70 ps at the slow corner only. The setup path runs through
  three repair buffers at their first size (BUFx2 and BUFx3, up to 129.6 ps
  of output slew) from a scan flop of size 2, and the slew pin sits at the
  end of a wire from ``wire32140`` that the rounds' slew repair did not
  split: the resizer timed the changed wires by wire-load models
  (EST-0027 in the rounds' logs), not by the extraction that the round
  read.

These decide the third ECO round (record third ECO round).
