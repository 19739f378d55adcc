source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/$::env(FINISH_FROM).odb
set_propagated_clock [all_clocks]

# A port's net takes the port's name. The top's port buffers
# (flow/lnk_top.trunk.tcl) connect each port to a net of their own, and the
# netlist writer drops an input port whose net is named otherwise: the third
# ECO pass of route-6 wrote a final netlist in which 272 partition inputs
# hung on undriven nets, which the sign-off's equivalence check found. The
# ECO stage has given the inner nets names of their own (flow/eco_route.tcl),
# so each port's name is free here; a net that still bears it stops the step.
set block [ord::get_db_block]
set named 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  if {[$block findNet [$bterm getName]] ne "NULL"} {
    utl::error FLW 123 "a net bears the name of port [$bterm getName] but is not on it"
  }
  $net rename [$bterm getName]
  incr named
}
puts "finish: $named port nets take their port's name"

# filler in every free site; no decap after routing, where it could break spacing to wires
# every threshold flavour has its own implant, so each gets fillers of its own
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the database and DEF before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build_dir/final.v

# ASAP7 has one set of extraction rules, so every corner reads the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow typical fast} {
  file copy -force $build_dir/final.spef $build_dir/final_$corner.spef
}

read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
read_sdc $::env(SDC_FUNC)
report_stage "final"
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
