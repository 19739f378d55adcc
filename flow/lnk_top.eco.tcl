# The tree builder hangs a few flops straight on a branch net of a region
# (route-5: u_ctrl.s_axis_tvalid_reg, tready_hold and link_start on the
# third level of the ungated branch), where they arrive 30 to 70 ps before
# the rest of the region. Two of them are port registers, so they set the
# port skew. Each such flop more than 20 ps early gets a chain of delay
# buffers of its own, one for each 33 ps (a BUFx2 at the slow corner), placed
# beside it ahead of the repairs, which then see its new arrival.

proc tree_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

set eco_block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delayed_sinks 0
foreach root {core_clk_ungated gate_lane0.gated_clk gate_lane1.gated_clk gate_lane2.gated_clk
              gate_lane3.gated_clk gate_vlbuf.gated_clk gate_txrp.gated_clk} {
  set branch_sinks {}
  set arrivals {}
  set queue [list [$eco_block findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set branch [regexp {^clknet_[0-9]+_} [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {![string match clkload* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend arrivals [clock_arrival $iterm]
        if {$branch} {
          lappend branch_sinks $iterm
        }
      }
    }
  }
  set arrivals [lsort -real [lsearch -all -inline -not -exact $arrivals ""]]
  if {![llength $arrivals]} {
    continue
  }
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

  foreach iterm $branch_sinks {
    set arrival [clock_arrival $iterm]
    if {$arrival eq "" || $arrival > $median - 20e-12} {
      continue
    }
    set count [expr {max(1, int(round(($median - $arrival) / 33e-12)))}]
    set name [[$iterm getInst] getName]
    puts [format "eco: %s %.1f ps before its region's median on %s, %d delay buffers" \
      $name [expr {($median - $arrival) * 1e12}] [[$iterm getNet] getName] $count]
    lassign [$iterm getAvgXY] found x y
    set feed [$iterm getNet]
    $iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $eco_block $delay_master clkdelay_sink_${delayed_sinks}_$i]
      $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set feed [odb::dbNet_create $eco_block clknet_delay_sink_${delayed_sinks}_$i]
      $feed setSigType CLOCK
      [$buffer findITerm Y] connect $feed
    }
    $iterm connect $feed
    incr delayed_sinks
  }
}
puts "eco: $delayed_sinks clock sinks on branch nets delayed"

# The tree step balances the regions with placement parasitics, and the lane
# regions came out about 45 ps before the others once routed (route-5: the
# partitions' flops at 345 to 360 ps against medians of 393 to 402 ps), which
# set both the skew across the levels and the hold misses from the
# partitions into the receive restripe. The regions are balanced again here
# with the routed wires: an early region's root gets BUFx2 delay buffers,
# one for each 24 ps that its median sink lies before the latest region's.
source flow/lnk_top.balance.tcl
set ::region_roots {core_clk_ungated gate_lane0.gated_clk gate_lane1.gated_clk gate_lane2.gated_clk
                    gate_lane3.gated_clk gate_vlbuf.gated_clk gate_txrp.gated_clk}
set ::partition_insertion [partition_insertion]
sta::worst_slack_cmd max
set medians [report_regions "eco: clock tree regions, routed"]
set target [tcl::mathfunc::max {*}[dict values $medians]]
dict for {root median} $medians {
  set count [expr {int(floor(($target - $median) / 24.0))}]
  if {$count < 1} {
    continue
  }
  puts [format "eco: %s %.1f ps early, %d delay buffers" $root [expr {$target - $median}] $count]
  insert_delay $root $count
}
