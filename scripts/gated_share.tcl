source scripts/phys_common.tcl

set partition [need_env PARTITION]
set ::regional_gates [need_env REGIONAL_GATES]
use_threads
read_libraries [need_env LIBS]
read_layout [need_env LAYOUT] [need_env TOP]

set clock [need_env CLOCK]
set port [get_ports -quiet $clock]
if {![llength $port]} {
  error "[need_env TOP] has no port $clock"
}
walk_clock_tree [sta::get_port_pin $port] $partition

open_raw [need_env OUT]
array set flops {}
foreach entry $::tree {
  lassign $entry pin kind region
  set region [expr {$region eq "" ? "ungated" : $region}]
  set instance [$pin instance]
  switch $kind {
    sink {
      if {[get_property [$instance liberty_cell] is_memory]} {
        raw memory $region [get_full_name $instance]
      } else {
        incr flops($region)
      }
    }
    block {
      raw partition [get_full_name $instance] $region
    }
    data {
      raw data [get_full_name $pin]
    }
  }
}
foreach region [lsort [array names flops]] {
  raw flops $region $flops($region)
}
close_raw
