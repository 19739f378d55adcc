lnk_top early sign-off
======================

The top's constraints were first held to its limits on the synthesized
netlist (``signoff run signoff/lnk_top.toml --early build/lnk_top/1_synth.v``)
and then on the stitched global placement.

The first run stopped before any check, because the partition had views only
for the slow and fast corners:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 0 s
           error run: a macro's lib has no entry for TT, typical or typical

The abstract stage now also writes ``lnk_lane_typical.lib``, and the top's
configuration names it. The next run showed the faults that the partition
had shown earlier:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 7 inputs have no set_input_delay: scan_in[0], ...
   FAIL  sdc          25 of 28 items passed
           fail input_delay/shift: m_axis_tready, s_axis_tdata[0], ... no [[timing.port]] gives input_ns
           fail load/shift: serdes_tx0_data[0], ...: 2 fF (above 0 and at least 4)

Cause and fix
-------------

The scan ports now carry their chain clock's delays in both modes and are cut
in the functional mode, as in the partition. The locked port budgets hold in
the functional mode only, so the top's configuration repeats them for the
shift mode, and gives the scan ports their 4,000 ps. The locked ``*`` entry
asks at least 4 fF on every port in the shift mode, while the SerDes outputs
carry 2 fF in the functional mode, so each mode's constraints set the SerDes
load before the shared file is read.

On the netlist one exception still matched nothing (the false path from
``scan_in``), because the top's own chain 7 is only stitched after global
placement. On the placed database every exception matches.

Results
-------

=============  ==============  ==============  ==================
Check          netlist, first  netlist, fixed  global placement
=============  ==============  ==============  ==================
constrained    17 of 19        19 of 19        19 of 19
exceptions     2 of 3          2 of 3          3 of 3
sdc            25 of 28        28 of 28        28 of 28
verdict        FAIL            FAIL            PARTIAL
=============  ==============  ==============  ==================

The run on the placed database took 3 minutes 45 seconds for 53,150 timed
endpoints. The partition's views come from its detailed placement with ideal
clocks, so paths into and out of the partitions rest on that abstract and are
estimates.
