source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/8_cts.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
# the first global route of the partition loaded M2 and M3 to half their
# tracks and left M4 to M6 nearly empty, and detailed routing spent its time
# on M2 and M3 violations, so the low layers are kept freer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.15
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
estimate_parasitics -global_routing
report_stage "global route"

# repairs against the routed estimate
proc repair_routed {} {
  repair_design
  repair_timing -setup -setup_margin 0 -sequence unbuffer,sizeup,swap,buffer,vt_swap {*}$::env(REPAIR_ARGS)
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
  read_sdc $::env(SDC_FUNC)
  detailed_placement
  check_placement -verbose
}

# The router's incremental update has stopped on the top after every seeded
# placement, inside the repairs or at their end, with an edge's usage at
# 65534 or 65535 against a limit of 3,300 to 3,400 (GRT-0228, GRT-0229), a
# count run below zero. When it stops, every net is routed again from the
# start with the first route's settings, and the log says so. Routed again
# without new repairs, the top read -226.4 ps where its repair had ended at
# -10.1 ps (record receive restripe placement), so the repairs then run once
# more against the new routes, and every net is routed a third time.
global_route -start_incremental
if {[catch {
  repair_routed
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
} message]} {
  puts "global route: the incremental update stopped ($message); every net is routed again"
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_stage "global route, routed again"
  repair_routed
  puts "global route: the second repairs done; every net is routed again"
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/congestion_repaired.rpt
}

estimate_parasitics -global_routing
report_stage "global route, repaired"
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded
save_stage 9_global_route
