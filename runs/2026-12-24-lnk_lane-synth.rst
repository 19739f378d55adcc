lnk_lane synthesis and the SLVT share
=====================================

The first synthesis of the partition let ABC map to all three threshold
flavours, with LVT first so that flops and ties are LVT. It gave 16,462
cells and 2,199 um2, of which 4,953 cells (30%) were SLVT:

.. code-block:: text

      16462  2.2E+03 cells
       3440 L
       8069 R
       4953 SL

That is over the 25% SLVT limit before any placement repair. Most of the
partition is storage and short logic with slack at 941 ps, so ABC chose SLVT
where it gains nothing. The flow now bars SLVT in ABC (``SYNTH_DONT_USE`` in
the level's settings) and keeps the SLVT libraries loaded in OpenROAD, where
``repair_timing`` can still swap a critical cell to SLVT.

=====================  =========  =========
Figure                 Before     After
=====================  =========  =========
cells                  16,462     16,464
area (um2)             2,199      2,199
SLVT cells             4,953      0
=====================  =========  =========

The RTL grew later in the session. Its current synthesis has 17,248 cells
and 2,363 um2 with no SLVT, and the placed partition still has none, since
placement met setup without repair. Timing of the SLVT-free netlist is in
the placement record of the same date.
