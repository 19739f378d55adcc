lnk_top placement after the transmit path's timing changes
==========================================================

The top was synthesized and placed twice on the transmit side's timing
changes, with the routed partition's views and four threads (``make
top-place lnk_top_THREADS=4``), each time through detailed placement in 33 to
37 minutes. The first run was on commit 845ddf6 and the second on commit
a4d092f, which adds the fixes for what the first run showed. The receive
side is the same RTL as in the placement before these changes, which read
core_clk -163.3 ps with the worst path at the VL flag read select.

Cause and fix
-------------

In the placement before, the transmit side missed setup in nine groups. The
worst were tx_block[*] from link_cut (-77 ps, 151 endpoints), the credit
merge from its own sent grants (-52 ps), the line release from the ACK slot
(-54 ps) and the rewind counters from the send slot (-38 ps). link_cut, one
flop of the link controller, reached both paths and the restripe through a
long buffered net. The transmit path now has its own copies of link_up,
link_cut, rebase and active_mask, and the restripe's accept term no longer
reads link_cut. The other groups were cut by registering a compare a cycle
earlier (release limit, rewind counting, ALIGN row count, training timer and
map age) or by shorter selects (one-hot CREDIT pick, one-hot VL for the
credit check, descriptor writes without the writer's take).

The first run cleared those groups except the merge (-79 ps from grant[24]
of u_rx, through the compare, the round robin and the grant select) and
brought up three paths that had been hidden: the framer's CRC-32 from the
beat queue's read pointer (-55 ps), the restripe from the merge's held value
through the control block's CRC-8 (-56 ps), and the replay timer from the ACK
slot (-39 ps). The second run has the round robin as one 16-bit search, the
CRC-8 loaded in the merge beside the value, the queue head in a register and
the timer restarted from registered progress. Every one of those groups
passes there. The rewind counter (rewind_count, -59.6 ps in the first run
from the registered rewind pulse over a long wire into its carry chain)
passes in the second run without a change of its own.

.. code-block:: text

   detailed placement: setup by clock        (second run, a4d092f)
   clock            wns_ps       tns_ps  failing
   core_clk          -73.6     -30378.2     1265
   ring_clk          655.0          0.0        0
   tx_clk            928.7          0.0        0
   worst slack min -13.26
   Design area 55226 um^2 53% utilization.

Failing endpoints outside u_rx, by register, in the two runs (worst slack in
ps and endpoint count). The last row belongs to u_rx.

========================================  ===============  ===============
Endpoints                                 First run        Second run
========================================  ===============  ===============
u_tx.control_value, control_vl            -79.0 (8)        pass
u_tx.u_merge.sent_grant, above            -59.6 (25)       pass
rewind_count                              -59.6 (3)        pass
tx_block[*]                               -55.8 (96)       -40.1 (116)
u_tx.u_framer.crc                         -55.2 (27)       pass
u_tx.u_retry.timer                        -39.1 (13)       pass
u_tx.u_restripe.left                      -34.8 (2)        -24.0 (118)
u_tx.u_restripe.row_count                 pass             -29.6 (6)
tx_write[*]                               pass             -24.6 (1)
u_ctrl.proposal_age                       -21.3 (3)        pass
gate_lane0 to gate_lane3 enable           -17.0 (2)        -72.0 (3)
tready_hold                               pass             -39.4 (1)
ack_request, nak_request, align_error     -28.0 (2)        -53.8 (2)
========================================  ===============  ===============

==========================  ===========  ===========  ===========
Figure                      Before       First run    Second run
==========================  ===========  ===========  ===========
synthesized cells           77,422       77,747       79,178
core_clk WNS (ps)           -163.3       -85.6        -73.6
core_clk TNS (ps)           \-           -22,801      -30,378
failing endpoints           \-           1,096        1,265
of which outside u_rx       \-           181          247
==========================  ===========  ===========  ===========

The second run adds 1,431 cells, most of them the eight CRC-8 trees over the
VL grants and the 128-bit head register of the framer's queue.

What is left
------------

The worst transmit-side paths of the second run are these:

- The regional enables of lanes 1 to 3 and tready_hold miss by up to 72 ps
  from s_axis_tvalid, whose 470 ps input delay leaves about 440 ps for the
  wake decision and the wire to the gate cluster.
- tx_block[*], the restripe's leftover blocks and its row count miss by up
  to 40 ps from tx_write[0], the lane's own write flop, through the FIFO room
  check and the row decision into 660 enables. The leftovers also miss from
  the rebase copy through the merge's control_valid.
- ack_request and nak_request miss from u_rx.crc_reset. They belong to the
  receive path.

The receive side's misses (1,018 endpoints, worst u_rx.u_parser.expected at
-73.6 ps) were not worked on here. TNS rose between the runs because more
receive endpoints failed, with the same receive RTL in both. Not run: the
clock tree, routing, the sign-off timing and equivalence checks, and the
gate-level bench. ``signoff run signoff/lnk_top.toml --only
lock,design,bench`` passes on commit a4d092f (bench 21 of 21 items,
credit_return_cycles 23, tx_cycles_per_beat 1.36).
