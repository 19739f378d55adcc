lnk_lane placement
==================

The partition was placed through the project's flow (``make lane-place``)
with scan flops stitched, OCV derates and clock uncertainty in, at the slow
corner with ideal clocks.

Scan enable left unbuffered
---------------------------

The first detailed placement met setup, but its electrical report listed
every scan flop:

.. code-block:: text

   max slew
   Pin                                    Limit    Slew   Slack
   u_tx_fifo.storage[166]$_SDFFE_PN0P_/SE  320.00 17632.49 -17312.49 (VIOLATED)

``scan_en`` drives all 3,305 scan flops and is held by case analysis in both
modes, and ``repair_design`` skips nets under case analysis. The detailed
placement stage now frees ``scan_en`` and ``test_mode`` while
``repair_design`` runs and sets them again after it. The next run reported
``Inserted 157 buffers in 1 nets`` and no slew, capacitance or fanout
violation.

A second fault came from the scan stitch. Stitching after global placement
edits the database, and ``repair_design`` in the same session then stopped
with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``. Repair now
starts the detailed placement stage, which reads the database afresh.

Results
-------

The outline was derived from the scan netlist's 2,604 um2 of cells at 60%
and an aspect of 1.6: a core of 52.11 x 83.43 um with a 1.08 um margin, so a
die of 54.27 x 85.59 um. It is fixed in the level's settings from now on.

=====================  ==========================
Figure                 Value
=====================  ==========================
synthesized cells      17,248 (2,363 um2)
placed cells           16,378 (8,178 LVT with taps, 8,200 RVT, 0 SLVT)
cell area              2,545 um2, 59% of the core
scan chains            0: 2,258, 1: 174, 2: 704, 3: 169 flops
flow time              about 6.5 minutes, synthesis 70 s
=====================  ==========================

Setup at the slow corner after detailed placement (no repair was needed):

==========  ========  ========
Clock       WNS (ps)  TNS (ps)
==========  ========  ========
core_clk    117.4     0
rx_clk      120.6     0
tx_clk      345.6     0
ring_clk    734.6     0
==========  ========  ========

The worst hold slack was 0.48 ps, with ideal clocks. The tightest path is
``rx_locked`` to its port under the 300 ps crossing bound. These figures
rest on placement parasitics and ideal clocks. No clock tree, routing or
extraction was run, and the shift mode was not timed in the flow.

``runs/lnk_lane_placed.png`` shows the placement with flops coloured by unit
and gates in grey. The deskew storage (green) fills the north and the
middle, the transmit FIFO (cyan) the east side, the receive front end and
transmit back end sit along the south edge by the SerDes pins, and the ring
node (pink) along the west edge by ``ring_in``.
