lnk_lane placement after the credit-return change
=================================================

The workload run measured 25 core cycles of credit return against the bound
of 24. The lane's core side now compares the synchronized Gray write pointer
with its read positions in Gray code, without the binary register that stood
between the synchronizer and the head count, and ``rx_pending`` is set by the
edge that writes a block. The workload run then prints 23. The change adds an
XOR level on the read side of each compare, so the partition was placed again
to see whether any core_clk path got longer.

Both netlists went through the same flow (``make lane-place`` with
``lnk_lane_THREADS=3``), the one before from the RTL of commit 57d1168 and
the one after from commit 13ed1a3. Setup at the slow corner after detailed
placement, with ideal clocks:

.. code-block:: text

   detailed placement: setup by clock
   clock            wns_ps       tns_ps  failing
   core_clk           83.2          0.0        0
   ring_clk          740.5          0.0        0
   rx_clk            129.0          0.0        0
   tx_clk            344.7          0.0        0
   worst slack min 0.45

The worst core_clk path in both runs is the output port ``rx_head_block``
under its 600 ps output delay, not a path through the compare. The endpoints
that the compare feeds were reported on each placed database.

=============================================  ========  ========
Figure                                         Before    After
=============================================  ========  ========
synthesized cells                              17,210    17,866
placed cells                                   15,508    15,875
cell area (um2)                                2,543     2,651
utilization                                    58%       61%
core_clk WNS (ps)                              +57.8     +83.2
rx_clk WNS (ps)                                +110.4    +129.0
tx_clk WNS (ps)                                +311.7    +344.7
ring_clk WNS (ps)                              +732.1    +740.5
worst hold slack (ps)                          0.34      0.45
slack to ``rx_head_count`` (ps)                +249.9    +244.5
slack to ``u_deskew.fetch_select`` (ps)        +163.5    +190.0
slack to ``rx_head_block`` registers (ps)      +147.9    +162.0
=============================================  ========  ========

The head count path lost 5.4 ps, and no other reported path got longer. The
growth of 656 cells comes from ABC's mapping. A synthesis with the Gray
compare alone gave 17,335 cells, so most of it follows the ``rx_pending``
change, which adds one load to the write enable of the deskew storage. The
utilization of 61% is above the 60% at which the outline was derived, and the
outline was not changed.

Not run: clock tree, routing, extraction, the shift mode and the fast corner.
The top was synthesized (77,422 cells against 78,109 before the change) but
not placed again.
