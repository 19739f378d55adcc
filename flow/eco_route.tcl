source flow/common.tcl

# The ECO's detailed route, in a session of its own, from the database that
# flow/eco.tcl saved after its edits: the nets whose wires it removed are
# routed, the other wires stay. The result is saved, extracted and timed.

set ::clock_tree_built 1
set eco_save $::env(ECO_SAVE)
set drc_report $build_dir/reports/$::env(ECO_DRC)
load_stage $build_dir/${eco_save}_edited.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route -output_drc $drc_report -verbose 1

# a route that ends with violations stops the stage: route-6's retry stayed
# at 670 violations through its last iterations and the run went on to GDS
set report [open $drc_report]
set left [regexp -all {violation type:} [read $report]]
close $report
if {$left > 0} {
  utl::error FLW 120 "eco: $left routing violations left after detailed routing (reports/$::env(ECO_DRC))"
}
global_connect

# A net that bears a port's name without being the port's net is written to
# the netlist as the port itself. The top's port buffers (flow/lnk_top.trunk.tcl)
# leave the inner net with the port's name, and route-6's final netlist tied
# each port buffer's input to its output that way (550 ports). Each such net
# takes a name of its own; the layout does not change.
set block [ord::get_db_block]
set renamed 0
set index 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  while {[$block findNet port_inner_$index] ne "NULL"} {
    incr index
  }
  $net rename port_inner_$index
  incr renamed
}
puts "eco: $renamed nets named after a port they are not on, renamed"
save_stage $eco_save

# the result, extracted again
set ::env(EXTRACT_ODB) $build_dir/$eco_save.odb
set ::env(EXTRACT_SPEF) $::env(ECO_AFTER_SPEF)
exec [info nameofexecutable] -no_init -no_splash -exit flow/extract.tcl \
  > $build_dir/logs/${eco_save}_extract_after.log 2>@1
read_spef -corner slow $::env(ECO_AFTER_SPEF)
read_spef -corner fast $::env(ECO_AFTER_SPEF)
unset_case_analysis [get_ports {scan_en test_mode}]
puts "eco: after the ECO"
report_clock_slack "after the ECO: setup by clock"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
