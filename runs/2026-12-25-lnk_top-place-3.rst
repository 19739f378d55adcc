lnk_top third placement
=======================

The top was synthesized and placed again on the RTL of commit 8985fd5, which
holds the shorter credit return, the training rule for the first link-up and
the ring toggles, with the flow fixes of the partition's first sign-off
(port buffers, scan_out net names, the lane pitch on the 0.864 um grid). The
partition's placement views came from its second placement on the same RTL.
It ran in a separate build folder beside the first routed pass of the top,
with eight threads, and took 31 minutes through detailed placement.

.. code-block:: text

   detailed placement: setup by clock
   clock            wns_ps       tns_ps  failing
   core_clk          -85.5     -24548.8     1199
   ring_clk          570.3          0.0        0
   rx_clk0           101.2          0.0        0
   tx_clk            820.8          0.0        0
   worst slack min -303.28
   Design area 54991 um^2 52% utilization.

The worst path now ends at a partition pin (rx_pop of u_lane3), where the
placement view asks for 435 ps of setup after a "macro clock tree delay" of
397 ps. The view was written from the partition's placement, whose core_clk
net has no tree yet and is timed as one unbuffered net of about 4,000 loads.
The routed partition reaches those flops 127 to 159 ps after its pin, so the
figure overstates the interface paths by about 240 ps. Placement views written
after the partition's clock tree would remove that error, and the next
placement of the top should use them.

=========================  ===============  ===============
Figure                     Second           Third
=========================  ===============  ===============
synthesized cells          75,423           77,422
core_clk WNS (ps)          -32.8            -85.5
core_clk TNS (ps)          -3,831           -24,549
failing endpoints          332              1,199
port buffers               0                854
scan chain 7 (flops)       \-               11,081
=========================  ===============  ===============

Chain 7 holds every gated core_clk flop of the top and is 58 times as long as
chain 6, so it sets the shift time. Not run on this placement: the clock
tree, routing and the layout picture.
