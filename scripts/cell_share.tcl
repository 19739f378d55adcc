source scripts/phys_common.tcl

use_threads
read_layout [need_env LAYOUT] [need_env TOP]

# standard cells by LEF class and name; fill and tap cells are left out
set partition [need_env PARTITION]
set excluded [concat [need_env FILL_CELLS] [need_env TAP_CELLS]]
array set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $partition} {
    incr cells(partition)
    continue
  }
  set type [$master getType]
  if {![string match CORE* $type]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [matches_any $name $excluded]} {
    incr cells(fill_tap)
    continue
  }
  incr cells(standard)
  if {[string match *_ASAP7_75t_SL $name]} {
    incr cells(slvt)
  }
}

open_raw [need_env OUT]
foreach kind {standard slvt fill_tap partition} {
  raw cells $kind [expr {[info exists cells($kind)] ? $cells($kind) : 0}]
}
close_raw
