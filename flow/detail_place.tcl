source flow/common.tcl

load_stage $build_dir/6_global_place.odb

# slew, capacitance and fanout, then legal rows
# repair_design skips nets under case analysis, and scan_en and test_mode
# reach every scan flop or clock gate, so they are freed while it runs
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
report_stage "legalized"

# setup repair on the slow corner with ideal clocks, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence unbuffer,sizeup,swap,buffer,vt_swap -verbose {*}$::env(REPAIR_ARGS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "detailed placement"
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_connect
save_stage 7_detail_place
write_def $build_dir/7_detail_place.def
