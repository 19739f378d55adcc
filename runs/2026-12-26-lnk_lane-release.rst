lnk_lane sign-off with the release bars
=======================================

``signoff run signoff/lnk_lane.toml --release -j3`` (signoff 1.6d) ran on
the partition's signed-off build (record lnk_lane resign: RTL 119464a, the
partition's routed database after its ECO), with a folder of its own
(``--out``) so that build/signoff/lnk_lane, which the top's levels check
reads, was left alone. It took 2,508 s, beside the top's sixth routed pass.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  crossings    11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       28 of 28 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  bench        15 of 15 items passed
   PASS  rtl          5 of 5 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal the recorded ones (setup +62.8 ps, hold +11.5 ps, 17,818
cells after synthesis, 2,821 um2 of cells, 4.99 mW). The not-applicable
checks are the same as in the plain run: nothing is frozen, the partition
holds no macro, the kit has no antenna rules, no rebuilt view and no fault
is listed, and the partition has no hardened block of its own.
