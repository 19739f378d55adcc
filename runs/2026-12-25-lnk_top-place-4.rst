lnk_top fourth placement, receive-side timing
=============================================

The top's placement on commit a68ccf1 missed core_clk setup by 163.3 ps, with
2,054 failing endpoints, most of them in the receive path. The largest groups
were the host output queue (731 flops, all from m_axis_tready), the RX
restripe row buffer (511 flops, from the partitions' late rx_head_block), the
parser's frame state (118 flops, from link_cut) and the reader's flag lookup
and issue logic (-163.3 ps, from its 2,048-way flag read and the fanout of
current_line). The m_axis_tdata endpoints in that report are the output
register's own flops, which are named after the ports. No path ran from
m_axis_tready to an m_axis output, and those ports had 213 ps of slack.

Four RTL changes followed, one commit each:

- the output queue became a ring written on every beat, so m_axis_tready
  loads only the output register, its read slot and its count
- the reader's flag lookup got an inverted copy of current_line of its own
  and registers one result per VL, with the VL picked after the register
- the link controller keeps an inverted copy of link_up for the receiver,
  and the parser drops link_cut, which is never high while link_up is
- the RX restripe writes a hunt pop a cycle late from registered lane heads

The top was then synthesized and placed again (``make top-place``, four
threads, 36 minutes). A first attempt was stopped during the power grid,
because synthesis had built the new queue as an eight-word memory with 399
flops that could never be written, and the queue was rewritten with one
write per entry.

.. code-block:: text

   detailed placement: setup by clock
   clock            wns_ps       tns_ps  failing
   core_clk          -34.2       -328.4       19
   ring_clk          612.5          0.0        0
   rx_clk0           938.3          0.0        0
   tx_clk            928.7          0.0        0
   worst slack min -13.35
   Design area 55170 um^2 53% utilization.

=============================  =================  =================
Figure                         a68ccf1            this run
=============================  =================  =================
synthesized cells              77,585             78,307
synthesized flops              11,401             11,695
core_clk WNS, legalized        -319.9 ps          -205.7 ps
core_clk WNS                   -163.3 ps          -34.2 ps
core_clk TNS                   -85,355 ps         -328 ps
failing endpoints              2,054              19
design area                    55,079 um2         55,170 um2
SLVT cells                     756                542
=============================  =================  =================

The extra 294 flops are the four registered lane heads of the restripe (268),
the per-VL flag results and the copies of current_line and link_up.

Still failing: rx_pop, drain_left and parked of the restripe (12 flops, -34.2
ps worst), on the ALIGN check whose CRC-8 runs over u_lane3's rx_head_block
about 190 ps after the clock. The other seven are outside the receive path:
three regional gate enables and tready_hold from s_axis_tvalid (-19.5 ps) and
rewind_count from the retry unit (-7.4 ps).

The bench passes 12 of 12 runs on these commits, with the known miss of
skew_limit, and the sign-off command's lock, design and bench groups pass.
rx_cycles_per_beat and tx_cycles_per_beat stay at 1.36. credit_return_cycles
reads 20 (19 to 20 by lane) against 23 (18 to 23) before. No stage on the
credit path changed, and the spread comes from the phase of the four
measurements. The four-state check passes. Not run on this placement: the
clock tree, routing, hold at the fast corner, the gate-level bench, mutants
and coverage.
