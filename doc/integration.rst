Chaffinch-LNK integration
=========================

``lnk_top`` is placed in the chip as one hard block. It contains the four
lane partitions (``u_lane0`` to ``u_lane3``, each an instance of the hardened
``lnk_lane``), 18 fakeram_256x128 SRAMs and the link logic, and is delivered
as GDS, a LEF abstract, Liberty views, netlists, SPEF and SDC. Its ports and
their behaviour are defined in the specification (Chaffinch-LNK interface).

The measured figures below are of the release build, the clean build of
both levels from a fresh clone on commit 7576eaf (record clean build),
except where a section names another pass. It is not signed off: its
core_clk setup, slew and skew misses stand in ``signoff/pending``.
Figures that rest on the SRAM's typical-only model or on its assumed power
are estimates and are marked (est.).

Outline and pins
----------------

The die is 484 by 220 um (2.2:1), with the origin at its lower left corner.
Cells stand at least 1.08 um inside the die edge. Every signal pin lies on
the die edge, on M5 on the north and south edges and on M4 on the west and
east edges, each 0.024 by 0.084 um. The LEF abstract gives every pin's
position, and the table gives the groups.

=====  ================================================  ========================
Edge   Ports                                             Position (um)
=====  ================================================  ========================
south  serdes_rxN_data, rx_clkN and rx_rstN_n under      x 131.7 to 342.9
       partition N, west half
south  serdes_txN_data under partition N, east half      x 147.1 to 358.1
south  tx_clk, tx_rst_n                                  x 237.4 and 237.5
north  m_axis_* (135 pins)                               x 224.1 to 237.0
north  core_clk, test_mode, scan_en, core_rst_n          x 242.0 to 245.9
north  s_axis_* (134 pins)                               x 264.0 to 276.7
west   ring_clk, ring_rst_n                              y 104.0 and 103.9
west   ring_in_data, ring_in_valid                       y 109.2 to 110.7
west   scan_in[7:0]                                      y 94.2 to 94.8 and 219.2
east   ring_out_data, ring_out_valid                     y 50.0 to 51.9
east   scan_out[7:0]                                     y 49.7 to 110.0
=====  ================================================  ========================

The SerDes budgets assume that the PHY abuts the south edge, and the
AXI4-Stream budgets that the DMA engine is reached from the north edge. Pin
positions are from the third routed pass (run lnk_top route-3).

Power grid
----------

The supply pins are VDD and VSS, each 45 vertical M7 straps 0.544 um wide
over the height of the core (y 1.07 to 218.71 um). VSS straps stand at
x = 3.08 + 10.8k um and VDD straps at x = 3.912 + 10.8k um (k = 0 to 44),
measured to the strap centre. The chip connects to them from M8.

=====  ==========================================  ============  =========
Layer  Use                                         Width (um)    Pitch (um)
=====  ==========================================  ============  =========
M1     follow-pin rails on every row               0.018         0.54
M2     follow-pin rails on every row               0.018         0.54
M5     vertical straps, also over the SRAMs        0.12          5.4
M6     horizontal straps                           0.288         5.4
M7     vertical straps, the block's supply pins    0.544         10.8
=====  ==========================================  ============  =========

The SRAMs' M4 supply pins join the M5 straps that cross them, and the
partitions' M6 supply pins join the M7 straps. The block has one voltage
domain (0.70 V nominal in the IR analysis) and no power switch.

Routing layers and keep-outs
----------------------------

The block routes M1 to M7. The abstract is written with every layer that
the block uses obstructed over its whole outline, so the chip can route over
the block on M8 and M9 only. On the third routed pass M7 carries 5.8 mm of
signal wire beside the supply straps (run lnk_top route-3).

The block asks for no halo outside its die edge. Inside it, the SRAMs keep a
2 um halo from the power grid and the tap cells, the south strip (6 um) is
kept for the tx_clk tree and the SerDes wires, and the channels between the
partitions are 11.61 um wide. These matter only when the block is changed.

Clocks
------

Each clock enters at one pin. Insertion is measured from the clock pin to
every register of both levels, with the SDC's driving cell (BUFx4) at the
pin, by flat timing of the final netlists and parasitics (``make
clock-report``). The chip's clock driver replaces that cell, and its own
delay adds.

============  =====================  ============  ===============  ==============  ===============
Clock         Pin (um)               Period (ps)   Insertion slow,  Skew slow,      Limit,
                                     func/shift    fast (ps)        fast (ps)       insertion/skew
============  =====================  ============  ===============  ==============  ===============
core_clk      north, x 241.98        941/10,000    518.0, 361.4     171.4, 144.9    600/100
rx_clk0       south, x 131.68        2,560/10,000  180.7, 107.9     13.3, 9.8       350/80
rx_clk1       south, x 199.93        2,560/10,000  180.8, 108.0     13.3, 9.8       350/80
rx_clk2       south, x 268.19        2,560/10,000  180.7, 107.9     13.3, 9.8       350/80
rx_clk3       south, x 336.44        2,560/10,000  181.1, 108.3     13.2, 9.8       350/80
tx_clk        south, x 237.37        2,560/10,000  249.9, 176.0     49.0, 42.1      600/100
ring_clk      west, y 104.03         10,000        402.8, 295.6     50.4, 84.5      600/100
============  =====================  ============  ===============  ==============  ===============

core_clk feeds six regional gates near its pin and an ungated branch. The
skew miss on core_clk comes from the transmit region's tail (region skew
126.5 ps) and from lane 3's partition, whose trunk arrives about 100 ps
after lane 0's once routed (Chaffinch-LNK plan, Core clock trunk). ring_clk
meets its skew limit on this build (route-6 eco3: 169.4 ps). These figures
join the top's and the partition's wires at each partition pin.

======================  ======  ===============  ==============  =================
core_clk region         Sinks   Insertion slow,  Skew slow,      Gate clock pin
                                fast (ps)        fast (ps)       slow, fast (ps)
======================  ======  ===============  ==============  =================
u_lane0 (gate_lane0)    694     472.9, 282.2     11.8, 10.5      35.4, 23.2
u_lane1 (gate_lane1)    694     465.9, 268.1     11.9, 10.6      34.1, 22.0
u_lane2 (gate_lane2)    694     455.0, 265.9     11.8, 10.6      32.7, 20.8
u_lane3 (gate_lane3)    694     498.5, 325.7     11.9, 10.6      31.1, 19.3
VL buffer (gate_vlbuf)  8,430   439.0, 298.5     42.8, 39.2      66.1, 54.2
transmit (gate_txrp)    3,210   518.0, 361.4     126.5, 108.1    70.1, 58.2
ungated                 220     433.6, 295.0     87.0, 78.5      \-
======================  ======  ===============  ==============  =================

The port budgets below count from the mean clock arrival at each port's own
registers. At the top's ports that mean is 385.8 ps (slow), 302.4 ps
(typical) and 255.4 ps (fast) for core_clk, and 331.0, 246.3 and 199.5 ps
for ring_clk (the sign-off command's clocks check on the clean build).
The core_clk port registers lie within 34.1, 29.7 and 27.3 ps of their
mean, inside the 47.05 ps that the sign-off allows (route-3: 84.9 ps).
The SerDes registers stand inside the partitions, so the top's SDC names no
register for the SerDes ports and their delays count from the clock edge at
the pin. The partition's own SDC holds its SerDes registers to the same
1,020 ps from their mean arrival.

In the shift mode every clock runs at 10 ns through the same trees, and the
regional gates are held open. The clock report on the shift-mode sessions
of the same flat timing (``scripts/phys_verdict.py clock-report`` on
``build/checks/flat-timing/shift_slow`` and ``shift_fast``, run by hand on
the clean build) gives the functional figures to 0.1 ps:

============  ======================================  ======================================
Clock         Insertion slow, fast (ps), shift        Skew slow, fast (ps), shift
============  ======================================  ======================================
core_clk      518.0, 361.4                            171.4, 144.9
rx_clk0..3    180.7 to 181.1, 107.9 to 108.3          13.2 to 13.3, 9.8
tx_clk        249.9, 176.0                            49.0, 42.1
ring_clk      402.8, 295.6                            50.4, 84.5
============  ======================================  ======================================

Port budgets
------------

The clocks are asynchronous to each other. The table holds the functional
mode, in ps, and the shift mode keeps the same delays at the 10 ns period.

===========================================  ==========  =========  ==========  ========
Ports                                        Clock       Input      Output      Load
                                                         max/min    max/min     (fF)
===========================================  ==========  =========  ==========  ========
serdes_rxN_data[65:0]                        rx_clkN     1,020/0    \-          \-
serdes_txN_data[65:0]                        tx_clk      \-         1,020/0     2 (4 in
                                                                                shift)
s_axis_tdata, s_axis_tdest, s_axis_tlast,    core_clk    470/0      \-          \-
s_axis_tvalid, m_axis_tready
s_axis_tready, m_axis_tdata, m_axis_tdest,   core_clk    \-         470/0       6
m_axis_tlast, m_axis_tuser, m_axis_tvalid
ring_in_data, ring_in_valid                  ring_clk    4,500/0    \-          \-
ring_out_data, ring_out_valid                ring_clk    \-         4,500/0     4
scan_in[N], scan_out[N] (shift mode only)    chain N's   4,000/0    4,000/0     4
===========================================  ==========  =========  ==========  ========

Every input is driven by a BUFx4_ASAP7_75t_R in the SDC. The resets carry no
port budget. Each ends on reset synchronizers, and a ``set_max_delay`` of
941 ps without a hold check bounds its wire to them. ``scan_en`` and
``test_mode`` are constants of a mode (0 in func, 1 in shift). The
uncertainty is 30 ps (core_clk), 60 ps (rx and tx clocks) and 200 ps
(ring_clk) for setup and 10 ps for hold, with a 5% derate and 10% on the
SRAMs.

Resets
------

The four resets are asynchronous and active low. Each must be held for at
least 100 ns while the clocks of its domains run, because every flop has a
synchronous reset behind a two-stage synchronizer in each domain that uses
it. Every clock must run at its rated frequency while core_rst_n is held,
and rx_clkN, tx_clk and ring_clk each while its own reset is held. A lane's
recovered clock must also keep running while the lane has no signal. ring_clk
may stop while no reset is applied. No order is needed between the resets,
and each may be applied alone, also in traffic. The specification
(Chaffinch-LNK interface, Resets) gives the reasons, what each reset clears
and from which edge the ports are served again. The testbench's resets run
applies each alone and all together at the 100 ns minimum.

============  ===================================  ==========================================
Reset         Domains                              Note
============  ===================================  ==========================================
core_rst_n    core_clk, top and partitions, and    opens every regional gate; its longest
              through synchronizers rx_clk0 to     sequence is 5 core_clk edges (50 ns at
              rx_clk3 (deskew write sides),        the 10 ns shift clock)
              tx_clk (transmit FIFO read sides)
              and ring_clk (the top ring node's
              toggles)
rx_rstN_n     rx_clkN of lane N, and lane N's      lane N loses lock, an active lane retrains
              core_clk through the deskew drain
              handshake
tx_rst_n      tx_clk of all four lanes, and        the lanes send unscrambled SKIP blocks
              core_clk through synchronizers       while it is low, which the partner
              (tx_space and the transmit           deletes on every lane
              restripe)
ring_rst_n    ring_clk, all five ring nodes        ring accesses are served from the third
                                                   ring_clk edge after its release
============  ===================================  ==========================================

Register ring
-------------

The ring passes through five nodes in this order: the top (node 0) and then
lanes 0 to 3 (nodes 1 to 4). Each node adds one ring_clk register stage, so
an access returns on ``ring_out_data`` 5 ring_clk cycles after it entered on
``ring_in_data``. The ring master addresses node N with hop count N. The
word format and the registers are in the specification (Chaffinch-LNK
interface, Register ring).

Scan
----

The block has eight scan chains, each in one clock domain, between
``scan_in[N]`` on the west edge and ``scan_out[N]`` on the east edge. Every
chain is non-inverting. The lengths are those traced and shifted through the
final netlists of both levels (``make scan-shift``, record clean build).
The two core_clk chains are split so that both are equally long.

=====  ==========  ===========================================  ======  ====================
Chain  Clock       Flops, in shift order                        Flops   Load at 100 MHz (us)
=====  ==========  ===========================================  ======  ====================
0..3   rx_clkN     lane N's receive front end and deskew        2,252   22.5
                   storage                                      each
4      tx_clk      transmit back ends of lanes 0 to 3           696     7.0
5      ring_clk    ring nodes of lanes 0 to 3, then the top's   804     8.0
6      core_clk    core side of lanes 0 to 3, then the top's    7,304   73.0
                   flops leaf by leaf
7      core_clk    the rest of the top's flops, leaf by leaf    7,304   73.0
=====  ==========  ===========================================  ======  ====================

To shift, ``scan_en`` and ``test_mode`` are held at 1, which opens every
regional gate, every clock runs at 100 MHz, and the four resets are held
inactive (high). The shift simulation drives ``scan_in[N]`` and samples
``scan_out[N]`` on the falling edge of chain N's clock, which meets the 4 ns
budgets above. Chains 6 and 7 set the load time. The reset synchronizers are not
on any chain. Of the test modes only shift has constraints, and capture has
no SDC of its own.

The release build shifts every chain in simulation, and its shift-mode
timing meets hold at every corner (+2.1 ps at the fast corner, ``make
flat-timing``, record clean build); its shift-mode setup passes with
503.7 ps to spare at the slow corner.

IR drop
-------

The specification's 3% static drop per rail is divided between the block's
two levels, whose drops add for a cell inside a partition.

============  =========  ============================  =====================================
Level         Share      Measured from                 Measured
============  =========  ============================  =====================================
lnk_top       2%         the top's M7 straps           0.875% (6.12 mV) (est.), clean
                                                       build
lnk_lane      1%         the partition's M6 pins       0.297% (2.08 mV) (est.), clean build
============  =========  ============================  =====================================

Both analyses hold the supply ideal at the level's pins, so the block spends
the whole 3% inside its own outline. The chip must therefore deliver VDD and
VSS at the M7 straps with its own drop counted in the chip's budget, not in
the block's. The drops are estimates because the SRAMs are taken at 2.0 mW
each and the partitions at the power of their Liberty views. The block's
power in the sign-off's workload was 152.7 mW (est.), about 218 mA at 0.70 V
(clean build; 105.2 mW of it in the macros, the SRAMs and the four
partitions).

Views
-----

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/lnk_top`` and ``build/handoff/lnk_lane``. The chip needs
the top's set only, whose GDS already holds the partitions. The target never
runs the flow. A missing final database stops it, and ``make lane-final
top-final`` builds them. ``HANDOFF_RUN`` names the run in both manifests and
``lnk_top_HANDOFF_RUN`` or ``lnk_lane_HANDOFF_RUN`` in one, for example
``make handoff HANDOFF_RUN=release``. The top's Liberty views and LEF alone
come from ``make top-views``.

===========================  ==============================================================
File                         Contents
===========================  ==============================================================
LEVEL.gds                    the layout, with the kit's cells and the partitions' own GDS;
                             the SRAM cells are empty, since the kit has no SRAM layout
LEVEL.lef                    abstract, every used layer obstructed over the outline
LEVEL_slow.lib,              timing views at SS, TT and FF, one corner a session, from the
LEVEL_typical.lib,           extracted parasitics and built trees, with no driving cell on
LEVEL_fast.lib               the inputs
LEVEL.v                      netlist without fill, tap and decap cells
LEVEL.physical.v             netlist with every cell and the supply connections
LEVEL_slow.spef,             parasitics of each corner; the kit has one set of extraction
LEVEL_typical.spef,          rules, so the three files are equal
LEVEL_fast.spef
LEVEL.func.sdc,              each mode's constraints as the flow reads them on the final
LEVEL.shift.sdc              database, written out plain
MANIFEST.txt                 each file's size, SHA-256 and source, the run and the commit
===========================  ==============================================================

In the written SDC each port delay names the register whose clock arrival is
nearest its clock's mean (``-reference_pin``), chosen on the final database
at the slow and fast corners, wherever the level holds registers of that
clock. The file reads with the level's netlist (``LEVEL.v``) and needs none
of the sign-off command's procedures. The top's timing views contain the
partitions and SRAMs through their own views of the same corner, and the
SRAM has only a typical model, so the top's slow and fast views are
estimates on that model.
