First runs of the simulation checks
===================================

The final netlists did not exist yet, so the scan shift check was run on
netlists written by ``write_verilog`` from the partition's clock tree database
(``build/lnk_lane/8_cts.odb``) and the top's detailed placement
(``build/lnk_top/7_detail_place.odb``). The four-state check was run on the
RTL of this commit.

Partition scan output on the wrong port
---------------------------------------

The partition failed on two chains as soon as its netlist was read:

.. code-block:: text

   scan-shift lnk_lane chain 0: trace broken, chain 0 after 2258 flops: net has 2 drivers ['scan_out_driver_0/Y', 'scan_out_driver_3/Y']
   scan-shift lnk_lane chain 3: trace broken, chain 3 after 170 flops: net has 2 drivers ['scan_out_driver_0/Y', 'scan_out_driver_3/Y']

In the RTL all four ``scan_out`` bits share one constant net, which synthesis
names ``scan_out[0]``. The stitch gives chains 0 to 2 new nets, and chain 3
keeps the old one, so the database connects port ``scan_out[3]`` to a net
named ``scan_out[0]``. ``write_verilog`` writes that name without escaping
it, and the netlist then reads as the driver of chain 3 on port
``scan_out[0]``, beside the driver of chain 0, with
``assign scan_out[3] = scan_out[0]``. The database itself is connected
correctly. A stitch that gives every chain its own new net, or renames the
kept one, removes the alias. The top's ports carry no such name.

With the net renamed in a copy of the database before ``write_verilog``, the
four chains trace and shift.

RTL that Icarus does not elaborate
----------------------------------

.. code-block:: text

   four-state design.json: cannot run, iverilog exited with 18: rtl/lnk_rx_reader.v:58: error: Unable to bind wire/reg/memory `current_vl' in `four_state_tb.dut.u_rx.u_reader.gen_state[0]'

``lnk_rx_reader`` uses ``current_vl`` (line 58) and ``freed`` (line 157)
before it declares them. Verilator and Yosys accept this, but Verilog
requires the declaration first. With both declarations moved above their
first use in a copy of the file, the check passes.

Results
-------

==============================  ===============================  ==============================================
Run                             As written                       With the fix in a copy
==============================  ===============================  ==============================================
scan shift, lnk_lane            FAIL, chains 0 and 3 not traced  PASS, 2258, 174, 704 and 170 flops
scan shift, lnk_top             not run                          PASS, 2258 on each rx chain, 696, 803, 2996
                                                                 and 10945 flops
four-state, lnk_top RTL         FAIL, no elaboration             PASS, 0 unknown samples on 9 outputs
==============================  ===============================  ==============================================

Every chain came out non-inverting, on the clock that the interface
specification gives it, and chains 6 and 7 behind the regional gates shifted
with ``test_mode`` high. The top run took 35 minutes of CPU time (50 minutes
on a shared core), the partition 54 s and the four-state check 6 minutes,
nearly all of it elaboration. Chain 7 holds 10,945 flops, 3.7 times chain 6,
so it sets the shift time of the top at 109 us a load at 100 MHz.

Both fixes belong to other files (the scan stitch and the reader), so the
checks stay failing in ``signoff/pending`` until they are made.

Each failing case was seen to fail for its own reason. The four-state case
(the output queue's count without its reset) was run with the reader's
declarations moved, and gave 2,123 unknown samples of ``m_axis_tvalid`` out
of 2,123. Until the reader is fixed, ``make four-state-selftest`` stops at the
same elaboration error and reports that the case failed for another reason.

Not checked
-----------

No final netlist was simulated. The top was run with the partition's clock
tree netlist inside a top that has no clock tree yet.
