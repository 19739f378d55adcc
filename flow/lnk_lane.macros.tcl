source flow/common.tcl

load_stage $build_dir/3_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set middle [expr {$width / 2}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 102 "no port matches $patterns"
  }
  return $names
}

# south edge, toward the serdes: receive under the front end in the west
# half, transmit under the back end in the east half, bit 0 westmost
set_io_pin_constraint -group -order -region bottom:1-[expr {$middle - 1}] \
  -pin_names [concat [ports {rx_clk rx_rst_n}] [lsort -dictionary [ports serdes_rx_data*]]]
set_io_pin_constraint -group -order -region bottom:[expr {$middle + 1}]-[expr {$width - 1}] \
  -pin_names [concat [ports {tx_clk tx_rst_n}] [lsort -dictionary [ports serdes_tx_data*]]]

# north edge, toward the top's restripe logic: the receive side faces the
# rx restripe west of the top's center, the transmit side the tx restripe
# east of it, and the clock and controls sit between them
set_io_pin_constraint -group -order -region top:1-[expr {$middle - 3}] \
  -pin_names [concat [lsort -dictionary [ports {rx_head_block*}]] [ports {rx_head_count* rx_pop rx_locked rx_pending}]]
set_io_pin_constraint -region top:[expr {$middle - 3}]-[expr {$middle + 3}] \
  -pin_names [ports {core_clk core_rst_n lane_enable scan_en test_mode}]
set_io_pin_constraint -group -order -region top:[expr {$middle + 3}]-[expr {$width - 1}] \
  -pin_names [concat [ports {tx_write tx_space*}] [lsort -dictionary [ports tx_block*]]]

# ring and scan chains pass west to east through the row of partitions
set_io_pin_constraint -region left:* -pin_names [ports {ring_clk ring_rst_n ring_in_* scan_in*}]
set_io_pin_constraint -region right:* -pin_names [ports {ring_out_* scan_out*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

save_stage 4_macros
