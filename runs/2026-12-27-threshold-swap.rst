Threshold swap on the routed top
================================

This pass takes the clean build's routed top (record clean build, ECO
database of commit 7576eaf) through a new stage after the ECO, the threshold
swap of commit 0e9c7c7, and then through the finish and the sign-off steps of
``make signoff``. It ran in a clone of its own at commit 0e9c7c7, whose
build folder holds copies of the clean build's databases and stamps, so
that ``make`` took every earlier stage as up to date and ran only the swap,
the finish and the checks. The partition's layout and views are the clean
build's, unchanged.

Setup misses by class
---------------------

``scripts/setup_classes.tcl`` was run by hand on the clean build's final
database and parasitics. It sorts the setup misses at the slow corner by the
worst path's start and end, and then bypasses one to four buffers of each
lane trunk's delay chain in the timer (their nets lie beside the gate):

.. code-block:: text

   u_lane2/core_clk max 315.3 ps min 156.0 ps, slew 69.3 ps
   u_lane3/core_clk max 335.0 ps min 200.9 ps, slew 266.6 ps
   slow max lane->top    15 ends under 0 ps,   15 negative, worst -90.4 ps
   slow max top->top    145 ends under 0 ps,  145 negative, worst -70.1 ps
   slow max top->lane     1 ends under 0 ps,    1 negative, worst -14.7 ps
   fast min top->top   3117 ends under 30 ps,    0 negative, worst 2.1 ps

Sorted by the worst path's start, the 161 endpoints are 15 from the
partitions' ``rx_head_block`` into the receive restripe's drain select
(-90.4 ps), 11 from the flag array's read lookup ``lookup_line_n`` to
``read_end`` and ``read_odd`` (-70.1 ps), 80 from ``u_rx.event_vl`` into the
flag array's write (-53.1 ps), 40 from the transmit restripe's
``room_write_last`` to ``tx_block`` (-25.7 ps) and 15 others (-19.1 ps and
less). Most cells on the top's own paths were RVT or LVT and many drove their
wires weakly: the worst flag read path has an AND3x1_R at 113 ps and
190.5 ps of output slew twice, and a BUFx2_L with a fanout of 21 at 118 ps.
The partitions' paths were SLVT already. Their launch clock passes six BUFx2_R
of lane 2's delay chain (159 ps at the slow corner) before the trunk's wire
buffers.

Bypassing chain buffers trades the partitions' setup against hold:

====================  =============  =============  ================
Buffers bypassed      lane to top    top to lane    lane to top hold
per lane              setup (ps)     setup (ps)     at FF (ps)
====================  =============  =============  ================
0                     -90.4          -14.7          over 30
1                     -62.6          -39.0          +6.9
2                     -36.9          -61.4          -4.3
3                     -10.4          -84.6          -15.8
====================  =============  =============  ================

Since a bypass needs routing and the partitions' outputs have no hold room
past the first, the chains were not shortened.

The swap
--------

The kit's R, L and SL flavours of a cell share outline, pins and
obstructions (the LEF macros differ only in the implant layer of their
obstruction), so a swap leaves every wire valid. The stage reads the ECO's
own extraction, swaps the 22 delay buffers of the lane trunk chains, then in
rounds every cell on a path within 10 ps of missing setup and the driver of
every pin over its slew limit, keeping any cell whose outputs hold less than
10 ps of hold slack, and reads the extraction again after each round. From
its log (``build/lnk_top/logs/12_vt.log``):

.. code-block:: text

   vt: before the swap: 3401 of 87845 core cells in SLVT (3.87%)
   vt: 22 delay buffers of the trunk chains at gate_lane0 gate_lane1 gate_lane2 gate_lane3 swapped
   core_clk          -70.1      -2995.0      153
   vt: round 1: 252 setup ends under the margin, 9 slew drivers, 888 cells swapped, 0 kept for hold
   vt: round 2: 14 setup ends under the margin, 0 slew drivers, 30 cells swapped, 0 kept for hold
   vt: round 3: 11 setup ends under the margin, 0 slew drivers, 0 cells swapped, 0 kept for hold
   vt: hold pass 1: 0 cells back to their old flavour
   core_clk          -37.4       -116.3        7
   worst slack min 2.06
   place17315/A                          320.00  342.83  -22.83 (VIOLATED)
   vt: after the swap (918 cells): 4341 of 87845 core cells in SLVT (4.94%)

A first run without the chain swap reached -90.4 ps at 15 endpoints
(916 cells). The finish stage's extraction gives the same figures. Run on the
finished database, ``scripts/setup_classes.tcl`` shows the seven misses left
all start in the partitions, five in lane 3, whose pin is now the latest
(306.1 ps against 255.6 to 270.0 ps for the others, with 266.6 ps of slew
from its trunk's last wire), and that their hold room is gone:

.. code-block:: text

   slow max -37.4 u_lane3/rx_head_block[21] -> u_rx.u_restripe.drain_left[1]$_SDFFE_PN0P_/D
   slow max -31.9 u_lane2/rx_head_block[3] -> u_rx.u_restripe.drain_left[3]$_SDFFE_PN0P_/D
   slow max lane->top     7 ends under 0 ps,    7 negative, worst -37.4 ps
   fast min lane->top    18 ends under 30 ps,    0 negative, worst 2.9 ps

Sign-off
--------

The steps of ``make signoff`` after the partition's ran by hand in the
clone (13:55 to 16:31 UTC): ``make top-final`` (finish and GDS, 10 min),
then ``make signoff-top`` (``signoff run -j10 --record``, 2 h 26 min) beside
``make phys-checks sim-checks power-checks``. The partition's sign-off was
not run again, and its run folder was copied from the clean clone.

.. code-block:: text

   figures: ... synth_cells=80157 ... power_mw=132.829 period_ns=0.941
            setup_slack_ns=-0.037404 hold_slack_ns=0.002061 timed_endpoints=54940 ...
   SIGNOFF FAIL lnk_top (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  slack        41 of 42 items passed, 5373 s
           fail setup/func/SS: -0.037404 ns (at least 0), u_lane3/rx_head_block[21] to u_rx.u_restripe.drain_left[1]$_SDFFE_PN0P_/D; 7 of 27044 endpoints miss, by 0.1163 ns in all
   OPEN  electrical   7 of 13 items passed, 5369 s
           fail slew/func/SS: 1 pins over; worst place17315/A 0.3428 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed, 7690 s
           fail slew/func/TT: 76.21 ps (at most 60), enable_txrp$_SDFF_PN1_/CLK; 1 of 11970 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail lnk_lane: no run of its own has judged this GDS; see 'signoff help levels'

The levels check does not take the copied run of the partition as a
judgement of the partition's GDS in this clone, so it fails. The partition's
layout is the one that its own sign-off passed in the clean clone, and the
top's levels check passed there; in this clone it would need
``make signoff-lane`` first, which was not run. The three open checks are
under pending rows. Every other check passes, DRC (3 of 3), LVS, routing,
equivalence and the gate-level runs among them, so the swap broke no rule of
the layout or the netlist. The power estimate fell from 152.7 to 132.8 mW;
it was not looked into.

The project's own checks on the same databases:

=====================  ======  ==================================================
Check                  Result  Figure
=====================  ======  ==================================================
flat timing            FAIL    core_clk setup -74.0 ps at SS (37 endpoints, TNS
                               -745.8 ps); hold met at every corner (+2.1 ps FF)
clock report           FAIL    core_clk skew 171.4 ps SS, 144.9 ps FF (transmit
                               region 126.5 ps); insertion 518.0 ps; partitions
                               394.1 to 469.5 ps at SS
clock slew             FAIL    116 core_clk edges over 70 ps at SS, worst 274.2 ps
                               at u_lane3/clkbuf_0_core_clk/A
gated share            PASS    98.5%
SLVT share             PASS    2.75% (4,385 of 159,602 cells, top and partitions)
floorplan figures      PASS    60.0%, channels 11.610 um
scan shift             PASS    8 of 8 chains (core_clk 7,304 flops each)
four-state             PASS    0 unknown after reset
idle ratio             PASS    2.37% of full x4 load (est.)
=====================  ======  ==================================================

The picture of the layout is the clean build's (``runs/lnk_top_overview.png``):
the swap moves no cell and no wire.

What was not done
-----------------

The partitions' outputs need their setup and hold windows apart. A repeater
on lane 3's last trunk wire and hold delay on the short paths from the
partitions (``tx_space`` into the transmit restripe's ``space_seen``) would
both need the router, and neither was made. The stage does not swap the
regional gates' ICGs.
