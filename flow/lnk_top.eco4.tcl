# The top's edits of the fourth ECO round, sourced by flow/eco.tcl on the
# routed database of the third round (14_eco3), with its parasitics read and
# before the round's repairs (slew, capacitance and hold). Every decision is
# taken from the unedited database's timing first; the edits follow.
#
# Sign-off on the third round's layout left core_clk port skew at the slow
# corner (51.2 ps against 47.05, m_axis_tdest[2]), and the project's
# clock-slew check 151 core_clk tree pin edges over the SDC's 70 ps at the
# slow corner. Both come from long tree wires on M4 and M5, where the tree
# builder routed them: the host receive registers hang about 90 um of wire
# north of clkbuf_5_30_0_gate_vlbuf.gated_clk, and the tree nets over the
# slew limit span 50 to 160 um. A repeater on such a wire (third round) costs
# about the delay that it saves, and feeding it from higher up moved the miss
# to the sibling branch (fourth round, first and second versions, kept in
# flow/retired).
#
# This round adds no cell. It routes chosen tree nets again on M6 and M7,
# whose resistance is about 0.6 times that of M4 and M5 in the platform's
# layer figures (12 against 19 to 20 ohm/um), so that their wire delay and
# slew fall, and the cells below them keep their order. The global router
# applies the clock layer range only to tree nets that drive no register (a
# probe on the partition's routed database: a net driving tree buffers, made
# anew, took M5 and M6 guides under a clock range of M5 to M6; a leaf net kept
# M1 to M3). A net whose wire is only removed keeps its guides in the
# incremental router, so each chosen net is made anew: its pins move to a new
# net, which takes the old one's name, signal type and non-default rule, and
# the old one is destroyed.

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
# arrivals and slews are read from the search, so the search runs first
sta::worst_slack_cmd max

proc eco4_worst_slew {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc eco4_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc eco4_sta_pin {term} {
  return [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc eco4_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# a tree net that drives no register, partition or macro: the router gives
# it the clock layer range
proc eco4_tree_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [eco4_driver $net]
  if {$driver eq "" || [eco4_sequential [$driver getInst]]} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [eco4_sequential [$term getInst]]} {
      return 0
    }
  }
  return 1
}

# the wire delay of a net at the slow corner: the latest rising arrival at a
# load less the arrival at the driver's output
proc eco4_wire_delay {net} {
  set driver_pin [eco4_sta_pin [eco4_driver $net]]
  set start [get_property $driver_pin arrival_max_rise]
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set pin [eco4_sta_pin $term]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $start ne "" && $arrival - $start > $worst} {
      set worst [expr {$arrival - $start}]
    }
  }
  return $worst
}

# the registers below a tree net
proc eco4_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[eco4_sequential $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $found
}

# a register's clock arrival, the worst setup slack at its data inputs with
# the register that starts that path, at the slow corner, and the paths that
# it starts with under 40 ps of hold slack, each with its end register and
# slack; a partition counts with the arrival at its clock pin
proc eco4_register_timing {inst} {
  set arrival ""
  set slack ""
  set start ""
  set hold ""
  set worst_pin ""
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL"} {
      continue
    }
    set pin [eco4_sta_pin $term]
    if {$pin eq ""} {
      continue
    }
    if {[$term isOutputSignal]} {
      continue
    }
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$term getNet] getSigType] eq "CLOCK"} {
      set value [get_property $pin arrival_max_rise]
      if {$value ne "" && ($arrival eq "" || $value < $arrival)} {
        set arrival $value
      }
      continue
    }
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < 1e6 && ($slack eq "" || $value < $slack)} {
      set slack $value
      set worst_pin $pin
    }
  }
  if {$worst_pin ne ""} {
    foreach path_end [find_timing_paths -to $worst_pin -path_delay max -corner slow -group_path_count 1] {
      set start_pin [lindex [[$path_end path] pins] end]
      set start_cell [lindex [get_cells -quiet -of_objects $start_pin] 0]
      if {$start_pin ne "" && $start_cell ne ""} {
        set start [get_name $start_cell]
      }
    }
  }
  # the paths that it starts with little hold slack, with their end registers
  # (the search's slack limit is in the timer's unit, ps)
  foreach path_end [find_timing_paths -from [get_cells -quiet [$inst getName]] -path_delay min \
                      -group_path_count 200 -endpoint_path_count 1 -slack_max 40] {
    # a pin of a partition can give its instance twice
    set end_cell [lindex [get_cells -quiet -of_objects [$path_end pin]] 0]
    lappend hold [list [expr {$end_cell eq "" ? "" : [get_name $end_cell]}] [expr {[$path_end slack] * 1e12}]]
  }
  return [list $arrival $slack $start $hold]
}

set_case_analysis 0 [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# Port registers of core_clk: the flops that a data port reaches through
# logic alone, or that reach one, clocked by core_clk (429, as sign-off counts
# them). For each one whose clock arrives more than 35 ps (three quarters of
# the limit) after their mean at the slow corner, every tree net on its clock
# path whose wire takes more than eco4_path_wire_ps is a candidate.
set eco4_port_late_ps 35.0
set eco4_path_wire_ps 10.0
set port_registers {}
foreach bterm [$eco_block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  # clocks, resets and the test controls reach every register
  if {[string match *clk* $port] || [string match *rst* $port] || [string match scan_* $port] || $port eq "test_mode"} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
      if {($forward && ![$term isInputSignal]) || (!$forward && ![$term isOutputSignal])} {
        continue
      }
      set inst [$term getInst]
      if {[eco4_sequential $inst]} {
        if {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
          dict set port_registers [$inst getName] $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ni {SIGNAL}} {
          continue
        }
        if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}
set arrivals {}
dict for {name inst} $port_registers {
  set pin [eco4_sta_pin [$inst findITerm CLK]]
  if {$pin eq ""} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"core_clk" ni $clocks} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    dict set arrivals $name $arrival
  }
}
set total 0.0
set latest 0.0
dict for {name arrival} $arrivals {
  set total [expr {$total + $arrival}]
  set latest [expr {max($latest, $arrival)}]
}
set port_mean [expr {$total / [dict size $arrivals]}]
puts [format "eco: %d core_clk port registers, clock arrival mean %.1f ps, latest %+.1f ps" \
  [dict size $arrivals] $port_mean [expr {$latest - $port_mean}]]

set candidates {}
dict for {name arrival} $arrivals {
  if {$arrival <= $port_mean + $eco4_port_late_ps} {
    continue
  }
  set term [[dict get $port_registers $name] findITerm CLK]
  while 1 {
    set net [$term getNet]
    set driver [eco4_driver $net]
    if {$driver eq "" || [eco4_sequential [$driver getInst]]} {
      break
    }
    if {[eco4_tree_net $net] && ![dict exists $candidates [$net getName]]} {
      set wire [eco4_wire_delay $net]
      if {$wire > $eco4_path_wire_ps} {
        dict set candidates [$net getName] [list port $wire]
      }
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set term $input
  }
}

# ---------------------------------------------------------------------------
# Clock-path slew: every core_clk tree net that the router gives the clock
# layers, with a load over the SDC's 70 ps at the slow corner.
set eco4_slew_ps 70.0
foreach net [$eco_block getNets] {
  if {![eco4_tree_net $net] || [dict exists $candidates [$net getName]]} {
    continue
  }
  set driver_pin [eco4_sta_pin [eco4_driver $net]]
  if {$driver_pin eq ""} {
    continue
  }
  set clocks [lmap clock [get_property $driver_pin clocks] {get_name $clock}]
  if {"core_clk" ni $clocks} {
    continue
  }
  set worst 0.0
  set over 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set pin [eco4_sta_pin $term]
    if {$pin eq ""} {
      continue
    }
    set slew [eco4_worst_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $eco4_slew_ps} {
      incr over
    }
  }
  if {$over} {
    dict set candidates [$net getName] [list slew [eco4_wire_delay $net] $over $worst]
  }
}

# ---------------------------------------------------------------------------
# What a net on M6 and M7 costs: the registers below it come earlier, by
# about 0.4 times its wire delay (its resistance falls to about 0.6 times).
# A net is taken only where that keeps, at the slow corner and counting the
# nets taken before it: eco4_setup_keep_ps of setup slack at every data input
# of the registers below (the worst path into each, whose start may move too);
# eco4_hold_keep_ps of hold slack on every path that they start (the paths
# to registers that move with them keep theirs), so that the round's hold
# repair (margin 10 ps) adds at most 10 ps to any path; every
# register below no earlier than the
# earliest core_clk register of the top now; and every port register below
# within eco4_port_early_ps before the port registers' mean. A port net that
# is short only of setup slack first has the worst paths into its short
# registers speeded up by SLVT twins, up to three times. The port nets go first,
# the longest wire first, then the slew nets, the shortest wire first. Hold is for the
# round's hold repair.
set eco4_delta_share 0.4
set eco4_setup_keep_ps 15.0
set eco4_port_early_ps 40.0
set earliest ""
foreach pin [all_registers -clock core_clk -clock_pins] {
  # the regional clock gates' latches stand at the root
  if {[string match ICG* [get_property [lindex [get_cells -of_objects $pin] 0] ref_name]]} {
    continue
  }
  set value [get_property $pin arrival_max_rise]
  if {$value ne "" && ($earliest eq "" || $value < $earliest)} {
    set earliest $value
  }
}
puts [format "eco: earliest core_clk register clock at %.1f ps" $earliest]
set order {}
dict for {name reason} $candidates {
  lassign $reason why wire
  lappend order [list $name [expr {$why eq "port" ? 0 : 1}] $wire]
}
set order [concat [lsort -index 2 -real -decreasing [lsearch -all -inline -index 1 -integer $order 0]] \
  [lsort -index 2 -real [lsearch -all -inline -index 1 -integer $order 1]]]
set eco4_hold_keep_ps 0.0
set eco4_swap_rounds 3
set timing {}
set shift {}
set chosen {}
set swapped 0
proc eco4_moved {name} {
  global shift
  return [expr {[dict exists $shift $name] ? [dict get $shift $name] : 0.0}]
}
# the budgets of a net's registers if they come delta earlier
proc eco4_evaluate {below delta} {
  global timing arrivals port_mean eco4_setup_keep_ps
  set keep_min ""
  set hold_min ""
  set arrive_min ""
  set port_min ""
  set short {}
  dict for {reg inst} $below {
    if {![dict exists $timing $reg]} {
      dict set timing $reg [eco4_register_timing $inst]
    }
    lassign [dict get $timing $reg] arrival slack start hold
    set moved [eco4_moved $reg]
    # the worst setup path into it keeps the shift of the register that
    # starts it, unless that one moves with it in this step
    if {$slack ne ""} {
      set launch [expr {$start ne "" ? [eco4_moved $start] : 0.0}]
      set after [expr {$slack - $moved + $launch - $delta}]
      if {$start ne "" && [dict exists $below $start]} {
        set after [expr {$after + $delta}]
      }
      if {$keep_min eq "" || $after < $keep_min} {
        set keep_min $after
      }
      if {$after < $eco4_setup_keep_ps} {
        lappend short $reg
      }
    }
    foreach path $hold {
      lassign $path end value
      set after [expr {$value - $moved - $delta + [eco4_moved $end]}]
      if {[dict exists $below $end]} {
        set after [expr {$after + $delta}]
      }
      if {$hold_min eq "" || $after < $hold_min} {
        set hold_min $after
      }
    }
    if {$arrival ne "" && ($arrive_min eq "" || $arrival - $moved - $delta < $arrive_min)} {
      set arrive_min [expr {$arrival - $moved - $delta}]
    }
    if {[dict exists $arrivals $reg]} {
      set offset [expr {[dict get $arrivals $reg] - $moved - $delta - $port_mean}]
      if {$port_min eq "" || $offset < $port_min} {
        set port_min $offset
      }
    }
  }
  return [list $keep_min $hold_min $arrive_min $port_min $short]
}
# the cells of the worst setup path into a register take their SLVT twins,
# whose outline and pins are the same (as in flow/vt_swap.tcl), so no wire
# changes and the timing read here stays exact
proc eco4_speed_up {reg} {
  global eco_block eco_db
  set inst [$eco_block findInst $reg]
  set worst ""
  set worst_pin ""
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [eco4_sta_pin $term]
    if {$pin eq ""} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < 1e6 && ($worst eq "" || $value < $worst)} {
      set worst $value
      set worst_pin $pin
    }
  }
  set count 0
  if {$worst_pin eq ""} {
    return 0
  }
  foreach path_end [find_timing_paths -to $worst_pin -path_delay max -corner slow -group_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set cell [lindex [get_cells -quiet -of_objects $pin] 0]
      if {$cell eq ""} {
        continue
      }
      set cell_inst [$eco_block findInst [get_name $cell]]
      if {$cell_inst eq "NULL"} {
        set cell_inst [sta::sta_to_db_inst $cell]
      }
      if {$cell_inst eq "NULL" || $cell_inst eq ""} {
        continue
      }
      set master [$cell_inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
        continue
      }
      set twin [$eco_db findMaster $name]
      if {$twin ne "NULL" && [$cell_inst swapMaster $twin]} {
        puts "eco: [$cell_inst getName] [$master getName] becomes $name"
        incr count
      }
    }
  }
  return $count
}
foreach entry $order {
  lassign $entry name kind wire
  set net [$eco_block findNet $name]
  set delta [expr {$eco4_delta_share * $wire}]
  set below [eco4_below $net]
  set reason [dict get $candidates $name]
  set tries 0
  while 1 {
    lassign [eco4_evaluate $below $delta] keep_min hold_min arrive_min port_min short
    set text [format "eco: tree net %s (%s, wire %.1f ps, %d registers below, %.1f ps earlier: setup slack %s, hold slack %s, earliest %s, port offset %s)" \
      $name [lindex $reason 0] $wire [dict size $below] $delta \
      [expr {$keep_min eq "" ? "none" : [format %.1f $keep_min]}] \
      [expr {$hold_min eq "" ? "none" : [format %.1f $hold_min]}] \
      [expr {$arrive_min eq "" ? "none" : [format %.1f $arrive_min]}] \
      [expr {$port_min eq "" ? "none" : [format %+.1f $port_min]}]]
    if {[lindex $reason 0] eq "slew"} {
      append text [format ", %d loads up to %.1f ps of slew" [lindex $reason 2] [lindex $reason 3]]
    }
    set other_fail [expr {($hold_min ne "" && $hold_min < $eco4_hold_keep_ps)
      || ($arrive_min ne "" && $arrive_min < $earliest)
      || ($port_min ne "" && $port_min < -$eco4_port_early_ps)}]
    # a port net short only of setup slack first speeds up the worst paths
    # into the registers that are short, and is judged again
    if {!$other_fail && [llength $short] && [lindex $reason 0] eq "port" && $tries < $eco4_swap_rounds} {
      incr tries
      set count 0
      foreach reg $short {
        incr count [eco4_speed_up $reg]
      }
      puts "$text: $count cells to SLVT on the paths into [llength $short] registers"
      incr swapped $count
      # everything that those paths touch is timed again
      set timing {}
      if {$count == 0} {
        set tries $eco4_swap_rounds
      }
      continue
    }
    break
  }
  if {$other_fail || [llength $short]} {
    puts "$text: left"
    continue
  }
  puts "$text: taken"
  dict for {reg inst} $below {
    dict set shift $reg [expr {[eco4_moved $reg] + $delta}]
  }
  dict set chosen $name [list [lindex $reason 0] $wire]
}
puts "eco: $swapped cells to SLVT"
set late_after ""
dict for {name arrival} $arrivals {
  set moved [expr {[dict exists $shift $name] ? [dict get $shift $name] : 0.0}]
  set offset [expr {$arrival - $moved - $port_mean}]
  if {$late_after eq "" || $offset > $late_after} {
    set late_after $offset
  }
}
puts [format "eco: latest port register at about %+.1f ps from the present mean after the round" $late_after]
unset_case_analysis [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# The edits: each chosen net made anew, then routed on M6 and M7 by the
# round's global route (flow/eco.tcl), whose signal layers stay the flow's.
set count 0
dict for {name reason} $chosen {
  set net [$eco_block findNet $name]
  lassign $reason why wire
  puts [format "eco: %s (%s, wire %.1f ps) routed again on M6 and M7" $name $why $wire]
  set rule [$net getNonDefaultRule]
  set terms [$net getITerms]
  set fresh [odb::dbNet_create $eco_block ${name}_eco4]
  $fresh setSigType CLOCK
  if {$rule ne "NULL"} {
    $fresh setNonDefaultRule $rule
  }
  foreach term $terms {
    $term disconnect
    $term connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  incr count
}
puts "eco: $count tree nets made anew for the clock layers M6 and M7"
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M6-$::env(TOP_LAYER)
