Burn-down by class
==================

Each routed pass of the top, by class of miss, with the count and the worst
figure that the pass left. Setup and hold are the sign-off command's flat
figures from its own extraction (setup at the slow corner, hold at the fast
one), slew counts pins over the Liberty limit at the slow corner, and the
clock figures come from the project's clock report (insertion and skew of
core_clk at the slow corner) and the sign-off command's clocks check. A pass
that has not finished gives the flow's own estimates at the stage named,
which are not sign-off figures.

=====================  ==========================  ============================  ==============================
Class                  route-3 (commit eb981ac)    route-4, global route         route-5 (commit 84455ff), own
                                                                                 checks
=====================  ==========================  ============================  ==============================
setup, core_clk        818 endpoints, -247.4 ps    297 endpoints, -53.1 ps       141 endpoints, -71.5 ps (flat)
hold                   -66.9 ps (FF), -40.6 (SS)   -84.0 ps (serdes port nets)   -53.2 ps (FF), -27.5 (TT),
                                                                                 flat
slew                   167 pins, 0.626 ns          not measured                  17 pins, 0.333 ns (flow's
                                                                                 extraction)
core_clk insertion     652 ps (limit 600)          447 ps at the tree (top)      481.1 ps
core_clk skew          215.6 ps (limit 100)        101 ps at the tree (top)      141.8 ps; transmit region
                                                                                 112.3 ps
port-register skew     84.9 ps, 54 of 429 over     not measured                  27.3 ps SS, 34.0 FF, none over
                       (limit 47.05)
clock pin slew (TT)    2 pins, 65.4 ps (limit 60)  not measured                  171 tree pin edges over 60
                                                                                 ps, worst 214.9 ps
hold buffers           11,137 after the tree       5,009 after the tree          6,740 (6,705 after the tree)
size (cells)           69,567 (limit then 54,000)  80,657 (limit 140,000)        80,657
=====================  ==========================  ============================  ==============================

Route-5's figures are the project's flat checks on its ECO'd final netlists
with the flow's parasitics; its full sign-off had not finished when they
were written (record lnk_top route-5).

The sixth pass (record lnk_top route-6) reran route-5's placement from the
tree step with the flow of commits 1022911 and d768cd3. Its ECO's detailed
route ended with 670 routing violations, so its final figures carry broken
nets and are not a sign-off candidate; its routed database before the ECO
was clean. Its figures, from the project's flat checks on the final
netlists unless named otherwise:

=====================  ===========================================================
Class                  route-6
=====================  ===========================================================
setup, core_clk        -68.2 ps, 311 endpoints before the ECO (flow's extraction);
                       -66.0 ps, 124 endpoints after it (flat)
hold                   -0.15 ps before the ECO (flow); -52.6 ps (FF), -25.2 (TT)
                       after it (flat)
routing violations     0 after detailed route, 670 after the ECO
core_clk insertion     478.9 ps SS, 333.3 ps FF
core_clk skew          106.4 ps SS, 122.4 ps FF; transmit region 106.4 ps
clock-path slew        161 pin edges over 70 ps at SS, worst 206.4 ps
hold buffers           6,377 after the tree, 268 at global route, 172 at the ECO
=====================  ===========================================================

The sixth pass's third ECO (record lnk_top route-6 eco3) ran on route-6's
routed database with the flow of commit 01d505d and routed clean; its
finish is of commit 59dbae0. Setup and hold are the sign-off command's
(partitions timed by their Liberty views) and the project's flat checks,
which join the nets across the partition pins since commit 8bfdc21:

=====================  ===========================================================
Class                  route-6, third ECO
=====================  ===========================================================
setup, core_clk        622 endpoints, -51.3 ps (sign-off); 690, -65.4 ps (flat)
hold                   one endpoint, -21.0 ps at FF (sign-off and flat), a scan path
routing violations     0 in the ECO's detailed route (second attempt); 1 in the
                       sign-off's routing check (VDD and a patch of net19067)
slew                   5 pins, 0.3399 ns at SS (sign-off)
drc                    2 M4.S.1 markers in the deck's 216 sampled windows
core_clk insertion     479.1 ps SS, 333.4 ps FF
core_clk skew          106.6 ps SS, 97.5 ps FF; transmit region 106.6 ps
ring_clk skew          169.4 ps SS (first measured with the top's wire into
                       the partitions)
clock pin slew (TT)    1 pin, 67.7 ps (sign-off's clocks check)
clock-path slew        167 pin edges over 70 ps at SS, worst 206.7 ps
port buffers           none missing (route-5: 286 ports)
hold buffers           180 at the ECO
=====================  ===========================================================


Route-7 and route-8 (record lnk_top route-7) are two new placements that
seed the transmit restripe's flops over the partitions. Neither was routed:
route-8's global route read setup -131.7 ps at 1,731 endpoints before its
repair (route-6: -93.7 ps at 985), route-7's -721.0 ps at 4,261, and on both
the repair after global route stopped with GRT-0229. They give no routed
figures for this table.

The fourth ECO of route-6 (record lnk_top route-6 eco4) is a validation run
of the ECO's clock steps on the same routed database, on six threads
outside make; it is not a sign-off candidate. Its figures are the project's
flat checks and the flow's extraction:

=====================  ===========================================================
Class                  route-6, fourth ECO
=====================  ===========================================================
setup, core_clk        -89.9 ps, 741 endpoints (flat); -89.9 ps, 652 (flow)
hold                   -16.9 ps at FF, one endpoint (tx_block[59] to
                       tx_block[35]); -3.8 ps at TT
slew                   2 pins, 0.3406 ns at SS (sign-off's electrical check,
                       partial run)
drc                    no M4.S.1 marker left in the deck's 216 sampled
                       windows (partial run)
core_clk insertion     502.1 ps SS, 345.2 ps FF
core_clk skew          129.7 ps SS, 107.5 ps FF; transmit region 129.7 ps
ring_clk skew          59.9 ps SS, 81.3 ps FF (limit 100, met)
clock-path slew        141 core_clk pin edges over 70 ps at SS, worst 152.1 ps
routing violations     0 in the ECO's detailed route (second attempt, after
                       DRT-1231 at the same pin as before)
=====================  ===========================================================

The clean build (record clean build) is the seventh pass, the first on the
RTL of commit 8c4d237, whose restripe registers the partitions' tx_space.
Its figures at global route and after routing are the flow's estimates:

=====================  ===========================================================
Class                  clean build, global route
=====================  ===========================================================
setup, core_clk        -382.7 ps, 2,212 endpoints before the repair; -57.5 ps,
                       13 endpoints after it, worst the receive restripe's
                       drain_left (transmit side none)
hold                   181 buffers inserted after global route
overflow               none (15.97% of the resources used)
scan chains            two core_clk chains of 7,304 flops
routed, before the     -115.7 ps, 148 endpoints (flow's extraction); hold -1.1
ECO                    ps; slew up to 508 ps; one M2 spacing violation
=====================  ===========================================================

Finished (ECO of commit 7576eaf, finish, sign-off and the project's own
checks; release 1.0), the sign-off command's figures and the project's flat
checks on the final netlists of both levels:

=====================  ===========================================================
Class                  clean build, final (release 1.0)
=====================  ===========================================================
setup, core_clk        161 endpoints, -90.4 ps (sign-off); 223, -104.2 ps (flat),
                       worst u_lane2/rx_head_block[3] to the receive restripe's
                       drain_left[3]
hold                   met at every corner in both modes (sign-off and flat;
                       +2.1 ps flat at FF)
routing violations     0 in the ECO's detailed route (third attempt, after
                       DRT-1231 at two other scan inputs); none in the sign-off's
                       routing check (its pending row is removed)
slew                   9 pins, 0.3469 ns at SS (sign-off)
drc                    no judged marker in the deck's 216 sampled windows (the
                       M4.S.1 pending row is removed)
core_clk insertion     518.0 ps SS, 361.4 ps FF
core_clk skew          171.4 ps SS, 144.9 ps FF; transmit region 126.5 ps, lane 3's
                       partition 498.5 ps against 455.0 to 472.9 for lanes 0 to 2
ring_clk skew          50.4 ps SS, 84.5 ps FF (limit 100, met)
clock pin slew (TT)    1 pin, 76.21 ps at enable_txrp (sign-off's clocks check)
clock-path slew        116 core_clk pin edges over 70 ps at SS, worst 274.2 ps at
                       lane 3's first tree buffer
port-register skew     34.1 ps SS, 29.7 TT, 27.3 FF, none over (limit 47.05)
hold buffers           181 at global route, 89 at the ECO
=====================  ===========================================================

The threshold swap (record threshold swap, commit 0e9c7c7) takes the clean
build's routed top through the new stage after the ECO, without any
routing, then the finish, the sign-off command and the project's own checks:

=====================  ===========================================================
Class                  threshold swap on the clean build's routed top
=====================  ===========================================================
setup, core_clk        7 endpoints, -37.4 ps (sign-off); 37, -74.0 ps (flat), all
                       from the partitions' receive outputs into the receive
                       restripe; the top's own paths all met
hold                   met at every corner in both modes (+2.1 ps flat at FF);
                       2.9 ps left on the partitions' outputs at FF
routing violations     none (no wire changed); the sign-off's routing check
                       passes
slew                   1 pin, 0.3428 ns at SS (sign-off)
drc                    no judged marker
core_clk insertion     518.0 ps SS, 361.4 ps FF; partitions 394.1 to 469.5 ps SS
core_clk skew          171.4 ps SS, 144.9 ps FF; transmit region 126.5 ps
clock pin slew (TT)    1 pin, 76.21 ps at enable_txrp (sign-off's clocks check)
clock-path slew        116 core_clk pin edges over 70 ps at SS, worst 274.2 ps
SLVT share             2.75% of the top's and partitions' cells (4.94% of the
                       top's own)
=====================  ===========================================================

The second ECO round (record second ECO round, commit cd54d9e) takes the
threshold swap's routed top through a short ECO of its own with a routed
repair. Its ``make signoff`` finished the project's physical and simulation
checks and the partition's sign-off, and was stopped before the top's
sign-off command and the power checks finished, so the slew and clock-pin
figures below are the flow's and no sign-off figure is given:

=====================  ===========================================================
Class                  second ECO round on the threshold swap's routed top
=====================  ===========================================================
setup, core_clk        2 endpoints, -30.1 ps (flow's extraction); 42, -43.9 ps
                       (flat), worst from lane 2's rx_head_block[3] into the
                       receive restripe's drain select; lane 3's paths met
hold                   +8.83 ps (flow's extraction); met in both modes flat, +6.0
                       ps at FF
routing violations     0 in the round's detailed route (second attempt, after
                       DRT-1231 at an untouched scan enable)
slew                   2 pins at SS (flow's extraction), 338.8 ps at place17315/A
                       and 320.4 ps at _079720_/Y
core_clk insertion     524.7 ps SS, 367.3 ps FF; partitions 393.8 to 413.7 ps SS
core_clk skew          179.4 ps SS, 151.7 ps FF; transmit region 133.0 ps
ring_clk skew          52.9 ps SS, 87.0 ps FF (limit 100, met)
clock-path slew        114 core_clk pin edges over 70 ps at SS, worst 218.7 ps at
                       a leaf buffer of the ungated branch; lane 3's first tree
                       buffer off the list
SLVT share             2.75% of the top's and partitions' cells
=====================  ===========================================================

The receive restripe placement (record receive restripe placement, commits
33c637f and 5cbd3a2) was judged at placement and global route only, with the
flow's estimates; it has no routed pass yet:

=====================  ===========================================================
Class                  receive restripe seeded (control and row buffer)
=====================  ===========================================================
setup, core_clk        -7.0 ps, 129 endpoints at placement (no path from a
                       partition among them); -10.1 ps, 56, at the end of the
                       first repair at global route, worst the flag array's
                       read_end; -226.4 ps, 3,039, once routed again after the
                       router's stop, before a second repair
hold                   two scan inputs in the row buffer at -33.1 ps after the
                       first repair at global route (-65.44 ps once routed
                       again)
overflow               none (17.63% of the resources used; 17.93% routed again)
hold buffers           6,405 after the tree, 3 at global route
=====================  ===========================================================

The RTL of the link repairs (commit 7595e83, record link repairs) was laid
out without seeds through global route only, with the flow's estimates; it
has no routed pass yet:

=====================  ===========================================================
Class                  repaired RTL, no seeds, after the repairs at global route
=====================  ===========================================================
setup, core_clk        -71.2 ps, 150 endpoints: the receive restripe into
                       ``u_rx`` (58, -31.9 ps), the flag array's writes (24,
                       -69.7 ps), the reader's lookup (12, -31.8 ps), lane 3's
                       receive outputs (14, -55.0 ps), the transmit restripe
                       (10, -71.2 ps, from ``tx_rebase``), other (21)
hold                   -8.80 ps, from lane 0 into ``u_tx.u_restripe.space_seen``
overflow               none (15.78% of the resources used); the seeded placement
                       of the same netlist ended with 60
hold buffers           6,409 after the tree, 333 at global route
=====================  ===========================================================
