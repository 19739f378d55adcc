# regional gates and their enable flops in a cluster beside the core_clk
# root at the north centre, so that every gate's clock pin is a short hop
# from the root and its enable settles within the cycle
set db [ord::get_db]
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$root xMin] + [$root xMax]) / 2}]
set row_height 270
set site_width 54

# the cluster sits in the north band, below the pins
set cluster_y [expr {[$root yMin] - 10 * $row_height}]
set cluster_y [expr {$cluster_y - $cluster_y % $row_height}]

# walk back from a gate's enable pin through buffers and inverters to its flop
proc enable_cone {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return $cells
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF)} $master]} {
      return $cells
    }
    set iterm [$driver findITerm A]
  }
}

set gates {gate_lane0 gate_lane1 gate_lane2 gate_lane3 gate_vlbuf gate_txrp}
set offset [expr {-[llength $gates] / 2}]
set moved {}
foreach gate $gates {
  set inst [$block findInst $gate.u_icg]
  if {$inst eq "NULL"} {
    utl::error FLW 110 "regional gate $gate.u_icg not found"
  }
  set x [expr {$root_x + $offset * 8 * $site_width * 4}]
  set x [expr {$x - $x % $site_width}]
  $inst setLocation $x $cluster_y
  $inst setPlacementStatus PLACED
  lappend moved $gate
  set column $x
  set level 1
  foreach cell [enable_cone [$inst findITerm ENA]] {
    if {[lsearch -exact $moved [$cell getName]] >= 0} {
      continue
    }
    $cell setLocation $column [expr {$cluster_y - $level * $row_height}]
    $cell setPlacementStatus PLACED
    lappend moved [$cell getName]
    incr level
  }
  incr offset
}
puts "trunk: [llength $moved] cells moved to the gate cluster at x [expr {$root_x / 1000.0}] um"
detailed_placement

# the tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops around them, so their clock pins are taken off the
# nets here and hung on the nearest leaf of their region's tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "trunk: [dict size $sram_clocks] SRAM clock pins held back from the tree"

proc after_clock_tree {} {
  global sram_clocks
  set block [ord::get_db_block]
  foreach name [dict keys $sram_clocks] {
    set root [dict get $sram_clocks $name]
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best NULL
    set best_distance 1e12
    foreach net [$block getNets] {
      if {![string match "clknet_leaf_*_$root" [$net getName]]} {
        continue
      }
      # a leaf drives flops, not further buffers
      set leaf 1
      set driver NULL
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          set driver $load
        } elseif {[string match BUF* [[[$load getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {!$leaf || $driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 111 "no leaf of the $root tree for $name"
    }
    $pin connect $best
    puts [format "trunk: %s on %s, %.1f um from its buffer" $name [$best getName] [expr {$best_distance / 1000.0}]]
  }
}
