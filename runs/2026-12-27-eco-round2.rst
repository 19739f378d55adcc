Second ECO round on the routed top
==================================

This pass takes the threshold swap's routed top (record threshold swap: the
clean build's ECO database of commit 7576eaf, swapped at commit 0e9c7c7)
through a new stage after the swap, the second ECO round of commit cd54d9e
(``flow/lnk_top.eco2.tcl`` through ``flow/eco.tcl``), and then through
``make signoff``. It ran in the threshold swap's clone, whose build folder
holds that pass's databases and stamps.

``flow/eco.tcl`` now takes the database it starts from, the one it saves,
the level's edits and its parasitics' files from the Makefile, so that one
script serves both rounds. Since that changes the script, the stamps of
both levels' first ECO round changed. The partition's first round ran again
on its own (``make build/lnk_top/eco.stamp`` reached it through the top's
views) and saved a database equal byte for byte to the one before
(``cmp`` against the clean clone's ``build/lnk_lane/11_eco.odb``), so its
finish and views stayed as they were. The top's first round was not run
again: its stamp was rewritten by that ``make`` and its database touched
after it, on the strength of the partition's result. A clean rebuild runs
it with the new script.

The edits
---------

Taken from the threshold swap's timing with its extraction (the stage's log,
``build/lnk_top/logs/13_eco2.log``):

.. code-block:: text

   core_clk          -37.4       -116.3        7
   worst slack min 2.06
   place17315/A                          320.00  342.83  -22.83 (VIOLATED)
   eco: u_lane3/core_clk sees 266.6 ps of slew from wire24148, a repeater at (319.4, 124.3)
   eco: enable_txrp$_SDFF_PN1_/CLK sees 79.1 ps of clock slew; outputs 110.689850 ps, a buffer beside it
   eco: u_rx.u_restripe.drain_left[1]$_SDFFE_PN0P_/D misses setup by 37.4 ps
   eco: u_rx.u_restripe.drain_left[3]$_SDFFE_PN0P_/D misses setup by 31.9 ps
   eco: wire place23455/Y to _104789_/A 51.2 ps, 108.6 um
   eco: wire place18954/Y to _109929_/C 54.6 ps, 142.3 um
   eco: wire place17518/Y to _109933_/A2 40.1 ps, 105.0 um
   eco: 5 repeaters on long wires of failing paths
   [INFO RSZ-0038] Inserted 2 buffers in 54 nets.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   eco: 46 cells added, 0 resized, 76 nets to route again
   eco: 370 nets of 221 cells beside changed cells to route again
   eco: detailed route, attempt 1: stopped, 1 pins without an access point
   eco: detailed route, attempt 2: done

Seven endpoints missed setup, five from lane 3 and two from lane 2. The
round put a BUFx12f half way along lane 3's last trunk wire, a BUFx4f beside
``enable_txrp``'s clock pin, and five BUFx6f on six wires over 40 ps and
80 um of the failing paths (three on lane 2's worst). Its hold repair saw 17
endpoints under its 10 ps margin, the worst -38.9 ps at the transmit
restripe's ``space_seen[13]`` from lane 3, timed with the new trunk net
without wires, and added 37 buffers.

The first detailed route attempt stopped with DRT-1231 at
``u_rx.u_reader.u_flags.odd_flag[1][192]/SE``, a scan enable that no edit
touched, early in its first iteration (about 12 minutes in); the stage
routed the 68 nets of the cells within a micron of it again and the second
attempt routed clean in 47 minutes on 14 threads (2,370 violations after
its first iteration, 145 after the second, 0 at the end; peak 29.4 GB). The
stage took 1 h 10 min in all.

After the round
---------------

The stage's own timing on its extraction:

.. code-block:: text

   core_clk          -30.1        -42.5        2
   worst slack min 8.83
   place17315/A                          320.00  338.82  -18.82 (VIOLATED)
   _079720_/Y                            320.00  320.39   -0.39 (VIOLATED)

Read by hand on the same database and extraction (a session with the flow's
libraries, both corners loaded), the two misses are lane 2's, and lane 3's
receive paths pass:

.. code-block:: text

   u_rx.u_restripe.drain_left[3]$_SDFFE_PN0P_/D (SDFHx2_ASAP7_75t_L) 1269.03 1299.08  -30.06 (VIOLATED)
   u_rx.u_restripe.drain_left[2]$_SDFFE_PN0P_/D (SDFHx2_ASAP7_75t_L) 1260.77 1273.19  -12.42 (VIOLATED)
   rx_pop[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_SL) 1264.64 1264.04    0.60 (MET)
   u_rx.u_restripe.drain_left[0]$_SDFFE_PN0P_/D (SDFHx2_ASAP7_75t_L) 1260.57 1258.60    1.97 (MET)
   u_rx.u_restripe.drain_left[1]$_SDFFE_PN0P_/D (SDFHx2_ASAP7_75t_L) 1263.60 1258.15    5.45 (MET)

On lane 2's worst path the three repeaters took 1.8 ps off (-31.9 to
-30.1 ps): each wire was 40 to 55 ps, half of one is about a quarter of
that, and each repeater adds about 30 ps of its own. The path leaves the
partition at 517.8 ps and runs from its pin west to ``place23455``
(x = 188 um), on to the drain select's first gates at x = 101 um, back east
to an OR4 at x = 259 um, and west again to the drain select at x = 100 um,
where ``drain_left`` is clocked at 372.3 ps. The receive restripe's drain
select lies west of lane 0 (x = 111 to 168 um) while the partitions span
x = 111 to 373 um, so a place for it nearer their centre, a new placement
of the top, is what the class needs next; the round's edits cannot move it.

Lane 3's receive paths now pass and its hold into ``space_seen`` has
40.8 ps, since the hold repair's buffers were sized against a trunk net
without wires; the top's path into lane 3's ``rx_pop`` went from 65.9 to
18.0 ps of setup slack. The slew pin ``place17315/A`` ends a 143 um wire
from ``place17316`` (BUFx10) that ``repair_design`` did not split; the
cause was not traced. ``_079720_/Y`` (INVx2, driving ``tx_block[187]``)
came out 0.39 ps over after the round's reroute.

Sign-off
--------

``make signoff`` was started in the clone at 20:10 on commit cd54d9e. It
took the partition's stages and the top's stages up to the round as up to
date (their stamps compare content) and ran the rest. The machine was
replaced shortly after 22:00, before the top's sign-off command and the power
checks had finished; the build folder went with it, so the figures below
were read from the run's logs and reports while it ran, and the logs are not
kept.

- The partition's sign-off: SIGNOFF PASS, 27 checks, at 20:41.
- The top's finish and GDS: done at 20:19.
- The project's physical checks: FAIL, on these items:

  .. code-block:: text

     flat-timing    core_clk setup -43.9 ps at 42 endpoints (func, slow),
                    worst u_lane2/rx_head_block[3]; hold met, +6.0 ps (fast)
     clock-report   core_clk insertion 524.7 ps SS, 367.3 ps FF;
                    skew 179.4 ps SS, 151.7 ps FF (FAIL, limit 100);
                    transmit region skew 133.0 ps; VL buffer region
                    insertion 438.3 ps; partitions 393.8 to 413.7 ps;
                    ring_clk skew 52.9 ps SS, 87.0 ps FF (pass);
                    regional gate clock pins 31.1 to 70.1 ps (pass)
     clock-slew     FAIL: 114 core_clk tree pin edges over 70 ps at SS,
                    worst 218.7 ps at clkbuf_leaf_36_core_clk_ungated/A;
                    ring_clk 187.6 ps at u_lane0/clkbuf_0_ring_clk/A;
                    tx_clk 172.8 ps at u_lane3/clkbuf_0_tx_clk/A
     gated share    98.5% (pass)
     SLVT share     2.75%, 4,392 of 159,648 cells (pass)
     floorplan      60.0% utilization, channels 11.610 um (pass)

- The project's simulation checks: PASS (scan shift through all eight
  chains, the two core_clk chains of 7,304 flops each; the four-state
  check).
- The top's sign-off command and the power checks (idle ratio): not
  finished, no figure.

Against the threshold swap's run (record threshold swap), flat setup went
from -74.0 ps at 37 endpoints to -43.9 ps at 42: the worst moved from lane
3 to lane 2, and more endpoints sit just under zero. core_clk skew went from
171.4 to 179.4 ps and insertion from 518.0 to 524.7 ps, since the trunk
repeater moved lane 3's partition; clock-path slew went from 116 edges
(worst 274.2 ps at lane 3's first tree buffer) to 114 (worst 218.7 ps).

Picture
-------

``runs/lnk_top_eco2_routed.png``, from the finished GDS (``klayout -zz -r
scripts/gds_image.py`` with the rule's arguments, written to its own file).
