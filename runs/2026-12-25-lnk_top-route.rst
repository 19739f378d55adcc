lnk_top first routed pass
=========================

The top's second placement of 24 December was not kept, so this pass started
from a placement made at the start of this session on the RTL of commit
57d1168 (before the credit-return and training changes), with the
partition's placement views. It then took the partition's final views of its
first routed pass for the clock tree and everything after it (``make
top-final``, eight threads).

.. code-block:: text

   detailed placement: setup by clock
   core_clk          -70.2     -25625.3     1220
   clock tree, repaired: setup by clock
   core_clk         -148.6    -114232.7     1953
   worst slack min 12.65
   global route, repaired: setup by clock
   core_clk         -164.3    -165560.3     2362
   worst slack min -51.75

Clock tree
----------

The six regional gates and their enable flops were moved into a cluster
beside the core_clk pin, and the SRAMs' clock pins were taken off their nets
and hung on the nearest leaf of their region's tree after it was built (each
within 4 to 25 um of its buffer). The tree builder then put the six gates on
a tree of "macros" of their own and the 182 ungated flops on another, and
balanced the ungated flops to the leaves behind the gates:

.. code-block:: text

   Clock core_clk
    725.13 source latency gate_lane3.enable$_SDFF_PN1_/CLK ^
   -97.79 target latency gate_lane3.u_icg/CLK ^
   657.34 setup skew

The enable flops therefore launch 627 ps after the gates they drive sample,
against the plan's 300 to 390 ps, and the leaves at about 725 ps exceed the
600 ps insertion limit. Hold repair after the tree inserted 12,266 buffers,
most of them on scan paths between regions, whose clocks differ by hundreds
of picoseconds. Setup repair did not recover the enable paths.

An experiment in a separate session hung the ungated flops on a buffer of
their own at the cluster, so that the root net carries only the gates, and
built each net's tree alone (``clock_tree_synthesis -clk_nets``). The gates'
clock pins then stayed near the root, but the transmit region's leaves came
out at 553 ps and the partitions' core_clk pins at 211 ps, and core_clk
setup before repair read -348.7 ps, so it was not taken further. The wire
from the north-centre root to the far corners of the 484 um die is long
enough to take most of the 600 ps by itself at the clock wire estimate, so
the trunk needs its own buffers on the upper layers, with the lane trunks
delayed to the other regions' leaves. That is the next work on the top.

Routing
-------

Global routing had no overflow (15% of the tracks used in all). Detailed
routing was started at -164 ps, against the rule of starting it only near
timing closure, because a first GDS of the top was wanted for sign-off. Its
passes left 25,187, 3,456, about 2,000 and about 530 violations and reached
none after about 2 hours 45 minutes on eight threads, beside the partition's
runs. Fill, extraction and the GDS followed (``runs/lnk_top_routed.png``).

.. code-block:: text

   final: setup by clock
   core_clk         -192.8    -205311.8     2817
   ring_clk          669.9          0.0        0
   rx_clk0           761.0          0.0        0
   tx_clk            947.2          0.0        0
   worst slack min -32.60
   write_gds: build/lnk_top/final.gds with 250 cells, 0 errors

The project's own checks
------------------------

The physical checks ran on the top's final views with the partition's final
views of its second pass (``make flat-timing clock-report clock-slew
gated-share slvt-share floorplan-figures``). The partition netlist inside
the top is therefore newer than the views the top was routed with, which
matters for the paths across its pins only.

.. code-block:: text

   FAIL  setup func/slow core_clk: WNS -192.8 ps, TNS -171010.7 ps, 2846 of 31008 endpoints negative
   FAIL  hold func/fast core_clk: WNS -83.2 ps, TNS -3343.3 ps, 249 of 30667 endpoints negative
   FAIL  core_clk every sink (14081 sinks): insertion slow 783.8, fast 494.6 ps (limit 600)
   FAIL  core_clk every sink (14081 sinks): skew slow 426.0, fast 286.7 ps (limit 100)
   FAIL  gate_txrp clock pin from the root: slow 330.0, fast 193.3 ps (limit 150)
   pass  rx_clk0 every sink (2260 sinks): insertion slow 157.4, fast 96.6 ps (limit 350)
   pass  tx_clk every sink (704 sinks): insertion slow 178.0, fast 105.9 ps (limit 600)
   pass  ring_clk every sink (814 sinks): insertion slow 346.5, fast 223.4 ps (limit 600)
   pass  core_clk flops behind a regional gate: 13881 of 14063, 98.7% (limit at least 95%)
   pass  SLVT share, top and 4 partitions: 2561 of 163811, 1.56% (limit at most 25%)
   FAIL  partition utilization: 2845.9 um2 of cells in 4347.5 um2, 65.5% (target 60%)
   FAIL  channel u_lane2 to u_lane3: 12.066 um (limit 12 um)

======================================  ==============  ===============
core_clk region (slow corner)           Insertion (ps)  Skew (ps)
======================================  ==============  ===============
u_lane0 to u_lane3, behind their gates  373 to 492      15 each
gate_vlbuf                              757             122
gate_txrp                               784             162
ungated                                 718             73
======================================  ==============  ===============

The regional gates' clock pins arrive 104 to 330 ps after the root, as the
tree builder buffered its tree of the six gates, and the leaves behind them
take another 420 to 450 ps. Every rx, tx and ring clock meets its limits. The
channel of 12.066 um comes from the placement made before the lane pitch was
put on the 0.864 um grid. The third placement's script spaces them 11.39 um
apart, which no check has measured yet. No
clock-path slew limit is set in the SDC, so the slew check measured nothing.

The idle power check (``make power-checks``) ran on the routed top and the
partition's second pass at the typical corner with extracted parasitics and
the current bench's activity, mapped onto this older netlist by register name
(99.9% of core_clk flops annotated). It is an estimate.

.. code-block:: text

   core_clk power, mW              tree     flops     logic     total
   full x4 load                 21.5652   21.0320   21.4445   64.0418
   idle at x4                    0.7512    0.3188    0.3439    1.4139
   idle-ratio: 2.21 % of full x4 load (limit <= 20 %) ok

Sign-off
--------

The top's full sign-off was not run. Two partial runs of its layout and
timing checks (``signoff run signoff/lnk_top.toml --only ...``, each with its
own ``--out``) finished these before the landing:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  electrical   slew/func/SS: 29 pins over; worst u_rx.gen_vl[6].select_a$_SDFF_PN0_/D 0.4001 ns (at most 0.32)
                      port_buffers: 312 ports meet logic with no buffer or pad between
   FAIL  slack        setup/func/SS: -0.19281 ns, tx_write[0]$_SDFF_PN0_/QN to u_tx.u_restripe.left[4][46]$_SDFFE_PN0P_/D; 2817 of 25885 endpoints miss
                      hold/func/SS: -0.025445 ns, u_lane0/rx_head_block[46] to u_rx.u_restripe.entry_block[2][46]$_SDFFE_PN0P_/D

The port buffers are missing because this placement was made before global
placement gained ``buffer_ports``; the third placement has them. The slew
misses lie on long nets of the VL buffer region. Not run on this layout: the
rest of the sign-off (routing, macros, levels, clocks, sdc, constrained and
exceptions had not finished, and bench, coverage, mutants, gate-level runs,
equivalence, rtl, crossings, power, IR, DRC and LVS were not started) and the
scan shift of the top's chains.

