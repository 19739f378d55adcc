Idle power check
================

The idle ratio is measured as the core_clk standard-cell power of the link
up at x4 with idle blocks only, divided by the same power under sustained
full x4 load. Both figures come from the testbench's own runs,
``+test=idle`` and ``+test=workload``, and from OpenROAD's power analysis
of the top and of the partition at the typical corner.

=======================================  ========  =====================================
Item                                     Limit     Source
=======================================  ========  =====================================
idle ratio                               20%       the plan, Idle power
core_clk flops behind a regional gate    95%       the plan, Idle power
core_clk flops with bench activity       95%       this check (see Mapping to the
                                                   netlist), for each run
=======================================  ========  =====================================

A partition's core_clk flops count as gated because its core_clk port is
driven only by its gate_laneN in the top.

Activity
--------

The testbench writes no files. A wrapper top (``tests/lnk_power_dump.sv``)
instantiates it unchanged and is built by Verilator with SAIF tracing. Each
run is made twice with the same binary and arguments. The first run gives
the measurement window from the FIGURE lines of the run (``idle_start_ns``
and ``idle_end_ns``, or ``workload_start_ns`` and ``workload_end_ns``) and
must end in BENCH PASS. The second run starts the SAIF dump at the window's
start and stops the simulation at its end. The check fails if the second
run does not print the same window start.

Verilator counts toggles from the start of the dump but counts the time
before it as low. Densities are therefore taken as toggles over the window
length, and the duty from the high time alone.

Mapping to the netlist
----------------------

Synthesis keeps each register's bit name and appends the cell type
(``u_rx.u_parser.crc[3]$_SDFFE_PN0P_``), so the RTL path of every flop is
its instance name up to the ``$``. The following objects take the bench's
activity:

=====================================  ==============================================
Object                                 SAIF net
=====================================  ==============================================
flop output (QN)                       register bit, duty inverted
ICG and SRAM outputs                   the cell's port in the RTL model
partition outputs, seen from the top   port of ``u_laneN``
input ports                            port of the level's instance
partition core_clk port                ``u_laneN.core_clk``, after gate_laneN
=====================================  ==============================================

The share of core_clk flops whose output was annotated is held to the
limit in the table above. A flop that is not reached keeps a propagated
estimate of its data rate, and the share is held high enough that such
estimates cannot move the full-load figure by more than a few percent.

The core_clk domain
-------------------

Three groups of standard cells are summed, in the top and in each of the
four partitions. SRAMs, taps and fill are not included.

==============  ===========================================================
Group           Cells
==============  ===========================================================
clock tree      buffers, inverters and ICGs in the fanout of the core_clk
                port, up to the clock pins of flops and macros
flops           ``all_registers -clock core_clk``, without ICGs and macros
logic           combinational cells that lie both in the fanout of a
                core_clk startpoint and in the fanin of a core_clk endpoint
==============  ===========================================================

Startpoints are the outputs of core_clk flops, the input ports, and the
outputs of macros that have a timing arc from a pin on the core_clk tree.
Endpoints are the data pins of core_clk flops, the output ports, and the
inputs of such macros. The fanin and fanout searches stop at registers.
Logic that only reads another domain's flops, such as the deskew read
multiplexer, counts as core_clk logic because its select comes from core_clk
flops.

Gated clocks
------------

The power engine gives every pin of a defined clock the full clock rate and
ignores any activity set on it, so the regional gates would have no effect.
The core_clk clock is therefore deleted after the cells have been sorted.
The core_clk port then takes the toggle rate of the ungated clock, and the
output of each gate (gate_lane0 to gate_lane3, gate_vlbuf and gate_txrp)
takes its own rate from the SAIF. These rates reach the flops through the
clock tree. The report lists for each gate the share of core_clk edges that
it passed in each window.

On a placed database the clock nets are not yet buffered, and one driver on
several thousand clock pins gives slews far above those of a built tree.
The engine also limits a propagated toggle rate by the slew. While the core
clock tree holds only the gates, the root and gate nets are therefore made
ideal. A database with a built tree is analysed with its own buffers.

Logic rates
-----------

The engine propagates toggle rates through the logic from the annotated
flops, and it adds the input rates of an XOR. Over the flat CRC trees this
gives dozens of toggles a cycle on a single net, which a cycle-based
activity cannot have. Every logic output whose propagated rate exceeds one
toggle a core_clk cycle is therefore held at that rate, and the propagation
is repeated until no output is left above it. The number of outputs held is
reported for each run. Glitches are not modelled, as in the bench's
activity itself.

Running
-------

``make power-checks`` builds the wrapper, makes the four runs and analyses
both levels. The inputs are make variables:

=====================  ========================================  =========================
Variable               Default                                   Note
=====================  ========================================  =========================
``POWER_TOP_ODB``      ``build/lnk_top/final.odb``
``POWER_TOP_SPEF``     ``build/lnk_top/final_typical.spef``      empty for a placed design
``POWER_LANE_ODB``     ``build/lnk_lane/final.odb``
``POWER_LANE_SPEF``    ``build/lnk_lane/final_typical.spef``     empty for a placed design
``POWER_LANE_LIB``     ``build/lnk_lane/lnk_lane_typical.lib``   links the top only
=====================  ========================================  =========================

With an empty SPEF the parasitics are estimated from placement and the
result line is marked as an estimate. A level is analysed again whenever the
content of one of its inputs changes. The check prints the power by group
for both runs, the gates' shares, the annotated share per run and the idle
ratio, and ends with ``power_checks: PASS`` or ``power_checks: FAIL``.
A missing input, a bench run that fails or a SAIF without the core_clk root
stops it with an error.

``make power-checks-selftest`` repeats the idle run with the six gate
enables forced high (``tests/cases/power_gates_open.sv``) and passes only if
the check then fails on the idle ratio. The design then leaves idle and the
bench fails, so the dump uses the window of the passing idle run.

Results
-------

The check has been run on the top's detailed placement and on the
partition after its clock tree, both with parasitics estimated from
placement. The top's core clock tree holds only the six gates there, so its
nets were ideal. The figures are therefore estimates.

==========================  ==========  ========  ========  ========
core_clk power (mW)         clock tree  flops     logic     total
==========================  ==========  ========  ========  ========
full x4 load                3.4445      7.0749    18.8160   29.3354
idle at x4                  0.0050      0.2855    0.0608    0.3514
==========================  ==========  ========  ========  ========

==========================================  ==========================
Item                                        Measured
==========================================  ==========================
idle ratio                                  1.20%
core_clk flops behind a regional gate       98.71% (13,905 of 14,087)
core_clk flops with bench activity          99.90% in both runs
logic outputs held, workload run            5,651 (top 5,291)
logic outputs held, idle run                0
==========================================  ==========================

Every gate passed no core_clk edge in the idle window and every edge in the
workload window. The 14 flops of the top that are not reached are state
registers that synthesis re-encoded (bits beyond the RTL width, such as
``u_tx.u_merge.last_vl[7]``) or gave generated names.

The selftest, with every gate held open through the idle window, gives an
idle figure of 8.4338 mW and a ratio of 28.75%, and the check fails as it
must. Before the logic rates were held, the full-load logic came out at
65.83 mW, and the selftest passed the limit.

==========================  ===================  ==================
Run                         Logic rates free     Logic rates held
==========================  ===================  ==================
full x4 load (mW)           77.7117              29.3354
idle ratio                  0.45%                1.20%
idle ratio, gates open      10.85% (not caught)  28.75% (caught)
==========================  ===================  ==================

The top's placed database has no clock buffers, so the ungated branch's
tree is missing from the idle figure. The routed databases with extracted
parasitics have not been analysed yet.

Limitations
-----------

The SRAM model has a single corner and no power data, and the SRAMs are
outside the standard-cell figure. The partitions are analysed in their own
sessions, so the wires of the top that reach a partition's pins are counted
in the top and those inside in the partition. A flop whose value Yosys
stored inverted receives the inverse duty, which changes only its state
dependent internal power. A signal that is high when the dump starts is
counted with one extra toggle, which is one in about 21,000 core_clk cycles.
