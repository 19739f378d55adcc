source scripts/phys_common.tcl

use_threads
read_layout [need_env LAYOUT] [need_env TOP]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partition [need_env PARTITION]
set fill [need_env FILL_CELLS]
open_raw [need_env OUT]

# utilization: standard cells other than fill over the core less macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"
      && ![matches_any [$master getName] $fill]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
raw area core [format %.2f $core_area]
raw area macros [format %.2f $macro_area]
raw area cells [format %.2f $cell_area]

# partition outlines, west to east
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
foreach outline [lsort -integer -index 0 $outlines] {
  lassign $outline x0 y0 x1 y1 name
  raw partition $name {*}[lmap value [list $x0 $y0 $x1 $y1] {format %.3f [expr {double($value) / $micron}]}]
}
close_raw
