# The top's second round of repairs at global route, in a session of its own
# after flow/global_route.tcl has saved its database. The first round's
# repairs are timed on the routes that the changed nets had before them, and
# its update then routes those nets again around the moved and new cells. On
# the top of the repaired RTL the first round's setup repair ended at +0.2 ps
# with no failing endpoint, and after the update the top read -71.2 ps at 150
# endpoints; a second setup repair against the updated routes reached -0.1 ps
# at one endpoint (record global route rounds). This round repeats the first
# round's repairs against the updated routes, with its own update.
source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/9_global_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
estimate_parasitics -global_routing
report_stage "global route, first round"

proc repair_round {} {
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

# the layer adjustments of the first route, for a full route if the update stops
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.15
global_route -start_incremental
if {[catch {
  repair_round
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_round2.rpt
} message]} {
  puts "global route: the second round's update stopped ($message); every net is routed again"
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/congestion_round2.rpt
}

estimate_parasitics -global_routing
report_stage "global route, second round"
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded
save_stage 9_global_route
