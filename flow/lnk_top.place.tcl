# Seeds for the top's global placement: the transmit restripe, and the
# receive restripe's control, by data flow.
#
# The restripe takes each partition's tx_space, decides in one cycle which
# queued blocks go to which lane, and drives tx_block and tx_write into all
# four partitions. Its 690 flops (the queue u_tx.u_restripe.left, tx_block,
# tx_write and the small control state) are tied to the transmit pins of the
# four partitions, which lie on the east half of each partition's north edge.
# Left to itself the placer put them in the south-east beside the last
# partition (route-6: restripe centroid at x = 414 um), since the logic band
# above the partitions was filled by the VL flag array first; the paths from
# the western partitions' tx_space then crossed the die twice, and 525 of the
# 623 setup misses of route-6's ECO ended in the restripe (Physical design
# plan, Floorplan).
#
# Here the restripe's flops are set in the logic band above the partition
# row: each lane's tx_block and tx_write flops over that partition's transmit
# pins, and the queue and the control state above them in a box centred on
# the mean of all the transmit pins. They are set here, after the taps, on legal sites of
# every second row of the box and held (FIRM), so that the global placer
# gathers the restripe's logic round them and flows the flag array round the
# box; the legalizer leaves them where they are. They are not marked
# do-not-touch, since the placer's repair then stops at the first net whose
# buffer it cannot put before them (RSZ-3006).

proc seed_box_flops {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # the transmit pins of the partitions: tx_block, tx_write and tx_space
  set xs {}
  set lane_top 0
  set spans {}
  foreach lane {0 1 2 3} {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} {
      utl::error FLW 130 "no partition u_lane$lane to seed the restripe against"
    }
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax] / double($units))}]
    set lane_xs {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(tx_block|tx_write|tx_space)} $pin]} {
        set box [$iterm getBBox]
        lappend lane_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      }
    }
    if {[llength $lane_xs] == 0} {
      utl::error FLW 131 "partition u_lane$lane has no transmit pins"
    }
    # 20 um round the middle of the lane's transmit pins (8.7 um wide), which
    # keeps clear of its receive pins (about 16 um further west)
    set lane_xs [lsort -real $lane_xs]
    set middle [expr {([lindex $lane_xs 0] + [lindex $lane_xs end]) / 2}]
    lappend spans [expr {$middle - 10.0}] [expr {$middle + 10.0}]
    lappend xs {*}$lane_xs
  }
  if {[llength $xs] == 0} {
    utl::error FLW 131 "the partitions have no transmit pins"
  }
  set sum 0.0
  foreach x $xs { set sum [expr {$sum + $x}] }
  set center [expr {$sum / [llength $xs]}]

  # the boxes, in the logic band from 2.5 um above the partitions (their
  # 2 um halo has no rows): each lane's over its own transmit pins, and the
  # queue's, 90 um wide and centred on all of them, above those. The west
  # half of each partition's north edge, where its receive pins are, stays
  # free for the receive logic of that lane: route-7 put all the seeds in one
  # box 100 um wide over the row, which pushed the receive header checks of
  # the middle partitions 100 um west and left global route at -385 ps on
  # their paths.
  set width 90.0
  set x0 [expr {$center - $width / 2}]
  set y_low [expr {$lane_top + 2.5}]
  set y_mid [expr {$lane_top + 11.5}]
  set y_queue [expr {$lane_top + 13.5}]
  set y_high [expr {$lane_top + 22.5}]

  # the flops: each lane's tx_block and tx_write, and the rest of the restripe
  # (the database escapes the brackets of a name)
  set lanes {{} {} {} {}}
  set queue {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^tx_block\\?\[([0-9]+)\\?\]} $name -> bit]} {
      set lane [expr {$bit / 66}]
      lset lanes $lane [concat [lindex $lanes $lane] [list $inst]]
    } elseif {[regexp {^tx_write\\?\[([0-9]+)\\?\]} $name -> lane]} {
      lset lanes $lane [concat [lindex $lanes $lane] [list $inst]]
    } elseif {[string match u_tx.u_restripe.* $name] || [string match tx_active_mask* $name]} {
      lappend queue $inst
    }
  }
  set count [llength $queue]
  foreach lane {0 1 2 3} {
    incr count [llength [lindex $lanes $lane]]
    if {[llength [lindex $lanes $lane]] != 67} {
      utl::error FLW 132 "lane $lane has [llength [lindex $lanes $lane]] tx_block and tx_write flops, not 67"
    }
  }
  if {[llength $queue] < 396} {
    utl::error FLW 133 "the restripe queue has [llength $queue] flops, fewer than its 396 queue bits"
  }

  set boxes {}
  foreach lane {0 1 2 3} {
    lappend boxes [lindex $lanes $lane] [lindex $spans [expr {2 * $lane}]] [lindex $spans [expr {2 * $lane + 1}]] \
      $y_low $y_mid
  }
  lappend boxes $queue $x0 [expr {$x0 + $width}] $y_queue $y_high
  set placed [seed_in_boxes $boxes]
  utl::info FLW 134 [format "seeded %d transmit restripe flops: lanes' boxes %s um at y = %.2f to %.2f um, queue from x = %.2f to %.2f um at y = %.2f to %.2f um" \
    $placed [lmap v $spans {format %.2f $v}] $y_low $y_mid $x0 [expr {$x0 + $width}] $y_queue $y_high]
  return [concat {*}$lanes $queue]
}

# The receive restripe's control: the pop decision (rx_pop), the hunt and
# drain state and the row buffer's occupancy, 30 flops. Each cycle they take
# the heads of all four partitions (rx_head_block, rx_head_count), which the
# partitions give late (517.8 ps of the 941 ps period on lane 2 in the
# second ECO round), through each lane's ALIGN check into one decision, and
# rx_pop goes back to all four. Left to the placer, the drain select stood at
# x = 100 um, west of lane 0 beside the row buffer's readers, and lane 2's
# paths crossed the logic band three times (record second ECO round). Here
# the 30 flops are set in a box 24 um wide centred on the mean of the
# partitions' receive pins, in the logic band just above the partitions,
# and held, so that each lane's ALIGN check gathers between its pins and
# the box.
proc seed_receive_control {} {
  set block [ord::get_db_block]
  lassign [receive_pins_center] center lane_top

  set flops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_rx\.u_restripe\.(drain_left|drain_s1|drain_wait|hunt_q|hunt_write|mask_q|occupancy|parked|row_pop_q)\M} $name]
        || [regexp {^(rx_pop\[[0-9]\]|rx_aligned|align_error)\$} $name]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 30} {
    utl::error FLW 142 "the receive restripe's control has [llength $flops] flops, not 30"
  }
  set x0 [expr {$center - 12.0}]
  set x1 [expr {$center + 12.0}]
  set y0 [expr {$lane_top + 2.5}]
  set y1 [expr {$lane_top + 11.5}]
  set placed [seed_in_boxes [list $flops $x0 $x1 $y0 $y1]]
  utl::info FLW 143 [format "seeded %d receive restripe control flops from x = %.2f to %.2f um at y = %.2f to %.2f um (receive pins centred at x = %.2f um)" \
    $placed $x0 $x1 $y0 $y1 $center]
  return $flops
}

# The receive restripe's row buffer (entry_block and entry_special, 404 flops
# after synthesis). Seeding the control alone (above) left the drain
# select's next state (the buffer's fill after this cycle's take and
# write) beside the row buffer at x = 101 um, which the placer had put at
# x = 70 um beside the decode: lane 2's path ran from the centre to x = 101
# um and back to its held flop, -38.6 ps at detailed placement against
# -4.8 ps without seeds (record receive restripe placement). The buffer's
# writes take any lane's head late in the cycle and its reads leave from
# its flops, so it is seeded in a box 90 um wide centred on the partitions'
# receive pins, above the control's box.
proc seed_receive_rows {} {
  set block [ord::get_db_block]
  lassign [receive_pins_center] center lane_top
  set flops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_rx\.u_restripe\.(entry_block|entry_special)\[} $name]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 404} {
    utl::error FLW 144 "the receive restripe's row buffer has [llength $flops] flops, not 404"
  }
  set x0 [expr {$center - 45.0}]
  set x1 [expr {$center + 45.0}]
  set y0 [expr {$lane_top + 13.5}]
  set y1 [expr {$lane_top + 22.5}]
  set placed [seed_in_boxes [list $flops $x0 $x1 $y0 $y1]]
  utl::info FLW 145 [format "seeded %d receive restripe row buffer flops from x = %.2f to %.2f um at y = %.2f to %.2f um" \
    $placed $x0 $x1 $y0 $y1]
  return $flops
}

# The mean x of the partitions' receive pins (rx_head_block, rx_head_count,
# rx_pop) and the top of the partition row, in um.
proc receive_pins_center {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set xs {}
  set lane_top 0
  foreach lane {0 1 2 3} {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} {
      utl::error FLW 140 "no partition u_lane$lane to seed the receive restripe against"
    }
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax] / double($units))}]
    set count 0
    foreach iterm [$inst getITerms] {
      if {[regexp {^(rx_head_block|rx_head_count|rx_pop)} [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        incr count
      }
    }
    # 66 + 2 + 1 receive pins
    if {$count != 69} {
      utl::error FLW 141 "partition u_lane$lane has $count receive pins, not 69"
    }
  }
  set sum 0.0
  foreach x $xs { set sum [expr {$sum + $x}] }
  return [list [expr {$sum / [llength $xs]}] $lane_top]
}

# Sets each box's flops on legal sites of every second row of the box, in
# the dictionary order of their names, and holds them (FIRM); boxes is a
# list of flops x0 x1 y0 y1 (um). Returns the count of flops set.
proc seed_in_boxes {boxes} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  # legal sites: every second row of each band, in the row's orientation,
  # with 1 um clear on each side of a seed, so that a seed that the repair
  # sizes up overlaps neither a tap nor another seed
  # (the rows are cut round the partitions, their halos and the taps' halos,
  # so a band takes only the rows with one piece across all of its width)
  set rows {}
  foreach row [$block getRows] {
    dict lappend rows [lindex [$row getOrigin] 1] $row
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach y [dict keys $rows] {
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set placed 0
  foreach {flops bx0 bx1 by0 by1} $boxes {
    set band_rows {}
    set band_row {}
    foreach y [lsort -integer [dict keys $rows]] {
      if {$y < round($by0 * $units) || $y >= round($by1 * $units)} {
        continue
      }
      foreach row [dict get $rows $y] {
        set box [$row getBBox]
        if {[$box xMin] <= round($bx0 * $units) && [$box xMax] >= round($bx1 * $units)} {
          lappend band_rows $y
          dict set band_row $y $row
          break
        }
      }
    }
    set band_rows [lmap {a b} $band_rows {set a}]
    if {[llength $band_rows] < 4} {
      utl::error FLW 137 [format "only %d whole rows from x = %.2f to %.2f um, y = %.2f to %.2f um" \
        [llength $band_rows] $bx0 $bx1 $by0 $by1]
    }
    set per_row [expr {int(ceil([llength $flops] / double([llength $band_rows])))}]
    set step [expr {($bx1 - $bx0) / $per_row}]
    set index 0
    foreach inst [seed_order $flops] {
      set y [lindex $band_rows [expr {$index / $per_row}]]
      set row [dict get $band_row $y]
      set site [[$row getSite] getWidth]
      set row_x [lindex [$row getOrigin] 0]
      set width_dbu [[$inst getMaster] getWidth]
      set want [expr {round(($bx0 + ([expr {$index % $per_row}] + 0.5) * $step) * $units)}]
      set x [expr {$row_x + round(($want - $row_x) / double($site)) * $site}]
      # step east by sites until the cell and its clearance are free
      set clear_dbu [expr {round(1.0 * $units)}]
      set tries 0
      while {1} {
        set clear 1
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
          lassign $span a b
          if {$x - $clear_dbu < $b && $x + $width_dbu + $clear_dbu > $a} {
            set clear 0
            break
          }
        }
        if {$clear} {
          break
        }
        set x [expr {$x + $site}]
        if {[incr tries] > 400} {
          utl::error FLW 136 "no free site for [$inst getName] near x = [expr {$want / double($units)}] um"
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width_dbu}]]
      incr index
      incr placed
    }
  }
  return $placed
}

# the flops in the dictionary order of their names, so bits stay in sequence
proc seed_order {insts} {
  set pairs [lmap inst $insts {list [$inst getName] $inst}]
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}
