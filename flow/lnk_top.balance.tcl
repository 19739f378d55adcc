# Each region's tree is built alone, so the regions come out at different
# insertions: the lane nets carry one partition pin each, and the partitions
# add their own tree behind it. The procs below hang the SRAMs into their
# region, then delay the early regions with buffer chains at their roots until
# every region's median sink meets the latest one, and move leaves that
# arrive far behind their region one level up the tree.

# The partition's Liberty view gives its core_clk tree as a min and a max
# clock tree path (97.6 and 115.3 ps at the slow corner). Flat timing of
# route-5 put the partitions' flops 92 to 98 ps behind their core_clk pin,
# as the min path has it; the max path is taken at a slower input transition
# than the top's tree gives, and balancing to it left the lanes 45 ps early.
proc partition_insertion {} {
  set lib [lindex [lsearch -all -inline -glob $::env(MACRO_LIBS_SLOW) *lnk_lane_slow.lib] 0]
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {pin\("core_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 112 "no core_clk clock tree path in $lib"
  }
  return $value
}

# latest arrival at a pin over both edges' paths, in ps
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [expr {[[$paths next] arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# sinks below a region root: {pin net} of every clock pin that is not a buffer
proc region_sinks {root} {
  set sinks {}
  set queue [list [get_nets $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {[is_tree_buffer $inst]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
        continue
      }
      lappend sinks [list $pin [sta::sta_to_db_net $net]]
    }
  }
  return $sinks
}

# the timing pin of a tree buffer's or gate's pin, whose names need no escapes
proc sta_pin {term} {
  return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc time_tree {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# {median low high count} of a region's sink arrivals
proc region_figures {root} {
  set times {}
  foreach sink [region_sinks $root] {
    set pin [lindex $sink 0]
    set time [late_arrival $pin]
    if {$time eq ""} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "lnk_lane"} {
      set time [expr {$time + $::partition_insertion}]
    }
    lappend times $time
  }
  if {[llength $times] == 0} {
    utl::error FLW 113 "region $root has no timed sink"
  }
  set times [lsort -real $times]
  return [list [lindex $times [expr {[llength $times] / 2}]] [lindex $times 0] [lindex $times end] [llength $times]]
}

proc report_regions {title} {
  puts "$title"
  puts [format "%-24s %6s %9s %9s %9s" region sinks low_ps median_ps high_ps]
  set figures {}
  foreach root $::region_roots {
    lassign [region_figures $root] median low high count
    puts [format "%-24s %6d %9.1f %9.1f %9.1f" $root $count $low $median $high]
    dict set figures $root $median
  }
  foreach pin [get_pins gate_*.u_icg/CLK] {
    puts [format "gate clock pin %-24s %6.1f ps" [get_full_name $pin] [late_arrival $pin]]
  }
  return $figures
}

# a chain of delay buffers between a region's driver and the rest of its net
proc insert_delay {root count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set net [$block findNet $root]
  set driver [driver_of $net]
  lassign [$driver getAvgXY] found x y
  set start [incr ::delay_count($root) 0]
  while {[$block findNet clknet_delay_${start}_$root] ne "NULL" || [$block findInst clkdelay_${start}_$root] ne "NULL"} {
    incr start
  }
  set ::delay_count($root) $start
  set feed [odb::dbNet_create $block clknet_delay_${start}_$root]
  $feed setSigType CLOCK
  $driver disconnect
  $driver connect $feed
  for {set i 0} {$i < $count} {incr i} {
    set number [expr {$start + $i}]
    set buffer [odb::dbInst_create $block $master clkdelay_${number}_$root]
    $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    if {$i == $count - 1} {
      [$buffer findITerm Y] connect $net
    } else {
      set feed [odb::dbNet_create $block clknet_delay_[expr {$number + 1}]_$root]
      $feed setSigType CLOCK
      [$buffer findITerm Y] connect $feed
    }
  }
  incr ::delay_count($root) $count
}

# each SRAM gets a buffer of its own on the net above the leaf nearest to it
proc after_clock_tree {} {
  global sram_clocks
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set index 0
  foreach name [dict keys $sram_clocks] {
    set root [dict get $sram_clocks $name]
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best NULL
    set best_distance 1e12
    foreach net [$block getNets] {
      if {![string match "clknet_leaf_*_$root" [$net getName]]} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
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
    set parent [[[driver_of $best] getInst] findITerm A]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_${index}_$root]
    $net setSigType CLOCK
    $pin connect $net
    [$buffer findITerm A] connect [$parent getNet]
    [$buffer findITerm Y] connect $net
    puts [format "trunk: %s on clkbuf_sram_%d beside %s, %.1f um away" $name $index [$best getName] [expr {$best_distance / 1000.0}]]
    incr index
  }
}

# the nets above a buffer's input, nearest first, up to the region's root
proc ancestors {term depth} {
  set found {}
  set net [$term getNet]
  while {[llength $found] < $depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend found $net
  }
  return $found
}

# the median arrival of each leaf net's sinks below a region root
proc leaf_medians {root} {
  set leaves {}
  foreach sink [region_sinks $root] {
    lassign $sink pin net
    dict lappend leaves [$net getName] [late_arrival $pin]
  }
  set medians {}
  dict for {name times} $leaves {
    set times [lsort -real $times]
    dict set medians $name [lindex $times [expr {[llength $times] / 2}]]
  }
  return $medians
}

proc balance_clock_tree {} {
  set block [ord::get_db_block]
  set ::partition_insertion [partition_insertion]
  time_tree
  set medians [report_regions "clock tree regions, as built"]

  # SRAM buffers move up or down their tree to the level nearest the median
  foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [lindex [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"] 0]
    regexp {^clknet_sram_[0-9]+_(.*)$} [[[$inst findITerm Y] getNet] getName] -> root
    set target [dict get $medians $root]
    set own [expr {[late_arrival $output] - [late_arrival [sta_pin $input]]}]
    set best [$input getNet]
    set best_error [expr {abs([late_arrival [sta_pin $input]] + $own - $target)}]
    foreach net [ancestors $input 3] {
      set feed [driver_of $net]
      set error [expr {abs([late_arrival [sta_pin $feed]] + $own - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$input getNet]} {
      $input disconnect
      $input connect $best
    }
  }
  time_tree

  # leaves far behind their region's median move one level up, and move
  # back where the longer wire from the level above makes them later still
  set lifted {}
  foreach root $::region_roots {
    set target [dict get $medians $root]
    dict for {name median} [leaf_medians $root] {
      if {$median < $target + 40} {
        continue
      }
      set driver [driver_of [$block findNet $name]]
      if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        continue
      }
      set input [[$driver getInst] findITerm A]
      set above [ancestors $input 1]
      if {[llength $above] == 0} {
        continue
      }
      lappend lifted [list $root $name $median $input [$input getNet]]
      $input disconnect
      $input connect [lindex $above 0]
    }
  }
  time_tree
  set kept 0
  foreach lift $lifted {
    lassign $lift root name before input below
    set after [dict get [leaf_medians $root] $name]
    if {$after < $before} {
      incr kept
      continue
    }
    $input disconnect
    $input connect $below
  }
  puts "balance: [llength $lifted] late leaves moved one level up, $kept kept"
  detailed_placement
  time_tree

  # delay chains at the early regions' roots, in two rounds
  foreach round {1 2} {
    set medians [report_regions "clock tree regions, round $round"]
    set target [tcl::mathfunc::max {*}[dict values $medians]]
    set changed 0
    dict for {root median} $medians {
      set count [expr {int(floor(($target - $median) / 24.0))}]
      if {$count < 1} {
        continue
      }
      puts [format "balance: %s %.1f ps early, %d delay buffers" $root [expr {$target - $median}] $count]
      insert_delay $root $count
      set changed 1
    }
    if {!$changed} {
      break
    }
    detailed_placement
    time_tree
  }
  report_regions "clock tree regions, balanced"

  restitch_core_chains
  detailed_placement
}

# the top's flops of a chain from its head, through port and repair buffers;
# a chain that passes through the partitions first starts at scan_head
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set flops {}
  set net [$block findNet scan_head_$chain]
  if {$net eq "NULL"} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  while {1} {
    set next NULL
    set queue [list $net]
    while {[llength $queue] && $next eq "NULL"} {
      set queue [lassign $queue current]
      foreach term [$current getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          set next $inst
          break
        }
        if {[$inst getName] eq "scan_out_driver_$chain"} {
          return $flops
        }
        if {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      utl::error FLW 118 "scan chain $chain ends after [llength $flops] flops without reaching its output driver"
    }
    if {[lsearch -exact $flops $next] >= 0} {
      utl::error FLW 115 "scan chain $chain loops at [$next getName]"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Chains 6 and 7 are stitched by location before the tree, so neighbours in
# a chain often hang on different leaves, and each such hop needed hold
# buffers (11,137 on the third pass). The two chains are stitched again here
# leaf by leaf, and split so that both are equally long, counting the
# partitions' flops that a chain passes first.
proc restitch_core_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  set heads {}
  foreach chain {6 7} {
    set members [chain_flops $chain]
    if {![llength $members]} {
      utl::error FLW 116 "scan chain $chain has no flop"
    }
    dict set heads $chain [[[lindex $members 0] findITerm SI] getNet]
    lappend flops {*}$members
  }
  set before [list [llength [chain_flops 6]] [llength [chain_flops 7]]]

  # leaves in a serpentine over 40 um columns, west to east
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $leaves {
    lassign [[driver_of [$block findNet $name]] getAvgXY] found x y
    set column [expr {$x / 40000}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $name]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    set members {}
    foreach inst [dict get $leaves [lindex $item 2]] {
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      lappend members [list $y $x [$inst getName] $inst]
    }
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members]]] {
      lappend order [lindex $member 3]
    }
  }

  # halves of the whole chains, neither ending on a synchronizer's first stage
  set ahead [dict create 6 0 7 0 {*}$::env(SCAN_AHEAD)]
  set length [expr {([llength $order] + [dict get $ahead 6] + [dict get $ahead 7]) / 2}]
  set half [expr {$length - [dict get $ahead 6]}]
  foreach chain {6 7} part [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
    set last [expr {[llength $part] - 1}]
    while {$last >= 0 && [string match *stage1* [[lindex $part $last] getName]]} {
      incr last -1
    }
    set part [concat [lreplace $part $last $last] [list [lindex $part $last]]]

    set previous [dict get $heads $chain]
    foreach inst $part {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set driver [$block findInst scan_out_driver_$chain]
    if {$driver eq "NULL"} {
      utl::error FLW 117 "scan chain $chain has no output driver"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    set master [expr {[llength $part] % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    if {[[$driver getMaster] getName] ne $master} {
      $driver swapMaster [$db findMaster $master]
    }
    lassign [[[lindex $part end] findITerm QN] getAvgXY] found x y
    $driver setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  }

  # repair buffers that fed only scan inputs are left without a load
  set removed 0
  set unloaded {start}
  while {[llength $unloaded]} {
    set unloaded {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
        continue
      }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        lappend unloaded [list $inst $output]
      }
    }
    foreach pair $unloaded {
      lassign $pair inst output
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "scan chains 6 and 7 by leaf: $before flops before, [llength [chain_flops 6]] [llength [chain_flops 7]] after, [dict size $leaves] leaves, $removed unloaded buffers removed"
}
