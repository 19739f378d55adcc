Simulation checks
=================

Two simulation checks run beside the sign-off command. The scan shift check
proves that every scan chain of the final netlists shifts, and the four-state
check proves that no control output of ``lnk_top`` is unknown after reset.
Both run in Icarus Verilog. ``make sim-checks`` runs both, and each target
prints one line per measured item and ends on ``NAME: PASS`` or
``NAME: FAIL``.

Scan shift
----------

The chains are first traced in the netlist. Each chain starts at
``scan_in[N]`` and follows the SI pin and the QN output of every scan flop,
through buffers, inverters and partition boundaries, until it reaches a
``scan_out`` port. The trace gives the chain's length, its polarity and the
clock of its flops, which is followed back through buffers and clock gates to
a port. A trace fails when a net leads to more than one scan input or
``scan_out`` port, to none, or back to a flop already on the chain, when a net
on the chain has more than one driver, and when a chain's flops are not all on
the clock that the interface specification (Ports of lnk_top, Ports of
lnk_lane) gives the chain.

The netlist is then simulated with the ASAP7 cell models of the platform.
Every clock runs at the period of the level's shift constraints, ``scan_en``
and ``test_mode`` are high, the active-low resets are high and every other
input is low. Each ``scan_in`` is driven on the falling edge of its chain's
clock, and each ``scan_out`` is sampled on the same edge. A chain passes when
its output repeats the driven bits after exactly as many rising edges as the
trace counted flops, with the traced polarity, and is never unknown after
that. The driven bits come in runs of 1 to 16 equal bits in a seeded random
order, and the run lasts for the longest chain plus 200 edges. When a chain
fails, the first flop that still holds an unknown value is reported.

The kit provides models for the RVT cells only. The simulation copy of each
netlist therefore names the RVT cell in place of the LVT or SLVT cell of the
same function. The models have no delays, and a clock tree of buffers would
then race the scan data that leaves the flops. To avoid this, every flop of
the simulation copy is wrapped so that its output changes 50 ps after the
clock edge. Clock gates and combinational cells are not delayed.

=====================  ==============================  ==========================================
Make variable          Default                         Use
=====================  ==============================  ==========================================
``SCAN_LANE_NETLIST``  ``build/lnk_lane/final.v``      partition netlist, also used by the top
``SCAN_TOP_NETLIST``   ``build/lnk_top/final.v``       top netlist
``SCAN_LANE_CLOCKS``   chain=clock pairs               expected clock of each partition chain
``SCAN_TOP_CLOCKS``    chain=clock pairs               expected clock of each top chain
=====================  ==============================  ==========================================

The partition is checked by ``make scan-shift-lane`` and the top, with the
partition's netlist for its four instances, by ``make scan-shift-top``.
Outputs are written to ``build/checks/sim_checks/scan_shift``, where
``chains.txt`` lists the flops of every chain in shift order.

Four-state reset
----------------

The RTL files of ``design.json`` are simulated with the clock gate and SRAM
models of ``tb/models``. Every clock runs at the period of the top's
functional constraints, each from its own phase. After 20 ns with an unknown
state, every reset is applied at once for the specification's minimum length
(``RESET_MINIMUM_NS``, 100 ns, from the interface specification, Resets) and
released. The inputs stay idle (``s_axis_tvalid`` and ``ring_in_valid`` low,
``m_axis_tready`` high, SerDes words, data, ``scan_en`` and ``test_mode`` at
0). Each held output is sampled on every falling edge of its clock, from the
third rising edge after the release, which is the edge from which the
specification serves the ports, for 2,000 ns. One unknown (X or Z) bit in any
sample fails the check.

=========================  ==========  ====  ===================================================
Output                     Clock       Held  Reason
=========================  ==========  ====  ===================================================
``s_axis_tready``          core_clk    yes   host handshake
``m_axis_tvalid``          core_clk    yes   host handshake
``m_axis_tlast``           core_clk    yes   one-bit frame control
``m_axis_tuser[0]``        core_clk    yes   one-bit frame control
``ring_out_valid``         ring_clk    yes   ring handshake
``serdes_txN_data``        tx_clk      yes   the partner needs known headers to keep block lock
``m_axis_tdata``           core_clk    no    data, qualified by ``m_axis_tvalid``
``m_axis_tdest``           core_clk    no    qualified by ``m_axis_tvalid``
``ring_out_data``          ring_clk    no    data, qualified by ``ring_out_valid``
``scan_out``               shift       no    scan data, observed only in the shift mode
=========================  ==========  ====  ===================================================

Failing cases
-------------

Each check is run on inputs that must fail, kept in ``tests/cases``.
``make sim-checks-selftest`` runs them and fails if any case passes or fails
for another reason.

=======================================  ============  ===========================================
Case                                     Check         Expected result
=======================================  ============  ===========================================
``scan_case.v``                          scan shift    pass, two chains of 3 and 2 flops
``scan_case_fork.patch``                 scan shift    fail, a net feeds two scan inputs
``scan_case_gate_closed.patch``          scan shift    fail, the gated chain never shifts
``scan_case_port_alias.patch``           scan shift    fail, two drivers on one ``scan_out``
``four_state_count_reset.patch``         four-state    fail, ``m_axis_tvalid`` unknown
=======================================  ============  ===========================================

Limits of the checks
--------------------

The shift simulation has no cell or wire delays, so it proves connection,
order, polarity and clocking of the chains, but not their hold timing, which
is left to static timing in the shift mode. Capture and the functional data
path of the flops are not exercised. The four-state check drives idle inputs
only. Icarus spends about 6 minutes of elaboration on the constant functions
that build the CRC-32 masks, so the four-state check and its failing case
each take that long. The top's shift simulation takes about 35 minutes of
CPU time, which is set by the 10,945 flops of chain 7.
