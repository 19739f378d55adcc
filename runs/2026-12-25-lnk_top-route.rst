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
first passes left 25,187, 3,456 and about 2,000 violations, taking about
50, 60 and 40 minutes beside the partition's runs.

Not run: the top's fill, extraction and GDS, its sign-off and the project's
own checks on it, unless a later record says so. The first attempt at this
stage stopped at the end of its clock tree step on a report command
(``invalid command name "_count"`` in ``report_check_types``) and lost its
database; the command was taken out of the stage and the stage run again.
