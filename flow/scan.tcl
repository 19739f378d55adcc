source flow/common.tcl

read_physical
read_libraries
read_verilog $build_dir/1_synth.v
link_design $::env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# swap each plain flop for the scan flop of the same drive and vt
# DFFHQN and SDFH both have only QN, so D, CLK and QN move across unchanged.
# The asynchronous flops of the reset synchronizers have no scan twin and
# stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

save_stage 2_scan
