Rebuild from committed files and a fourth ECO round by clock layers
====================================================================

The build folder was empty at the start of this run, so both levels were
built again from the committed files (flow of commit 5b700c6, the same
inputs as commit d03ee88), on 15 cores with the pinned thread counts. This
record gives how far the rebuild matches the layout that the third and
fourth ECO rounds record signed off, the probes of core_clk port skew and
clock-path slew on the rebuilt databases, and a fourth ECO round written from
them (``flow/lnk_top.eco4.tcl``), whose run had not ended when this record
was written.

The partition
-------------

``make lane-final lane-views`` (01:51 to 02:31 UTC) wrote a GDS with the same
SHA-256 (f944f439...) as before, and ``signoff run signoff/lnk_lane.toml -j 6
--release`` on it gives:

.. code-block:: text

   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

with setup +39.2 ps and hold +12.0 ps, as before. The partition rebuilds to
the same bytes.

The top
-------

``make top-final`` ran from 02:33 UTC: synthesis gave 81,011 cells, as
before, and the stages ended at the times below. The layout is not the same
as the one signed off before; the stage figures (the flow's own) differ from
the step where they were first compared:

=========================  ===========================  ===========================
Stage                      this rebuild                 recorded (flow of d03ee88)
=========================  ===========================  ===========================
global route, round two    -4.1 ps (2 endpoints)        -3.5 ps (1)
detailed route             0 violations, 39 min         0 violations, 41 min
ECO, routed before edits   -62.2 ps (234)               -56.6 ps (281)
ECO detailed route         clean on attempt 2 of 3      clean on attempt 3 of 3
ECO, after                 -80.6 ps (207)               -77.7 ps (217)
threshold swap             +7.5 ps                      +8.9 ps
second round               +7.6 ps, hold +10.00 ps      -16.3 ps, hold +10.28 ps
third round                +8.1 ps, hold +9.96 ps       +9.1 ps, hold +10.36 ps
=========================  ===========================  ===========================

The stages before global route were not compared (their figures were not
kept). Where the divergence begins and why (a thread count that does not
repeat, or an input that differs) was not traced. The third round on the
rebuilt layout found one tree repeater (on
``clknet_5_30_0_gate_vlbuf.gated_clk`` at the same point), two signal slew
repeaters and no failing setup path, where it had resized four weak drivers
before.

The third round's weak-driver rule asks the timer for paths with
``-slack_max 10e-12``, which the timer reads in its own unit (ps): a probe
returned no path for a limit of 40e-12 where one had 35.0 ps of slack. The
rule therefore takes the failing paths only, not those under 10 ps as its
comment said; the comment now says so (the logic is unchanged).

Probes of the rebuilt layout
----------------------------

Probe sessions (not committed) read the rebuilt databases with the flow's
own extractions.

Port registers, second round's database (``13_eco2``, its extraction): 429
core_clk port registers, mean 377.7 ps, latest +52.7 ps. The host receive
registers below ``clknet_5_30_0_gate_vlbuf.gated_clk`` have their worst setup
path from the ``m_axis_tready`` input, whose budget counts from the port
registers' mean (470 ps external delay): ``m_axis_tdata[33]`` 13.0 ps of
slack, through ``input2`` (BUFx4), ``place24941`` (BUFx3, LVT), a NOR2x2,
two BUFx6f, ``place21754`` (BUFx3, fanout 10), ``_083582_`` (AOI211x1, RVT,
64.9 ps and 104 ps of output slew), ``place19150`` (BUFx3, LVT), an AO21x1
and an AND2x2. So the host receive registers cannot come earlier without that
path becoming faster; their own launch registers are not the limit.

Clock-path slew, global route estimate (``9_global_route``): 151 core_clk
tree pin edges over 70 ps on 19 nets; every one of them is a tree net that
drives buffers, gates or partition pins (none is a leaf net), with wire
delays of 20 to 140 ps from the driver to the latest load.

Clock layers. A probe on the partition's routed database showed that the
global router's clock layer range (``set_routing_layers -clock``) applies to
tree nets that drive no register: a net driving tree buffers, made anew with
a range of M5 to M6, took M5 and M6 guides, while a leaf net kept M1 to M3;
a net whose wire was only removed, or whose driver was disconnected and
connected again, kept its old guides in the incremental router.

Fourth round
------------

``flow/lnk_top.eco4.tcl`` adds no cell. It makes chosen core_clk tree nets
anew (same name, signal type and non-default rule), so that the round's
global route gives them M6 and M7, whose resistance in the platform's layer
figures is about 0.6 times that of M4 and M5. Candidates are the tree nets
with more than 10 ps of wire on the clock path of a port register more than
35 ps after the mean, then every core_clk tree net with a load over 70 ps.
Each is assumed to bring the registers below it 0.4 times its wire delay
earlier, and is taken only where that keeps 15 ps of setup slack at every
register below (the worst path into each, its start's own shift counted),
no hold slack under zero on the paths that they start to registers that do
not move with them, no register earlier than the top's earliest, and no port
register more than 40 ps before the mean. A port net short only of setup
first has the worst paths into its short registers given SLVT twins, up to
three times.

A dry run of its choices on the third round's database and extraction (the
probe, not the stage) read:

.. code-block:: text

   eco: 429 core_clk port registers, clock arrival mean 378.2 ps, latest +57.2 ps
   eco: tree net net_clkrep3_tree_0 (port, wire 15.2 ps, 69 registers below, 6.1 ps earlier:
        setup slack 13.0, ...): 7 cells to SLVT on the paths into 1 registers
   eco: tree net net_clkrep3_tree_0 (port, ... setup slack 23.7, hold slack 8.6, ...): taken
   eco: tree net clknet_5_30_0_gate_vlbuf.gated_clk (port, wire 11.9 ps, ... setup slack 18.9,
        hold slack 3.9, ...): taken
   slew nets taken: clknet_rep_1, clknet_rep_0, clknet_7_51__leaf, clknet_7_95__leaf,
        clknet_7_54__leaf, clknet_2_3_0_core_clk_ungated (up to 107.9 ps of slew)
   slew nets left for hold or setup: clknet_7_122__leaf, clknet_5_31_0, clknet_1_1_1_core_clk_ungated,
        clknet_7_123__leaf, clknet_7_127__leaf, clknet_5_8_0_gate_txrp, clknet_5_9_0_gate_txrp, ...

The seven SLVT twins on the ``m_axis_tready`` path raised its slack from
13.0 to 23.7 ps in that session's timing. By the assumed share, the host
receive registers would come about 11 ps earlier (about +46 ps after the
mean in the flow's reading, which read 7 ps above sign-off's before); how
many slew edges the taken nets clear is not estimated. The dry run stopped
on a name lookup at a partition pin, which the stage's script now handles.
The stage (``make top-final``, 15_eco4 then finish) was started at 07:09 UTC
with this script, as the commit that adds this record holds it; its result was not read when
this record was written, and neither a sign-off run nor the project's own
checks were made on it.

What stays open
---------------

- The top is not signed off. The last layout that finished and was signed
  off is the third round's of flow d03ee88 (record third and fourth ECO
  rounds), whose build is gone; the rebuilt layout differs from it.
- Port skew and clock-path slew wait for the fourth round's result, a
  sign-off run and the project's clock-slew check on it.
- Why the top does not rebuild to the same layout was not traced.
- The finish stage of the first ``make top-final`` stopped (ORD-0007):
  ``flow/lnk_top.eco4.tcl`` was added while that make ran, so the stage's
  recipe named 15_eco4 where its prerequisite, read at the start, was
  14_eco3. The second make ran the fourth round first.
