Top ECO with a lane trunk repeater (trial)
==========================================

This trial reruns the top's ECO from the clean build's routed database
(record clean build) with one change to the ECO's own edits
(``flow/lnk_top.eco.tcl``), to be followed by the threshold swap of commit
0e9c7c7. It ran in a clone of its own at commit 0e9c7c7 with the changed
file, whose build folder holds copies of the clean build's databases up to
detailed route. The changed file is not in the flow; it is kept as commit
bdfcc03 on the branch eco-lane-trunk.

The change
----------

The threshold swap left seven setup misses, all from the partitions' receive
outputs, with lane 3's trunk the latest and 2.9 ps of hold room on the
partitions' outputs (record threshold swap). Two edits follow from that:

- a trunk whose partition pin sees more than 150 ps of slew gets a BUFx12f
  half way along its last wire. Only lane 3's qualifies (268.4 ps), and its
  repeater is placed at (319.4, 124.3);
- the routed rebalance leaves the lane regions out. They no longer set the
  target, which lane 3's trunk had set at 433.1 ps, and get no delay
  buffers, so the partitions stay early for their receive outputs, and the
  ECO's hold repair takes the short paths from them.

From the ECO's log, with the new nets counted without wires:

.. code-block:: text

   eco: u_lane3/core_clk sees 268.4 ps of slew, a repeater at (319.4, 124.3)
   gate_lane0.gated_clk          1     328.6     328.6     328.6
   gate_lane3.gated_clk          1     360.4     360.4     360.4
   gate_vlbuf.gated_clk       8430     373.9     393.2     424.8
   gate_txrp.gated_clk        3210     330.8     363.5     470.2
   eco: gate_txrp.gated_clk 34.3 ps early, 1 delay buffers
   [INFO RSZ-0046] Found 78 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 134 hold buffers.
   eco: 216 cells added, 60 resized, 392 nets to route again

The clean build's ECO gave lanes 0 to 2 four, three and two delay buffers,
the ungated branch and the VL buffer region one each and the transmit region
two; this one gives the transmit region one and no other region any.

Result
------

There is none. The ECO's detailed route (14 threads, started 16:38 UTC)
went from 13,318 violations after its initial iteration to 758 after the
first optimization iteration, and stopped in the second with DRT-1231 at
the scan input that stopped the clean build's first attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx.gen_vl\[5\].read_word\[38\]$_SDFF_PN0_/SI does not have access point
   eco: detailed route, attempt 1: stopped, 1 pins without an access point
   eco: 67 nets at the pins without access to route again

The stage's second attempt had begun when the trial was ended at 17:45 UTC,
before the threshold swap, so the change has no routed figure. The ECO's
detailed route took about 65 min to that point, against 50 min for the clean
build's whole third attempt.

A first start of this trial ran beside the threshold swap's sign-off and
its detailed route was stopped by the kernel for lack of memory after 2 min
(the sign-off run was not touched); the run above is the second start, after
the sign-off had ended.
