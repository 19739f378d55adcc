source flow/common.tcl

load_stage $build_dir/7_detail_place.odb

# the top lays its core_clk trunk and regional gates first
if {[file exists flow/$level.trunk.tcl]} {
  source flow/$level.trunk.tcl
}

# a trunk that names its nets gets a tree for each of them alone
set tree_nets {}
if {[info exists cts_nets]} {
  set tree_nets [list -clk_nets $cts_nets]
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels {*}$tree_nets {*}$::env(CTS_ARGS)
if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}
repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
if {[info procs balance_clock_tree] ne ""} {
  balance_clock_tree
}

# port budgets follow the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_stage "clock tree"
report_clock_skew
report_clock_min_period

# setup, then hold at both corners; scan_en and test_mode are freed and the
# scan ports timed, so that the shift paths through the scan muxes and from
# scan_in get their hold repair too, and the functional SDC is read again after
repair_timing -setup -setup_margin 0 -sequence unbuffer,sizeup,swap,buffer,vt_swap {*}$::env(REPAIR_ARGS)
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
read_sdc $::env(SDC_FUNC)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage "clock tree, repaired"
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded
global_connect
save_stage 8_cts
