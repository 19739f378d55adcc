lnk_top size check
==================

``signoff run signoff/lnk_top.toml --only size`` was run on the top's
synthesized netlist of commit 57d1168 (78,087 cells), the netlist of the
top's first routed pass.

.. code-block:: text

   FAIL  size         1 of 2 items passed, 36 s
           fail cells: 68209 cells (at most 54000), buffers and ties aside; 36000 planned
           note: cells inside lnk_lane are not counted

The limit is one and a half times the specification's locked 36,000 cells,
which is twice the planned 18,000. The per-line frame-end and odd flags of the
eight VL buffers (4,096 flops, their write enables and a 2,048-way read
select) take about 20,000 cells and the transmit path about 23,000. The
netlist of the current RTL has 77,422 cells and was not put through this
check. The miss stands in signoff/pending.
