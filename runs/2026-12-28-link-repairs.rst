Link repairs
============

Three faults of the RTL of commit 0bf0efc were found in simulation at x4
with the rated clocks, each on a legal input. They were repaired together
in commit 7595e83, each with a testbench run that fails on 0bf0efc and
passes on the repair, and both levels were laid out again from the
repaired RTL. The machine had been replaced again, so every build started
from an empty ``build/``.

Faults and repairs
------------------

A CREDIT loaded into the transmit merge's held register while the link was
going down survived the rebase and went out after the link-up with the grant
from before it (259 lines where the rebase set 256). The merge dropped a
held ACK or NAK at a rebase but kept a held CREDIT. It now drops every held
block at a rebase and offers none in that cycle; the rebase's link_start
queues a CREDIT for every VL, built from the grant as set at the rebase.

The receive reader left two to three idle cycles at every frame boundary:
the choice of the next frame waited for the freed line to be counted, took
a cycle of its own, and the first beat then waited for the SRAM phase. The
reader now chooses the next frame in the cycle of the current frame's last
beat. The current VL's read line moves only two cycles later, so for that VL
the choice takes its line and its data from the line after the current one.
A frame's first beat still waits for the cycle in which the reader owns the
memory of beat 0, so an odd-length frame is followed by one idle cycle
(Chaffinch-LNK interface, Host receive interface).

A transmit reset switched the line from scrambled blocks to unscrambled SKIP
blocks. The partner descrambled the first of them with the scrambled bits
before it, so its type came out as a random value on each lane, and a lane
whose value happened to be 0x1E deleted it while the others kept theirs,
which left the rows one block apart until a retrain. A receiving lane now
also deletes a block whose raw bits are the unscrambled SKIP block, so the
first one is deleted on every lane. At the other end of the reset the
scrambler resets to the state that those SKIP blocks leave in the partner's
descrambler (zero) instead of all ones, so the first scrambled block
descrambles whole, where 19 of its payload bits came out inverted before.

Testbench runs
--------------

======================  ==========================================  ==========================================
Run                     0bf0efc                                     7595e83
======================  ==========================================  ==========================================
host_rate, first        103, 55, 54, 37 cycles for 30 beats at L =  55, 30, 39, 31 (bounds 61, 31, 41, 31)
window                  1, 2, 3, 8 (FAIL)
host_rate, steady       \-                                          60, 30, 40, 30 on seeds 1 to 12
window
credit_rebase           FAIL: CREDITs of 260 lines after the        pass, 29 rounds (VL v 0 to 6, host read
                        rebase where 255 to 256 were due            12 to 40 cycles after the partner's reset)
tx_reset_rows           FAIL: 52 of 55 frames to the host not       pass, worst delivery 937 cycles after a
                        delivered 2,000 cycles after the matched    reset's end (bound 2,000)
                        partner reset
lane_transmit           FAIL: the first scrambled word after a      pass
                        transmit reset decodes to neither SKIP nor
                        the block written
======================  ==========================================  ==========================================

The steady window of host_rate starts at the 11th beat, after the beats
that the reader fetched while ``m_axis_tready`` was low. A copy of the
reader that holds its choice back one cycle every 16th frame passes the
first window at L = 1, 2 and 3 and fails the steady window at every L
(commit 766b4ad, the copy not committed).

Layout
------

The partition was laid out from the repaired RTL (``make lane-views``,
18:11 to 19:05). The sign-off command's timing, layout and logic groups
pass on it (18 checks), with setup +39.2 ps and hold +12.0 ps at 13,490
endpoints, 17,341 cells after synthesis, 2,747.1 um2 of cells and 5.01 mW.

The top was synthesized (81,011 cells) and placed twice, once with the
receive restripe seeded as the flow stood (commit 9060ed5) and once without
seeds in a second clone. Both run on the same netlist, partition views and
thread counts:

=================================  ===========================  ===========================
Point (slow corner, core_clk)      seeded (receive rows)        no seeds
=================================  ===========================  ===========================
detailed placement, legalized      -296.7 ps, 909 endpoints     -151.7 ps, 861
detailed placement, repaired       -4.3 ps, 31                  -6.3 ps, 21
clock tree, repaired               -5.0 ps, 5 (6,172 hold       -1.8 ps, 3 (6,409 hold
                                   buffers)                     buffers)
first global route                 60 overflows after 50        15.78% used, no overflow,
                                   congestion iterations        -82.0 ps at 867
                                   (70 min), GRT-0116, stage
                                   failed
global route, repaired             \-                           -71.2 ps, 150 (TNS -3,205),
                                                                hold -8.80 ps
=================================  ===========================  ===========================

The seeded placement's legalized miss was led by the reader's lookup copies
(``u_rx.u_reader.lookup_line_n``), whose load now depends on the choice made
with the last beat; the repair at detailed placement met them. Its
overflows lie in the south strip at x = 198 to 201 um, y = 0 to 8 um, on
lane 1's SerDes port nets and the tx_clk tree, where the unseeded
placement has none. The seeds are therefore off in the flow from this
record on (``lnk_top_PLACE_SEEDS`` empty), and the seeding procedures stay
for a later placement.

Without seeds, the router's incremental update after the repairs did not
stop, and the stage took 12 minutes. The 150 failing endpoints at global
route, by class (flow's global-route parasitics, slow corner):

==================================================  =========  ==========
Start to end                                        Endpoints  Worst (ps)
==================================================  =========  ==========
receive restripe to ``u_rx`` (head blocks)          58         -31.9
``u_rx`` event registers to the reader's flags      24         -69.7
reader lookup copies to the flag read               12         -31.8
receive restripe to itself                          11         -23.8
lane 3's receive outputs to the receive restripe    10 + 4     -55.0
and ``rx_pop``
transmit restripe and ``tx_rebase`` to              10         -71.2
``tx_block``
other                                               21         -41.9
==================================================  =========  ==========

The worst path runs from ``tx_rebase`` through the held block's valid and
the transmit restripe's queue into ``tx_block[6]``, with 199 ps in its last
cell. The same structure was timed before the repair, where the valid also
depended on the rebase.

Detailed routing was not started: -71.2 ps at 150 endpoints is not near
enough to timing for it, and its 94 minutes and the ECO after it did not fit
in the session. The top therefore has no routed layout and no sign-off on
the repaired RTL.

.. image:: lnk_top_repairs_placed.png
   :width: 700

The picture shows the unseeded top after detailed placement.

Sign-off and CI
---------------

The partition's sign-off run on commit 881f1ae (the repaired RTL and the
testbench with the new runs) passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 804 s
           note: survivor 30 (all): rtl/lnk_lane_deskew.v:231: u_deskew.at_0 stuck at 1 [...]
   SIGNOFF PASS lnk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Coverage is 100% of lines and branches, mutants 29 of 30 and 20 of 20, and
DRC and LVS pass. ``make bench`` passes 22 of 22 runs on the same commit
(x4 1.36 and 1.36 cycles a beat, credit return 22 cycles). CI passed 11 of
11 in 571 s in a fresh clone with an empty HOME; its top mutants left
survivors 2, 5 and 26 of the full draw, as before the repairs.

After this record was first written, the partition's sign-off with the
release bars ran on commit 0a4a1c4, whose partition inputs are those of
881f1ae (``signoff run signoff/lnk_lane.toml --release``):

.. code-block:: text

   figures: ... synth_cells=17341 ... cell_area_um2=2747.1 ... power_mw=5.0173 period_ns=0.941
            setup_slack_ns=0.039211 hold_slack_ns=0.011965 timed_endpoints=13490 ...
   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and the top's coverage and size checks on the repaired RTL on the same
commit (``signoff run signoff/lnk_top.toml --only coverage,size``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 62 s
   figures: synth_cells=80989

Not done
--------

- The top's detailed route, ECO and sign-off on the repaired RTL.
- The lanes enter a transmit reset at one tx_clk edge only if tx_rst_n does
  not fall inside an edge's setup or hold window, since each partition has
  its own synchronizer; otherwise one lane can send one more block than
  another and the rows are one block apart (Chaffinch-LNK interface,
  Resets). This was found by reading and is neither repaired nor tested.
