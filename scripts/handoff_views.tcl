source flow/common.tcl

set out $::env(HANDOFF_OUT)

# netlist with fill, tap and decap cells and the supply connections
if {$::env(HANDOFF_VIEW) eq "netlist"} {
  read_db $build_dir/final.odb
  write_verilog -include_pwr_gnd $out
  exit
}

# A port delay counts from the register nearest the mean clock arrival,
# which only the built trees and their parasitics decide. The written file
# names that register, so it reads without the sign-off's helper procs.
read_libraries
read_db $build_dir/final.odb
read_spef -corner slow $build_dir/final_slow.spef
read_spef -corner fast $build_dir/final_fast.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $out
