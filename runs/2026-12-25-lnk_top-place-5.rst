lnk_top fifth placement
=======================

The top was synthesized and placed on the frozen RTL (commit 23f7e98), which
holds the receive-side and transmit-side timing changes and the registered
s_axis_tvalid wake, against the partition's views of its third routed pass
(final outline). It ran ``make top-place lnk_top_THREADS=4``, on four threads
instead of the level's eight because the machine was shared with sign-off
runs, in about 55 minutes.

.. code-block:: text

   detailed placement: setup by clock
   clock            wns_ps       tns_ps  failing
   core_clk           -6.5        -16.3        7
   ring_clk          600.8          0.0        0
   rx_clk0           923.9          0.0        0
   tx_clk            923.8          0.0        0
   worst slack min -13.29
   Design area 56987 um^2 54% utilization.

The worst path runs from u_lane3's head block through the ALIGN row's CRC-8
check to rx_pop[0] (-6.5 ps), which no RTL change of the freeze addressed.
Hold is estimated with ideal clocks and is repaired after the clock tree.

=========================  ==============  ==============  ==============
Figure                     Place-3         Second pass     Place-5
=========================  ==============  ==============  ==============
RTL                        8985fd5         8985fd5         23f7e98
partition views            placement       routed          routed, final
                                                           outline
synthesized cells          77,422          77,422          79,921
core_clk WNS (ps)          -85.5           -163.3          -6.5
core_clk TNS (ps)          -24,549         -85,355         -16.3
failing endpoints          1,199           2,054           7
=========================  ==============  ==============  ==============

This is within 5% of the period (-47 ps) at the slow corner with scan flops,
clock gates, OCV and uncertainty in. Not run on it: the clock tree, routing
and sign-off.
