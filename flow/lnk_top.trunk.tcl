# regional gates and their enable flops in a cluster beside the core_clk
# root at the north centre, so that every gate's clock pin is a short hop
# from the root and its enable settles within the cycle
set db [ord::get_db]
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$root xMin] + [$root xMax]) / 2}]
set row_height 270
set site_width 54

# Ports wired straight to a partition were kept free of port buffers for
# placement. From here on hold repair must be able to buffer them, and each
# gets its port buffer beside its pin, since the sign-off wants a buffer
# between every port and the logic (route-5 left 286 ports without one).
set freed 0
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 0
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 270, ([$pin yMin] + [$pin yMax]) / 2))}]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$freed]
  $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  $buffer setPlacementStatus PLACED
  set outer [odb::dbNet_create $block port_net_$freed]
  $bterm connect $outer
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  incr freed
}
puts "trunk: $freed port nets freed for repair, each with a port buffer"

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

# the ungated flops, the enable flops among them, hang on a buffer of their
# own beside the gates, so that the root net carries only the cluster and
# every net below it gets a tree of its own
set ungated_root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] core_clk_ungated_root]
$ungated_root setLocation [expr {$root_x - $root_x % $site_width}] [expr {$cluster_y - 4 * $row_height}]
$ungated_root setPlacementStatus PLACED
set root_net [[$block findBTerm core_clk] getNet]
set ungated_net [odb::dbNet_create $block core_clk_ungated]
$ungated_net setSigType CLOCK
set moved_sinks 0
foreach sink [$root_net getITerms] {
  if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
    continue
  }
  $sink disconnect
  $sink connect $ungated_net
  incr moved_sinks
}
[$ungated_root findITerm A] connect $root_net
[$ungated_root findITerm Y] connect $ungated_net
puts "trunk: $moved_sinks ungated core_clk sinks on core_clk_ungated"

# a strong buffer at the pin carries the cluster, since the port's driver
# alone took 106 ps to reach the gates on the third pass
set pin_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] core_clk_root]
$pin_buffer setLocation [expr {$root_x - $root_x % $site_width}] [expr {$cluster_y + 4 * $row_height}]
$pin_buffer setPlacementStatus PLACED
set cluster_net [odb::dbNet_create $block core_clk_cluster]
$cluster_net setSigType CLOCK
foreach sink [$root_net getITerms] {
  $sink disconnect
  $sink connect $cluster_net
}
[$pin_buffer findITerm A] connect $root_net
[$pin_buffer findITerm Y] connect $cluster_net
detailed_placement

set region_roots {core_clk_ungated}
foreach gate $gates {
  lappend region_roots $gate.gated_clk
}
set cts_nets [concat $region_roots rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk ring_clk]

# the tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops around them, so their clock pins are taken off the
# nets here and get buffers of their own inside their region's tree after it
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

source flow/lnk_top.balance.tcl
