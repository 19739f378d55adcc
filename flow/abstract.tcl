source flow/common.tcl

set source $build_dir/$::env(VIEW_SOURCE).odb
set view_dir $::env(VIEW_DIR)

# one corner a session: with both loaded, the fast view takes the slow clock-to-output
if {$::env(VIEW) eq "lef"} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  exit
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(VIEW)
foreach lib $::env([dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner]) {
  read_liberty $lib
}
read_db $source

# the routed block carries its extracted parasitics and built trees
if {$::env(VIEW_SOURCE) eq "final"} {
  set ::clock_tree_built 1
  read_spef $build_dir/final.spef
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
