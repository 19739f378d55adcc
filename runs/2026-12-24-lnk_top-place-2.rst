lnk_top second placement
========================

The top was synthesized and placed again (``make top-place``) after the CRC
modules were rewritten as one XOR tree for each output bit. The RTL was that
of commit fd5a390, with the receive restripe as it stood during its later
fixes (commit e5ab00e changed it further, and the top has not been placed on
that yet). The partition's views were the same as in the first placement.

The first placement's worst path ran through about 40 levels of XOR and OR
logic in the receive parser's CRC-32 check. The shared CRC modules unrolled
the bit-serial update, so each output bit came out of a 64-step chain of
dependent XOR gates. Written as one XOR over a constant selection of inputs,
two chained block steps of the CRC-32 take 7 levels instead of 44 (Yosys
``ltp`` on the module). The transmit path's CRC was moved onto the same
modules.

.. code-block:: text

   detailed placement: setup by clock
   clock            wns_ps       tns_ps  failing
   core_clk          -32.8      -3831.3      332
   ring_clk          631.2          0.0        0
   rx_clk0           146.4          0.0        0
   tx_clk            828.9          0.0        0
   Design area 54681 um^2 52% utilization.
   cells by vt: R 51114 SL 575 L 35019

=====================  ==============  ==============
Figure                 First           Second
=====================  ==============  ==============
synthesized cells      78,950          75,423
core_clk WNS (ps)      -835.6          -32.8
core_clk TNS (ps)      -453,350        -3,831
failing endpoints      3,063           332
placed cells and taps  93,346          86,708
SLVT cells             1,659           575
=====================  ==============  ==============

The remaining core_clk misses are within 5% of the period (47 ps). The worst
hold slack still reads -323 ps, which rests on the partition's views from a
placement without a clock tree, as in the first placement, and is not yet
meaningful. The layout picture in ``runs/lnk_top_placed.png`` is of the first
placement. Rendering the second one timed out after 300 s and was not
repeated.
