source flow/common.tcl

load_stage $build_dir/3_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set center [expr {$die_width / 2}]

# legal positions: whole sites across, whole rows up
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# partitions: west to east along the south edge, above the strip that
# carries tx_clk, tx_rst_n and the serdes wires to their south pins
set strip 6.0
set channel 12.0
lassign [master_size lnk_lane] lane_width lane_height
# place_macro moves a block onto the routing grid, so the pitch of the row is
# a whole number of 0.864 um steps (sites and tracks alike) that leaves each
# channel at most 12 um wide
set grid 0.864
set pitch [expr {floor(($lane_width + $channel) / $grid) * $grid}]
set row_width [expr {3 * $pitch + $lane_width}]
set lane_x0 [snap [expr {$center - $row_width / 2}] $grid]
set lane_y [snap $strip 0.27]
for {set lane 0} {$lane < 4} {incr lane} {
  set x [expr {$lane_x0 + $lane * $pitch}]
  place_macro -macro_name u_lane$lane -location [list $x $lane_y] -orientation R0
  dict set lane_span $lane [list $x [expr {$x + $lane_width}]]
}
set lane_top [expr {$lane_y + $lane_height}]

# soft blockages over the strip and the channels
# With none, the placer filled them with VL flag logic, whose nets then ran
# under the partitions at 0.5 ns of slew. Soft ones still let the legalizer
# keep buffers there for the SerDes ports and the tx_clk tree.
proc soft_blockage {x0 y0 x1 y1} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $units)}] \
    [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  $blockage setSoft
}
set core [$block getCoreArea]
set core_y [expr {[$core yMin] / 1000.0}]
soft_blockage [lindex [dict get $lane_span 0] 0] $core_y [lindex [dict get $lane_span 3] 1] $lane_y
for {set lane 0} {$lane < 3} {incr lane} {
  soft_blockage [lindex [dict get $lane_span $lane] 1] $core_y \
    [lindex [dict get $lane_span [expr {$lane + 1}]] 0] $lane_top
}

# PLACE_SEEDS=restripe (off by default) seeds the transmit restripe's flops
# over the partitions (flow/lnk_top.place.tcl) and puts a soft blockage over
# the south-east corner beside the last partition, so that the VL flag array
# stays under the VL buffers: with the restripe held over the partitions,
# route-7's placer put 1,923 of the flag array's 4,112 flops there (route-6:
# 349), 300 um and more from the writer in the west that sets the flags.
# Route-7 and route-8 placed with seeds and left setup at global route worse
# than route-6 (record lnk_top route-7), so the flow does not seed the
# transmit restripe.
# PLACE_SEEDS=receive seeds the receive restripe's 30 control flops in a
# box over the middle of the partitions' receive pins (flow/lnk_top.place.tcl),
# with no blockage; rows seeds its row buffer's 404 flops above them.
set seeds [expr {[info exists ::env(PLACE_SEEDS)] ? $::env(PLACE_SEEDS) : ""}]
foreach seed $seeds {
  if {$seed ni {restripe receive rows}} {
    utl::error FLW 138 "PLACE_SEEDS holds '$seed'; it may hold restripe, receive and rows"
  }
}
if {"restripe" in $seeds} {
  set core_x1 [expr {[$core xMax] / 1000.0}]
  soft_blockage [expr {[lindex [dict get $lane_span 3] 1] + $channel}] $core_y $core_x1 $lane_top
}

# ports wired straight to a partition pin get no port buffer, which the
# strip's blockage would push away from both ends; clocks and scan ports
# stay free for the tree builder and the chain stitching
set direct 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[string match *clk* $name] || [string match scan_* $name] || [llength [$net getITerms]] == 0} {
    continue
  }
  set to_partition 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "lnk_lane"} {
      set to_partition 0
    }
  }
  if {$to_partition} {
    $net setDoNotTouch 1
    incr direct
  }
}
puts "ports wired straight to a partition: $direct"

# SRAMs: nine groups along the north, beats A and B of each buffer facing a
# logic channel that holds their address, write data and read data registers.
# The replay buffer sits in the middle, beside the framer and the clock root.
set group_order {0 1 2 3 replay 4 5 6 7}
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {[string match *replay* $name]} {
    dict lappend groups replay $name
  } elseif {[regexp {vl\D*(\d+)} $name -> vl]} {
    dict lappend groups $vl $name
  } else {
    utl::error FLW 103 "SRAM $name belongs to no VL buffer and not to the replay buffer"
  }
}
lassign [master_size fakeram_256x128] sram_width sram_height
set sram_channel 14.0
# place_macro snaps to the tracks, so abutting groups keep a few sites apart
set back_to_back 0.27
set group_width [expr {2 * $sram_width + $sram_channel + $back_to_back}]
set north_band 10.0
set sram_y [snap [expr {$die_height - $north_band - $sram_height}] 0.27]
set group_x0 [expr {$center - [llength $group_order] * $group_width / 2}]
set index 0
foreach group $group_order {
  if {![dict exists $groups $group] || [llength [dict get $groups $group]] != 2} {
    utl::error FLW 104 "SRAM group $group needs two SRAMs"
  }
  lassign [lsort [dict get $groups $group]] west east
  set x [expr {$group_x0 + $index * $group_width}]
  # the kit's SRAM has its pins on the west edge, so the west one is mirrored
  place_macro -macro_name $west -location [list [snap $x 0.054] $sram_y] -orientation MY
  place_macro -macro_name $east -location [list [snap [expr {$x + $sram_width + $sram_channel}] 0.054] $sram_y] -orientation R0
  incr index
}
puts [format "partitions %.2f x %.2f um from x %.2f, SRAMs from x %.2f y %.2f, logic band %.2f um" \
  $lane_width $lane_height $lane_x0 $group_x0 $sram_y [expr {$sram_y - $lane_top}]]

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
    utl::error FLW 105 "no port matches $patterns"
  }
  return $names
}

# south edge: each lane's serdes pins under its own south pins
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [dict get $lane_span $lane] west east
  set middle [expr {($west + $east) / 2}]
  set_io_pin_constraint -group -order -region bottom:[expr {$west + 1}]-[expr {$middle - 1}] \
    -pin_names [concat [ports "rx_clk$lane rx_rst${lane}_n"] [lsort -dictionary [ports serdes_rx${lane}_data*]]]
  set_io_pin_constraint -group -order -region bottom:[expr {$middle + 1}]-[expr {$east - 1}] \
    -pin_names [lsort -dictionary [ports serdes_tx${lane}_data*]]
}
lassign [dict get $lane_span 1] west1 east1
lassign [dict get $lane_span 2] west2 east2
set_io_pin_constraint -region bottom:[expr {$east1 + 1}]-[expr {$west2 - 1}] -pin_names [ports {tx_clk tx_rst_n}]

# north edge: host receive west of the clock root, host transmit east of it
set_io_pin_constraint -region top:[expr {$center - 4}]-[expr {$center + 4}] \
  -pin_names [ports {core_clk core_rst_n scan_en test_mode}]
set_io_pin_constraint -group -order -region top:[expr {$center - 150}]-[expr {$center - 5}] \
  -pin_names [concat [lsort -dictionary [ports m_axis_tdata*]] [ports {m_axis_tdest* m_axis_tlast m_axis_tuser* m_axis_tvalid m_axis_tready}]]
set_io_pin_constraint -group -order -region top:[expr {$center + 5}]-[expr {$center + 150}] \
  -pin_names [concat [ports {s_axis_tready s_axis_tvalid s_axis_tlast s_axis_tdest*}] [lsort -dictionary [ports s_axis_tdata*]]]

# the ring and the scan chains enter west and leave east
set_io_pin_constraint -region left:* -pin_names [ports {ring_clk ring_rst_n ring_in_* scan_in*}]
set_io_pin_constraint -region right:* -pin_names [ports {ring_out_* scan_out*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2 -halo_width_y 2

# the transmit restripe's flops and the receive restripe's control, held in
# the logic band, when seeded
if {[llength $seeds] > 0} {
  source flow/lnk_top.place.tcl
}
if {"restripe" in $seeds} {
  seed_box_flops
}
if {"receive" in $seeds} {
  seed_receive_control
}
if {"rows" in $seeds} {
  seed_receive_rows
}

save_stage 4_macros
