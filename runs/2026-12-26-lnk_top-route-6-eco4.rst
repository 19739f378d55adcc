lnk_top route-6, fourth ECO (validation of the ECO's clock steps)
==================================================================

The fourth ECO ran the ECO stage of commit 36eb34a (which holds the
steps of commit ae83b51: the ring_clk balance, the split of core_clk branch
nets whose far leaf inputs see more than 150 ps of slew, and the useful-skew
bound of min(latest, earliest kept + 95 ps) with a hold bound on D and SI)
on route-6's routed database, the same input as the third ECO (record
lnk_top route-6 eco3), followed by the finish stage. It ran from the
stage scripts' command lines in a folder of its own, not from make, on six
threads at lower priority beside the route-7 and route-8 placements (the
flow pins fourteen for the ECO, so this layout is not the one that make
would build), from 19:45 to 23:12 UTC.

Its purpose was to see those steps on a routed pass before a new layout
takes them; their decisions had been read on route-6's routed database
only.

ECO
---

The edits, read from the routed parasitics (as on the third ECO: -68.2 ps,
311 endpoints before any change):

.. code-block:: text

   eco: core_clk sinks of the top: median 402.9 ps, latest 478.8 ps, earliest kept 372.1 ps
   eco: branch clknet_3_4_0_gate_txrp.gated_clk, 16 leaves, worst leaf input slew 202.5 ps: a repeater at (287.7, 115.8) for the 8 farther
   eco: branch clknet_5_0_0_gate_txrp.gated_clk, 11 leaves, worst leaf input slew 209.8 ps: a repeater at (117.6, 88.8) for the 6 farther
   eco: 4 clock sinks on branch nets delayed
   eco: 81 flops delayed for setup
   eco: 10 repeaters on long wires of failing paths
   eco: 2 clock branches split
   eco: gate_lane0.gated_clk 56.3 ps early, 2 delay buffers
   eco: gate_lane1.gated_clk 34.1 ps early, 1 delay buffers
   eco: gate_lane2.gated_clk 28.7 ps early, 1 delay buffers
   eco: gate_lane3.gated_clk 32.9 ps early, 1 delay buffers
   eco: ring_clk u_lane0 at 357.6 ps, 0.0 ps before the latest, 0 delay buffers
   eco: ring_clk u_lane1 at 330.2 ps, 27.4 ps before the latest, 1 delay buffers
   eco: ring_clk u_lane2 at 271.1 ps, 86.5 ps before the latest, 3 delay buffers
   eco: ring_clk u_lane3 at 310.2 ps, 47.4 ps before the latest, 1 delay buffers
   eco: ring_clk ring_clk_regs at 246.0 ps, 111.6 ps before the latest, 4 delay buffers
   eco: 205 cells added, 50 resized, 346 nets to route again
   eco: 3413 nets of 1893 cells beside changed cells to route again
   eco: detailed route, attempt 1: stopped, 1 pins without an access point
   eco: 68 nets at the pins without access to route again
   eco: detailed route, attempt 2: done

The first detailed route stopped with DRT-1231 at the same scan input as in
all three earlier ECOs of route-6
(``u_rx.u_reader.u_flags.odd_flag[5][138]/SI``), in its second optimization
iteration; the second attempt ended with no violation.

After the ECO (flow's extraction):

.. code-block:: text

   after the ECO: setup by clock
   core_clk          -89.9     -11342.2      652
   worst slack min -16.93

against -51.3 ps at 623 endpoints and hold -21.0 ps after the third ECO.
The finish stage reads the same (-89.9 ps, 651 endpoints) and two slew
pins over the 320 ps limit at the slow corner (``_079351_/Y`` 340.6 ps,
``_079315_/Y`` 325.3 ps).

The worst path is no longer on the transmit side: it runs from
``u_rx.u_reader.lookup_line_n[0]`` to ``u_rx.u_reader.u_flags.read_odd[1]``,
the flag array's read lookup. The third ECO had given that capture flop two
delay buffers of useful skew (its hold margin then read on D alone,
90.4 ps); under the new bound it gets none (its margin on D and SI is
22.5 ps). The repeater on the path's long wire, the same as the third
ECO's, takes 94.9 ps (``eco_repeater_030915``).
Useful skew went to 81 flops, against 283 on the third ECO. The new bound
keeps the core_clk skew limit in view, and its price is setup.

Own checks
----------

Flat timing, clock report and clock slew (``scripts/phys_checks.mk``) on
the fourth ECO's final netlists and the flow's parasitics, with the
partition's signed-off files, against the same checks on the third ECO
(record lnk_top route-6 eco3):

=========================  ==============================  ==============================
Figure                     third ECO                       fourth ECO
=========================  ==============================  ==============================
setup, slow corner, flat   -65.4 ps, 690 endpoints         -89.9 ps, 741 endpoints
hold, fast corner, flat    -21.0 ps, 1 endpoint            -16.9 ps, 1 endpoint
                                                           (``tx_block[59]`` to
                                                           ``tx_block[35]``)
hold, typical corner       pass                            -3.8 ps, 1 endpoint
core_clk insertion         479.1 ps SS, 333.4 FF           502.1 ps SS, 345.2 FF
core_clk skew              106.6 ps SS, 97.5 FF            129.7 ps SS, 107.5 FF
                                                           (transmit region 129.7)
ring_clk skew              169.4 ps SS                     59.9 ps SS, 81.3 FF (pass)
core_clk tree slew, SS     167 pin edges over 70 ps,       141 over, worst 152.1 ps at
                           worst 206.7 ps at leaf inputs   ``gate_txrp.u_icg/CLK``
ring_clk first buffer      202.9 ps                        157.5 ps
=========================  ==============================  ==============================

Read from these:

- The ring_clk balance works: the partitions' and the top's ring flops now
  lie within 59.9 ps at the slow corner (limit 100 ps).
- The branch split took the transmit leaves' input slew from 200 to 210 ps
  down, and the worst core_clk tree slew is now the gate cluster's clock
  pins (152.1 ps at ``gate_txrp.u_icg/CLK``, 150.9 ps at the ungated
  branch's root buffer). But each split puts a BUFx12f in front of the far
  half, which arrives later: the transmit region's tail went from 479 to
  502 ps and the core_clk skew from 106.6 to 129.7 ps.
- The useful-skew bound costs setup: 81 flops delayed against 283, and the
  worst endpoint -89.9 ps against -65.4 ps.

So of the three steps only the ring_clk balance is a gain on this layout.
The split needs a far half that comes out no later than the near one (a
smaller repeater, or the repeater's delay taken off the near half), and
the useful-skew bound trades setup for a skew figure that misses its limit
anyway.

Partial sign-off
----------------

``signoff run signoff/lnk_top.toml -j 10 --only timing,routing,drc`` with
an ``--out`` of its own, from a checkout of commit 36eb34a whose build
folder held the fourth ECO's final database, its GDS (written by
``scripts/write_gds.py`` as ``make`` would) and the partition's signed-off
views. The run is no sign-off (SIGNOFF PARTIAL at best). Its lines:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3207 s
           fail pending/rule/M4.S.1: nothing fails under the pending row lnk_top:drc:rule/M4.S.1: remove the row
           note: the deck ran on 216 of the die's 1078 windows; --seed draws others
   PASS  parasitics   3 of 3 items passed, 3301 s
   OPEN  electrical   11 of 13 items passed, 3301 s
           fail slew/func/SS: 2 pins over; worst _079351_/Y 0.3406 ns (at most 0.32), _079315_/Y 0.3253 ns (at most 0.32)
   OPEN  slack        37 of 42 items passed, 3304 s
           fail setup/func/SS: -0.089877 ns (at least 0), u_rx.u_reader.lookup_line_n[0]$_SDFFE_PN1P_/QN to u_rx.u_reader.u_flags.read_odd[1]$_SDFF_PN0_/D; 651 of 26880 endpoints miss, by 11.34 ns in all
           fail hold/func/TT: -0.003835 ns (at least 0), tx_block[59]$_SDFFE_PN0P_/QN to tx_block[35]$_SDFFE_PN0P_/SI; 1 of 26844 endpoints miss
           fail hold/func/FF: -0.016934 ns (at least 0), tx_block[59]$_SDFFE_PN0P_/QN to tx_block[35]$_SDFFE_PN0P_/SI; 1 of 26844 endpoints miss
   PASS  corners      11 of 11 items passed, 3304 s

(the same slew and hold lines for the shift mode). The two M4.S.1 markers
of the third ECO's router patch are gone in the sampled windows, and the
slew pins went from five to two.

The run's clocks, routing, exceptions, constrained and sdc checks had not
reported after 68 minutes and were stopped unfinished; their items for
this layout are not known. The fourth ECO is not a sign-off of record: the
top's sign-off of record stays that of the third ECO.
