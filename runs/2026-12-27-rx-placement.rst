Receive restripe placement
==========================

The machine was replaced after the second ECO round (record second ECO
round), and its build folders went with it. This pass rebuilds both levels
from the committed files in new clones and tries the change that the second
round named: the receive restripe's control placed over the middle of the
partitions' receive pins, judged at placement and global route.

Rebuild
-------

``make lane-views top-synth -j2`` ran from an empty ``build/`` on commit
cd54d9e from 22:15 to 23:07 (the partition's detailed route took about
45 minutes on four threads with nothing beside it). The partition's ECO
added one cell, as on the clean build, and its finish gave setup +20.8 ps
and hold +11.30 ps in the flow's timing. The partition's build and the
top's synthesis were copied into a second clone, which builds the top with
the flow of commit cd54d9e as it stands (no seeds), to compare against.

That clone's top reproduced the clean build's placement figures exactly
(legalized -157.9 ps at 1,156 endpoints, repaired -4.8 ps at 42, record
clean build), as the pinned thread counts should give.

First try: the control alone
----------------------------

Commit 33c637f seeds the receive restripe's 30 control flops (``rx_pop``,
the hunt and drain state, the row buffer's occupancy, ``rx_aligned`` and
``align_error``) in a box 24 um wide centred on the mean of the partitions'
receive pins, and holds them while the global placer runs:

.. code-block:: text

   [INFO FLW-0143] seeded 30 receive restripe control flops from x = 223.69 to 247.69 um at y = 97.82 to 106.82 um (receive pins centred at x = 235.69 um)

Detailed placement:

==============================  =======================  =======================
Point                           no seeds (cd54d9e)       control seeded
==============================  =======================  =======================
legalized                       -157.9 ps, 1,156         -215.9 ps, 1,297
repaired                        -4.8 ps, 42 (TNS -70.3)  -38.6 ps, 37 (TNS -183.9)
==============================  =======================  =======================

The worst path after repair, from the stage's log, is lane 2's into the
seeded ``drain_left[3]``; the cells' places were read from the database
by hand:

.. code-block:: text

   u_lane2/rx_head_block[7]     165.06     x = 267 um (pin)
   _109904_ .. _109913_ XNOR2   237.00 .. 467.31   x = 262 to 268 um (ALIGN check)
   _109930_ OR4                 496.85     x = 261 um
   _109933_, _110083_, _110119_ 530.81 .. 627.42   x = 222 to 229 um
   place17329 BUFx12f           655.50     x = 210 um
   _144660_ .. _144679_         723.23 .. 858.86   x = 101 um
   drain_left[3]/D              910.82     x = 242 um (seeded), slack -38.60

The ALIGN check gathered beside lane 2's pins as intended, but the drain
select's next state (the row buffer's fill after this cycle's take and
write, ``used``) stayed at x = 101 um beside the row buffer, whose 396
``entry_block`` flops the placer put at a centroid of x = 70 um (the
``hunt_block`` flops at 82 um, the parser at 128 um), and the path went
there and back. The fill logic is shared by the drain select and the row
buffer's write selects, so the row buffer has to come with the control.
The try was stopped after detailed placement.

Second try: the control and the row buffer
------------------------------------------

The row buffer's 404 flops (``entry_block``, ``entry_special``) are seeded
too, in a box 90 um wide over the same centre, above the control's box
(``lnk_top_PLACE_SEEDS = receive rows``):

.. code-block:: text

   [INFO FLW-0145] seeded 404 receive restripe row buffer flops from x = 190.69 to 280.69 um at y = 108.82 to 117.82 um

Its writes take any lane's head late in the cycle, and its reads leave from
its flops to the decode, so the longer way west falls on paths that start
at a flop.

Detailed placement, the tree and global route, against the clone without
seeds (both from the stages' logs; "repair" is the setup repair's own
final line, "stage" the stage's report after the hold repair, the
legalizer and the router's update):

==============================  ==========================  ==========================
Point                           no seeds (cd54d9e)          control and row buffer
==============================  ==========================  ==========================
placement, legalized            -157.9 ps, 1,156            -102.3 ps, 845
placement, repaired             -4.8 ps, 42 (TNS -70.3)     -7.0 ps, 129 (TNS -285.1)
tree, as built                  -387.3 ps, 1,481            -205.6 ps, 1,803
tree, repaired                  -14.0 ps, 22 (TNS -274.7)   -41.1 ps, 148 (TNS -2,876)
hold buffers after the tree     6,024                       6,405
global route, before repair     -382.7 ps, 2,212            -207.0 ps, 2,802
global route, repair            -57.5 ps, 13 (TNS -349.9)   -10.1 ps, 56 (TNS -61.4)
global route, stage             -77.3 ps, 114 (TNS -1,643)  stopped (GRT-0228)
wire resources used             15.97%, no overflow         17.63%, no overflow
==============================  ==========================  ==========================

With the row buffer seeded, placement's misses (read by hand with
placement parasitics) no longer hold a path from the partitions: the worst
are the transmit merge into ``tx_block`` (46 endpoints, -7.0 ps), the
decode's fields into the parser (39, -6.3 ps) and the reader's lookup
(18, -3.6 ps), all between the top's own flops; the clone without seeds
still has lane 3's ``rx_head_block`` into ``drain_left`` and ``rx_pop``
among its worst. After the tree, the worst path of the seeded clone is the
``s_axis_tvalid`` input into the input stage's ``entry_data`` (117
endpoints, -33.6 ps in the same reading, 38 endpoints at -20.3 ps without
seeds), whose budget follows the transmit region's latest register clock.
The repair after global route ended at -10.1 ps at 56 endpoints, worst
``u_rx.u_reader.u_flags.read_end[0]``, where the clone without seeds ends
at -57.5 ps at 13 with ``drain_left[1]`` worst.

The stage did not finish. Its hold repair found 512 endpoints (worst
-153.6 ps at ``tx_block[42]/SI``), inserted 3 buffers and stopped with two
scan inputs between held row buffer flops at -33.1 ps (RSZ-0064), and the
router's update after the repairs stopped:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (172, 213) usage=65535 limit=3300

the same stop as on both seeded placements of route-7 and route-8
(GRT-0229, record lnk_top route-7) and on none of the placements without
seeds. Two changes were tried, each in its own clone from the stage that it
changes:

- ``flow/global_route.tcl`` (commit 5cbd3a2): when the router's
  incremental update after the repairs stops, every net is routed again
  from the start with the first route's settings, and the log says so.
  Run again from global route with the seeds held.
- The same, and the seeded flops released (PLACED) at the start of
  detailed placement, on the guess that the held cells caused the stop or
  the unrepaired hold. On the partition it released none, and the
  partition's detailed placement and global route gave databases equal to
  those before (its later stages were not run again, since the stamps
  compare content). On the top it released 434 flops; detailed placement
  gave -7.0 ps at 130 endpoints and the tree -40.1 ps at 160 after repair
  (6,378 hold buffers), and the stage after global route (-214.5 ps at
  2,083 endpoints before repair) stopped inside the first repair, while
  the router was in its incremental mode, where the fallback does not
  reach:

  .. code-block:: text

     [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (155, 196) usage=65535 limit=3400

  So the held cells are not the cause of the stop. The release is not in
  the flow.

Routed again after the stop
---------------------------

In the clone with the seeds held, the stage ran again from global route
with the fallback. The update stopped at its end as before, and every net
was routed again (6 minutes, no overflow, 1,205,779 um of wire against
1,177,700 um in the first route):

.. code-block:: text

   global route: the incremental update stopped (GRT-0228); every net is routed again
   global route, repaired: setup by clock
   core_clk         -226.4    -138132.3     3039
   worst slack min -65.44

The repairs had been made against the incremental routes, and routed again
the worst path, ``core_rst_n_sync`` into ``u_rx.gen_vl[6].read_word[31]``,
took 201.0 ps at one BUFx6f (``place22070``). So the fallback now repairs
once more against the new routes and routes every net a third time. Run
again from global route on that flow (the clone's stage, with the seeds
held; the script is the one committed with this record):

That run repeated the first route, the first repairs, the stop and the
route again exactly (-226.4 ps at 3,039 endpoints). Its second setup repair,
against the new routes, ended at -39.1 ps at 41 endpoints (TNS -765.2 ps),
worst ``tx_block[31]``, the transmit restripe's output:

.. code-block:: text

   final |      96 |    1206 |      189 |      0 |   262 |    +0.0% |  -39.125 |     -174.7 |     -765.2 |     41 | tx_block\[31\]$_SDFFE_PN0P_/D

and its second hold repair (245 endpoints, worst -65.4 ps at
``u_lane0/ring_in_data[2]``) was running when this record was written. The
run ends with the session, so the seeded placement has no figure from a
finished global route stage yet, and no detailed route was started. The
next pass runs the stage to its end and judges it there.

Where this leaves the class
---------------------------

- Placement with the control and row buffer seeded takes the partitions'
  receive paths off the list of misses at placement and after the first
  repair at global route (-10.1 ps at 56 endpoints, all between the top's
  own flops), against -57.5 ps at 13 with those paths worst without seeds.
- The router's incremental update stops on this placement, as on every
  seeded one that reached it. The stage's fallback covers a stop at the
  update's end; a stop inside the repairs (the released clone, route-7
  and route-8) still fails the stage.
- Hold after the first repair at global route: two scan inputs between
  seeded row buffer flops at -33.1 ps, which the hold repair left
  (RSZ-0064); the cause was not traced.

Picture
-------

``runs/lnk_top_rx_seeded_placed.png``, the seeded top after detailed
placement (the clone with the seeds held), drawn by the scripts of ``make
top-image`` (``scripts/placement_boxes.tcl`` and ``scripts/layout_image.py``,
run by hand into their own file). The row buffer's seeds stand as the
striped block over the two middle partitions; the receive path (green)
still fills the west end, and the transmit path (dark red) the east.
