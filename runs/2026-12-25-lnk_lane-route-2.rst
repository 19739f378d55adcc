lnk_lane second routed pass
===========================

The partition was built again from synthesis to GDS on the RTL of commit
8985fd5 (the deskew change for the credit return) with the fixes of the first
pass: port buffers, renamed scan_out nets, hold repair from scan_in, freer M2
and M3 in global routing, and its crossings listed in signoff/lnk_lane.toml.
The flow took 69 minutes on four threads while the top was routed beside it,
and sign-off (``signoff run signoff/lnk_lane.toml --record``) 30 minutes on
four cores. ``runs/lnk_lane_routed.png`` is the picture of its GDS.

Global routing now loaded M4 and M5 to 23 and 24% (17 and 13% before) and
detailed routing needed seven passes again (5,497, 847, 587, 16, 1, 1 and 0
violations).

.. code-block:: text

   final: setup by clock
   clock            wns_ps       tns_ps  failing
   core_clk           75.5          0.0        0
   ring_clk          730.3          0.0        0
   rx_clk            118.4          0.0        0
   tx_clk            313.6          0.0        0
   SIGNOFF FAIL lnk_lane (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim

=============================  ===============  ===============
Sign-off figure                First pass       Second pass
=============================  ===============  ===============
setup slack (ns)               +0.076           +0.076
hold slack (ns)                -0.035 (shift)   +0.006
cell area (um2)                2,743            2,819
utilization                    63.7%            65.5%
wire length (um)               105,670          107,013
power, workload (mW)           4.95             4.97
static IR drop                 \-               0.25%
clock latency, skew (ps)       \-               161, 14
clock-pin slew (ps)            \-               36.9
checks passed                  19               22
=============================  ===============  ===============

Structure, crossings, electrical and slack now pass. What fails is the
testbench alone. The ring run counts two PRBS word errors for one injected
bit error, which the specification's checker gives when the spoilt
predictions fall in the next word, and the run expects one. Coverage and
mutants do not start while a run fails. The gate-level runs fail on the
bench's reset check, which samples m_axis_tvalid at 1.61 ns, before the reset
has acted on a random start state. All four are bench faults and stand in
signoff/pending.

The utilization of 65.5% is over the 60% of the specification. The outline was
derived from the first scan netlist at 60%, and the clock trees, port buffers
and hold buffers added 7% of cell area since. The outline is to be derived
again at RTL freeze. Not run on this layout: the project's own checks, which
need the top's final views as well.

Sign-off after the bench fixes
------------------------------

With the bench of commit 35f1838 the same layout was signed off again
(``signoff run signoff/lnk_lane.toml --record``, 38 minutes on three cores):

.. code-block:: text

   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      12 of 12 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN lnk_lane (not signed off): 25 passed; open: mutants

Coverage reached 100% of lines and of branches, and 19 of 20 control mutants
were caught. The only open item is the all-modules mutant draw, whose
survivors change only what the top never shows, and stands in
signoff/pending. Slack at each mode and corner, in ns:

========  ==============  ==============  ==============
Mode      SS setup, hold  TT setup, hold  FF setup, hold
========  ==============  ==============  ==============
func      +0.076, +0.039  +0.168, +0.023  +0.194, +0.012
shift     +0.118, +0.036  +0.168, +0.017  +0.194, +0.006
========  ==============  ==============  ==============
