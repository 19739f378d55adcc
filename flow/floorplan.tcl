source flow/common.tcl

load_stage $build_dir/2_scan.odb
set block [ord::get_db_block]

# core size: the fixed outline of the level if given, else derived from the
# scan netlist's cell area at the target utilization and aspect ratio
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {$cell_area / $::env(UTILIZATION) + $macro_area}]
  set width [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
  set height [expr {$width * $::env(ASPECT_RATIO)}]
  # whole sites and rows
  set width [expr {ceil($width / 0.054) * 0.054}]
  set height [expr {ceil($height / 0.270) * 0.270}]
}
set margin $::env(CORE_MARGIN)
puts [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

remove_buffers
save_stage 3_floorplan
