Hand-off views of the third routed pass
=======================================

``make handoff`` ran with the scripts of commit acf24d9 on the final
databases of the partition's ECO (record lnk_lane eco) and of the top's
third routed pass (record lnk_top route-3). The build folder held links to those databases,
GDS and SPEF files, so the views, netlists and SDC were written afresh from
them. It ran as ``make -j4 handoff lnk_top_THREADS=1 lnk_lane_THREADS=1``,
four sessions of one thread at a time, beside other jobs, and took 7 min 36
s (the partition's sessions 8 min 50 s on one thread before that).

.. code-block:: text

   level     lnk_top
   run       lnk_top route-3
   database  build/lnk_top/final.odb written 2026-12-25 16:41 UTC, finish stamp 45bdc302bea55b98...

   file                         bytes  sha256            made from
   lnk_top.gds              253247870  df4987058ce8d282  build/lnk_top/final.gds
   lnk_top.lef                 145882  033098aa64024914  build/lnk_top/lnk_top.lef, flow/abstract.tcl
   lnk_top.v                 11296430  52db655f05194089  build/lnk_top/final.v (no fill, tap or decap cells)
   lnk_top.physical.v       101030515  7df15bf88300a48c  build/lnk_top/final.odb, scripts/handoff_views.tcl
   lnk_top_slow.lib            721541  92b4aa2641a3e8a9  build/lnk_top/lnk_top_slow.lib, flow/abstract.tcl
   lnk_top_typical.lib         720065  74f07431eb852687  build/lnk_top/lnk_top_typical.lib, flow/abstract.tcl
   lnk_top_fast.lib            718835  b2d4c27314327e0a  build/lnk_top/lnk_top_fast.lib, flow/abstract.tcl
   lnk_top_slow.spef        190432749  32785f9b242d2fa6  build/lnk_top/final_slow.spef
   lnk_top.func.sdc            317989  a6ed1efc3cc31323  build/lnk_top/final.odb, constraints/lnk_top.func.sdc
   lnk_top.shift.sdc           306436  504163d428739ec0  build/lnk_top/final.odb, constraints/lnk_top.shift.sdc

   level     lnk_lane
   run       lnk_lane eco
   lnk_lane.gds               30257348  1e8f12fcc83a8ed1  build/lnk_lane/final.gds
   lnk_lane.lef                  54194  ce53c8ee3c353702  build/lnk_lane/lnk_lane.lef, flow/abstract.tcl
   lnk_lane_slow.lib            271999  88500b6ca2225b43  build/lnk_lane/lnk_lane_slow.lib, flow/abstract.tcl
   lnk_lane_typical.lib         271740  6f30d4a4c6e96c78  build/lnk_lane/lnk_lane_typical.lib, flow/abstract.tcl
   lnk_lane_fast.lib            271508  b370d89458bd2367  build/lnk_lane/lnk_lane_fast.lib, flow/abstract.tcl

The checksums are cut to 16 digits here, and the typical and fast SPEFs,
equal to the slow one, are left out. The manifests hold them whole.

The views rules now serve both levels. The partition's LEF and its three
Liberty views came out equal, byte for byte, to those that the partition's
and the top's sign-off runs read (their SHA-256 in the runs' input lists),
so the rule's new form changes nothing for the partition. The two GDS equal
those that the sign-off runs judged.

With ``build/lnk_top/final_fast.spef`` removed, the target stopped before
any session:

.. code-block:: text

   handoff: no final database: build/lnk_top/final_fast.spef
   handoff: make lane-final top-final builds them

A second ``make handoff`` with every file in place wrote nothing and took 3
s.

Each written SDC was read back by OpenSTA with its level's netlist and the
slow libraries, without the sign-off command's procedures. The partition's
func and shift files and the top's func file read without an error.
``check_setup`` lists the reset inputs without an input delay (they carry a
``set_max_delay`` only, as written), the SI pins of chain heads in the func
mode, where ``scan_in`` is cut, and at the top the 16 reset pins of the
partitions, on which the partition's Liberty view has no check. The
partition's own SDC bounds those resets inside it, and the top's crossing
list names them.

Not checked: the top's Liberty views and LEF have been read by no sign-off
check, and its shift SDC was not read back. The top's timing views rest on
the SRAM's typical-only model and are estimates at the slow and fast
corners.
