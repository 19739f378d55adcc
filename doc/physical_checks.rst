Physical checks
===============

``make phys-checks`` measures the physical targets that the ``signoff``
command does not judge: timing flat across the two levels, the clock trees
per region, clock-path slew against the SDC's own limit, the share of gated
core_clk flops, the share of SLVT cells, and the partition's utilization and
channels. It runs on the final views of both levels and belongs to the
project's own sign-off scripts.

Checks
------

Every check prints one line per measured item, marked ``pass``, ``FAIL`` or
``info`` (printed but not judged), then a last line ``NAME: PASS`` or
``NAME: FAIL``. It exits non-zero on FAIL and on any input that is missing
or cannot be read. Its report is written to ``build/checks/NAME/``.

======================  ==========================================  ==================================
Target                  Measures                                    Limit (specification, Targets)
======================  ==========================================  ==================================
``flat-timing``         setup and hold WNS and TNS per capture      no negative slack
                        clock, modes func and shift, corners
                        slow, typical and fast
``clock-report``        insertion and skew per clock and region,    core_clk 600 ps and 100 ps, gate
                        each regional gate's clock pin, slow        pin 150 ps; rx clocks 350 ps and
                        corner judged and fast printed beside it    80 ps; tx and ring 600 ps and
                                                                    100 ps
``clock-slew``          slew at every pin of every clock tree,      the SDC's ``set_max_transition
                        each mode and corner                        -clock_path`` (70 ps), and 60 ps
                                                                    at the typical corner
``gated-share``         core_clk flops behind a regional gate,      at least 95%
                        top and all partitions
``slvt-share``          SLVT cells among standard cells, top plus   at most 25%
                        each partition instance
``floorplan-figures``   partition utilization and the channels      60%, failing beyond 5 points
                        between partitions in the top               either way; channels 12 um
======================  ==========================================  ==================================

The limits stand once, at the top of ``scripts/phys_checks.mk``. The
SDC's slew limit is the exception, because it is read from the SDC of each
mode. The plan (Core clock trunk) derives it from the 60 ps at the typical
corner.

Inputs
------

The checks take their inputs from make variables, which default to the
final views. Any of them can be set on the command line.

==============================  ==========================================
Variable                        Default
==============================  ==========================================
``PHYS_TOP_ODB``                ``build/lnk_top/final.odb``
``PHYS_PARTITION_ODB``          ``build/lnk_lane/final.odb``
``PHYS_TOP_NETLIST``            ``build/lnk_top/final.v``
``PHYS_PARTITION_NETLIST``      ``build/lnk_lane/final.v``
``PHYS_TOP_SPEF_slow``, _fast   ``build/lnk_top/final_slow.spef``, fast
``PHYS_PARTITION_SPEF_slow``,   ``build/lnk_lane/final_slow.spef``, fast
_fast
``PHYS_SDC_func``, _shift       ``constraints/lnk_top.func.sdc``, shift
``PHYS_THREADS``                2
``PHYS_OUT``                    ``build/checks``
==============================  ==========================================

A layout input can also be a DEF or a netlist. The LEFs are then read from
the kit and from ``PHYS_MACRO_LEFS``.

Flat timing
-----------

Each mode and corner is timed in an ``sta`` session of its own with one
corner loaded. The session reads both netlists (the partition module once),
links ``lnk_top``, and reads the top's SPEF and the partition's SPEF once
for each ``lnk_lane`` instance with ``read_spef -path``. Units are set to ps
and fF before the SDC is read. ``clock_tree_built`` is set, so the SDC's
port budgets take the mean arrival of the built tree. The top's SPEF is read
again after the SDC, because a load set after the parasitics is timed
wrongly until they are read again. All clocks are propagated.

A net that crosses a partition pin is two networks in those files: the
top's wires, which end at the pin, and the partition's, which end at its
port. The timer keeps one network for each net at the top of the
hierarchy, so whichever file is read last wins, and the other half is lost.
Until commit 8bfdc21 the session kept the top's half: the partition's
driver saw only its own wire and the top's loads saw no wire delay (on the
sixth pass, the partitions' outputs into the receive restripe read 0.00 ps
of wire at the fast corner, where the top's own view reads 49.8 ps, and
the flat hold at the fast corner read -52.6 ps on 136 endpoints).
``scripts/boundary_spef.py`` now writes one network for each such net,
both halves joined at the pin (the partition's nodes under the instance's
path, coupling capacitance grounded as ``read_spef`` does by default), and
the session reads it last. It stops on a line it does not parse, on units
or delimiters that differ between the files, on a partition pin whose port
the partition's SPEF does not list and on a top SPEF with no partition pin;
``make boundary-spef-selftest`` shows the third on the small bad case. On
the sixth pass's final files it joined 1,304 of 1,308 partition pins on
1,235 nets (4 ports have no net inside the partition) and the fast
corner's flat hold went from -52.6 ps (136 endpoints) to -18.4 ps (one
endpoint, on the top's scan path).

A sink or gate on a clock tree that gets no arrival of its clock fails the
check, because nothing it clocks is timed. ``clock-slew`` fails on such pins
too, because their clock slew cannot be measured.

The SRAM has only a typical model. It is loaded at every corner, and the
SDC gives its cells 10% derates instead of 5%, so every figure on an SRAM
path is an estimate.

The six sessions are shared with ``clock-report`` and ``clock-slew`` and
are rerun only when an input or script changes. A session takes about
13 minutes on the placed top with two threads, most of it in reading the
SDC.

Clock trees
-----------

A clock tree is walked from each clock's source port through the flat
netlist by the Liberty arcs of the cells it meets. It passes buffers,
inverters, ICG cells and any other cell with a combinational arc from the
pin, and it ends at a pin with a clock-to-output arc (a flop or memory
clock pin). A pin reached by the clock that has no arc from it is noted.
Inside the top's database, a partition instance ends the walk at its clock
pin.

Every sink belongs to the level that holds it (``top`` or a partition
instance) and to the nearest regional gate upstream, or to ``ungated``.
``clock-report`` prints insertion and skew for every sink of a clock and for
each of these regions.

==================  ==========================================================
Figure              Definition
==================  ==========================================================
insertion           late arrival of the sink's active edge, less the time of
                    the source edge that causes it (inversions counted)
skew                largest insertion less smallest insertion, over the sinks
                    of the group
gate clock pin      insertion at the CLK pin of the ICG cell of gate_lane0 to
                    gate_lane3, gate_vlbuf and gate_txrp
clock-path slew     slew of the rising and the falling edge at every leaf pin
                    of the tree (buffer, gate and logic inputs and outputs,
                    sink clock pins)
==================  ==========================================================

The insertion includes the delay of the SDC's driving cell at the clock
port, because the timer counts it into the latency. A gate is found by its
instance name (``gate_vlbuf`` or ``gate_vlbuf.u_icg``), and a missing gate
fails.

``clock-slew`` records the value of every ``set_max_transition`` that sets
a clock-path limit while the SDC of the mode is read, per clock and edge.
A mode whose SDC sets none, or a clock that it leaves without one, fails
the check, because nothing is measured there. In the typical sessions each
pin is judged against the lower of the SDC's limit and the specification's
60 ps.

Cell counts
-----------

``gated-share`` counts the flops reached from core_clk in the partition
(all of them behind the partition's core_clk pin) and in the top. A
partition's flops count as gated when its core_clk pin is behind a regional
gate. SRAMs are sinks but not flops and are left out, as are clock gates.

``slvt-share`` counts the instances whose LEF class is CORE, leaving out
fill cells (``FILLER*``, ``DECAP*``), tap cells (``TAPCELL*``) and the
classes CORE SPACER and CORE WELLTAP. Block instances (the SRAMs and the
partitions) are not standard cells. The partition's counts are added once
for each ``lnk_lane`` instance in the top. An SLVT cell is one whose name
ends in ``_ASAP7_75t_SL``.

``floorplan-figures`` divides the partition's standard-cell area (taps
included, fill left out) by its core area less the area of its block
instances. The channels are the gaps between the outlines of neighbouring
``lnk_lane`` instances in the top, taken west to east. Two neighbours that
do not overlap vertically are not in one row, which fails.

Bad cases
---------

Each check is shown to fail on a small design in ``tests/cases/phys``. It
has the six regional gates, six ungated SLVT flops, two partition instances
20 um apart, a 100 ps core_clk and a weak driver on a 400 fF root net, and
a clock-path slew limit of 60 ps. ``make NAME-selftest`` runs the check on
it and passes only when the check fails on the item below.
``make phys-checks-selftest`` runs all six.

======================  ==============================================
Selftest                Expected failing item
======================  ==============================================
flat-timing             setup, func, slow, core_clk
clock-report            gate_vlbuf clock pin
clock-slew              func, slow, core_clk clock-path slew
gated-share             core_clk flops behind a regional gate (40%)
slvt-share              SLVT share (52%)
floorplan-figures       partition utilization, channel u_lane0 to
                        u_lane1 (20 um)
======================  ==============================================

Early figures
-------------

``make phys-checks-placed`` runs every check on the detailed placement of
both levels. It writes netlists and placement-estimated SPEF under
``build/checks/placed`` first. The trees are not built there, so the clock
and timing checks fail by construction, and only the cell counts and the
floorplan figures say something about the design at that stage.
