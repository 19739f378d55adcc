source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/9_global_route.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
global_connect
save_stage 10_route
