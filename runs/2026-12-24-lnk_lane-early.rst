lnk_lane early sign-off on the global placement
================================================

The first early run of the partition (``signoff run signoff/lnk_lane.toml
--early build/lnk_lane/6_global_place.odb``) read the stitched global
placement with the first constraints and failed three checks:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
           fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  sdc          17 of 25 items passed
           fail input_delay/func: ring_in_data[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 4.5] ns as written at SS)
           fail driver/func: core_clk, core_rst_n, lane_enable and 161 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 21 exceptions match no path in any mode: set_false_path at constraints/lnk_lane.func.sdc:12

Cause and fix
-------------

The scan ports had delays only in the shift mode. In the functional mode
``scan_out`` had a false path but no output delay, so the exception matched
no path and the port counted as unconstrained, and ``scan_in`` still reached
the SI pins, whose setup check no case analysis removes. Both now carry
their chain clock's delays in every mode, and the functional mode cuts them
with a false path from ``scan_in`` and to ``scan_out``.

The partition's locked limits give no port budgets, since those follow the
implementation. The budgets of the partition's constraints are now stated
under ``[[timing.port]]`` in its configuration: SerDes 1,020 ps, ring
4,500 ps, scan 4,000 ps, core-side inputs 350 ps (``lane_enable`` 641 ps) and
core-side outputs 600 ps, with the BUFx4 driver and 4 fF (2 fF on
``serdes_tx_data``).

A first version gave ``lane_enable`` only a ``set_max_delay`` from the port.
The port then had no arrival, and check_setup counted the synchronizer's D
pin as an unconstrained endpoint. It now has a core_clk input delay of
641 ps, so the core_clk to rx_clk bound of 941 ps leaves 300 ps inside the
partition.

Results
-------

=============  ========  =======
Check          Before    After
=============  ========  =======
lock           pass      pass
placement      pass      pass
constrained    17 of 19  19 of 19
exceptions     2 of 3    3 of 3
sdc            17 of 25  25 of 25
verdict        FAIL      PARTIAL
=============  ========  =======

The run took 59 s. It times with ideal clocks and no parasitics, so slack,
clock latency, port reference pins and crossings were not judged. It notes
that the four resets, ``lane_enable``, ``rx_locked`` and ``rx_pending`` are
timed by ``set_max_delay`` alone, with no port budget, as intended.
