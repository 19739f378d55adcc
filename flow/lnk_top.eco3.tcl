# The top's edits of the third ECO round, sourced by flow/eco.tcl on the
# routed database of the second round (13_eco2), with its parasitics read and
# before the round's repairs (slew, capacitance and hold). Every decision is
# taken from the unedited database's timing first; the edits follow. The
# round is meant for a few changes, so that its detailed route stays short.
#
# Sign-off on the second round's database (flow commit 6c33d2e) left four
# kinds of miss, each traced here to a wire or a weak driver:
#  - port skew of core_clk: the host receive registers (m_axis_*) clocked
#    54.4 ps after the port registers' mean at the slow corner (limit 47.05);
#  - clock slew: one register clock pin at 62.7 ps at the typical corner
#    (limit 60), u_rx.gen_vl[4].read_word[94];
#  - setup: -16.3 ps at one endpoint, train_own_map[0] to tx_block[65];
#  - slew: one signal pin at 342.9 ps at the slow corner (limit 320),
#    _122021_/B.

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
# arrivals and slews are read from the search, so the search runs first
sta::worst_slack_cmd max

proc eco3_worst_slew {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc eco3_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc eco3_output_slack {cell} {
  set worst ""
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    set s [get_property $out slack_max]
    if {$s ne "" && ($worst eq "" || $s < $worst)} {
      set worst $s
    }
  }
  return $worst
}

# a clock buffer of the given master at a point, legalized later, that takes
# over the given input terms of a net
proc eco3_clock_split {master name x y terms} {
  set block [ord::get_db_block]
  set net [[lindex $terms 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  $buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $block net_$name]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  foreach term $terms {
    $term disconnect
    $term connect $feed
  }
  return $buffer
}

# the centre of a list of terms, in database units
# the timing pin of a database term; the database's names carry the
# escapes that the pin search needs
proc eco3_sta_pin {term} {
  return [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc eco3_centre {terms} {
  set xs 0.0
  set ys 0.0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [llength $terms]
  return [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
}

set_case_analysis 0 [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# Tree nets with far loads. The m_axis registers hang below
# clknet_5_30_0_gate_vlbuf.gated_clk, whose driver stands at about
# (268, 124) um and whose loads form two groups: two branch buffers beside it
# and, about 90 um north, two branch buffers and the clock buffers of
# u_rx.gen_vl[4]'s SRAMs. The far group sees 130 ps of slew and arrives 42 ps
# after the driver's output; the branch buffers there then take 44 ps in
# place of about 30, and the host receive registers below them arrive 40 to
# 60 ps after the port registers' mean. Their own setup slack (25.0 ps at
# m_axis_tdata[93]) leaves no room to feed the far group from a level higher.
# The port registers are the flops that a data port reaches through logic
# alone, or that reach one. For each one whose clock arrives more than 35 ps (three
# quarters of the limit) after their mean at the slow corner, the tree nets
# on its clock path are walked up to the clock gate or port; a net whose
# load on that path sees over 100 ps of slew gets a BUFx12f half way from its
# driver to the centre of its loads over that slew, which it takes over.
# Other tree nets with slow loads are left as they are: a repeater moves
# every register below them, and setup is not repaired in this round.
set tree_slew_ps 100.0
set port_late_ps 35.0
proc eco3_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}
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
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {($forward && ![$term isInputSignal]) || (!$forward && ![$term isOutputSignal])} {
        continue
      }
      set inst [$term getInst]
      if {[eco3_sequential $inst]} {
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
  set pin [eco3_sta_pin [$inst findITerm CLK]]
  if {$pin eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    dict set arrivals $name $arrival
  }
}
set total 0.0
dict for {name arrival} $arrivals {
  set total [expr {$total + $arrival}]
}
set port_mean [expr {$total / [dict size $arrivals]}]
puts [format "eco: %d port registers, clock arrival mean %.1f ps" [dict size $arrivals] $port_mean]

set tree_nets {}
dict for {name arrival} $arrivals {
  if {$arrival <= $port_mean + $port_late_ps} {
    continue
  }
  set term [[dict get $port_registers $name] findITerm CLK]
  # up the tree: the net that feeds this load, then its driver's input
  while 1 {
    set net [$term getNet]
    if {$net eq "NULL"} {
      break
    }
    set pin [eco3_sta_pin $term]
    if {$pin ne "" && [eco3_worst_slew $pin] > $tree_slew_ps} {
      dict set tree_nets [$net getName] $net
    }
    set driver [eco3_driver $net]
    if {$driver eq "" || [eco3_sequential [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set term $input
  }
}

set tree_plan {}
foreach net [dict values $tree_nets] {
  set driver [eco3_driver $net]
  set far {}
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set pin [eco3_sta_pin $term]
    if {$pin eq ""} {
      continue
    }
    set slew [eco3_worst_slew $pin]
    if {$slew > $tree_slew_ps} {
      lappend far $term
      set worst [expr {max($worst, $slew)}]
    }
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [eco3_centre $far] x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  puts [format "eco: tree net %s: %d loads up to %.1f ps of slew, a repeater at (%.1f, %.1f)" \
    [$net getName] [llength $far] $worst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  lappend tree_plan [list $far $x $y]
}

# ---------------------------------------------------------------------------
# Register clock pins. Sign-off bars a clock pin over 60 ps of slew at the
# typical corner. The second round buffered register clock pins over 70 ps at
# the slow corner, the SDC's clock-path limit, and left
# u_rx.gen_vl[4].read_word[94] at 69.2 ps there (62.7 ps at TT): it stands
# about 18 ps of wire from its leaf buffer (clkbuf_leaf_491, nine loads).
# A register clock pin over 60 ps at the slow corner, which is above its
# slew at the typical one, gets a BUFx4f half way from its leaf driver, where
# its outputs keep 25 ps of setup slack for the buffer's delay. Pins whose net
# gets a tree repeater above are left to it.
set clock_pin_slew_ps 60.0
set clock_pin_plan {}
set tree_nets {}
foreach plan $tree_plan {
  foreach term [lindex $plan 0] {
    dict set tree_nets [[$term getNet] getName] 1
  }
}
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq ""} {
    continue
  }
  if {[[[$term getInst] getMaster] getType] ne "CORE" || [dict exists $tree_nets [[$term getNet] getName]]} {
    continue
  }
  set slew [eco3_worst_slew $pin]
  if {$slew <= $clock_pin_slew_ps} {
    continue
  }
  set out_slack [eco3_output_slack [get_cells -of_objects $pin]]
  if {$out_slack ne "" && $out_slack < 25.0} {
    puts [format "eco: %s sees %.1f ps of clock slew; outputs %.1f ps, left" [get_full_name $pin] $slew $out_slack]
    continue
  }
  set driver [eco3_driver [$term getNet]]
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$term getAvgXY] found x1 y1
  puts [format "eco: %s sees %.1f ps of clock slew; outputs %s ps, a buffer half way from %s" \
    [get_full_name $pin] $slew $out_slack [[$driver getInst] getName]]
  lappend clock_pin_plan [list $term [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# ---------------------------------------------------------------------------
# Weak drivers on failing and near paths. The worst setup path after the
# second round (train_own_map[0] to tx_block[65], -16.3 ps) runs through
# place24775 (BUFx3, 103.5 ps of output slew), wire32308 (BUFx2, 72.8 ps) and
# wire32377 (BUFx2, 129.6 ps into 25.6 fF, 110 ps by itself), repair buffers
# left at their first size, and starts at a scan flop (SDFHx2) whose output
# sees 133.5 ps of slew. On every path that fails setup at the slow corner,
# a BUFx2 or BUFx3 whose output slew is over 60 ps becomes a BUFx6f, and a
# scan flop whose output slew is over 100 ps becomes an SDFHx4, both SLVT.
# (The search's slack limit, 10e-12, is read in the timer's unit, ps, so it
# takes the paths under zero slack; it was meant as 10 ps.)
set weak_plan {}
set path_pins {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max 10e-12 -sort_by_slack] {
  puts [format "eco: %s has %.1f ps of setup slack" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  foreach pin [[$path_end path] pins] {
    lappend path_pins [get_full_name $pin]
  }
}
foreach name [lsort -unique $path_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set slew [eco3_worst_slew $pin]
  set target ""
  if {[regexp {^BUFx[23]_ASAP7_75t_} $master] && $slew > 60.0} {
    set target BUFx6f_ASAP7_75t_SL
  } elseif {[regexp {^SDFHx[12]_ASAP7_75t_} $master] && $slew > 100.0} {
    set target SDFHx4_ASAP7_75t_SL
  }
  if {$target ne "" && ![dict exists $weak_plan [$inst getName]]} {
    puts [format "eco: %s (%s) drives %.1f ps of slew on a near path, becomes %s" [$inst getName] $master $slew $target]
    dict set weak_plan [$inst getName] $target
  }
}

# ---------------------------------------------------------------------------
# Signal pins near the slew limit. _122021_/B, on the transmit blocks' logic,
# sees 342.9 ps of slew at the slow corner (limit 320) at the end of a wire
# from wire32140 (BUFx16f, 36 fF); the rounds' slew repair did not take it,
# since the resizer times new and changed wires by wire-load models. A signal
# input over 90% of the limit (288 ps) at the slow corner gets a BUFx6f half
# way from its driver; the far inputs of one driver share it.
set slew_limit_ps 320.0
set slew_plan {}
foreach net [$eco_block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver [eco3_driver $net]
  if {$driver eq ""} {
    continue
  }
  set far {}
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[[$term getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    set pin [eco3_sta_pin $term]
    if {$pin eq ""} {
      continue
    }
    set slew [eco3_worst_slew $pin]
    if {$slew > 0.9 * $slew_limit_ps} {
      lappend far [get_full_name $pin]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {![llength $far]} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  set terms [lmap name $far {sta::sta_to_db_pin [get_pins $name]}]
  lassign [eco3_centre $terms] x1 y1
  set x [expr {($x0 + $x1) / 2000.0}]
  set y [expr {($y0 + $y1) / 2000.0}]
  puts [format "eco: net %s: %d inputs up to %.1f ps of slew, a repeater at (%.1f, %.1f)" \
    [$net getName] [llength $far] $worst $x $y]
  lappend slew_plan [list [$net getName] $far $x $y]
}
unset_case_analysis [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# The edits.
set tree_master [$eco_db findMaster BUFx12f_ASAP7_75t_SL]
set count 0
foreach plan $tree_plan {
  lassign $plan terms x y
  eco3_clock_split $tree_master clkrep3_tree_$count $x $y $terms
  incr count
}
puts "eco: $count tree repeaters"

set pin_master [$eco_db findMaster BUFx4f_ASAP7_75t_SL]
set count 0
foreach plan $clock_pin_plan {
  lassign $plan term x y
  eco3_clock_split $pin_master clkrep3_pin_$count $x $y [list $term]
  incr count
}
puts "eco: $count register clock pins buffered"

set count 0
dict for {name target} $weak_plan {
  set inst [$eco_block findInst $name]
  set master [$eco_db findMaster $target]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 125 "eco: $name cannot become $target"
  }
  incr count
}
puts "eco: $count weak drivers resized"

set count 0
foreach plan $slew_plan {
  lassign $plan net_name far x y
  set pins [get_pins $far]
  if {[llength $far] > 1} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net $net_name -load_pins $pins \
      -location [list $x $y] -buffer_name eco3_slew_$count
  } else {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pins \
      -location [list $x $y] -buffer_name eco3_slew_$count
  }
  incr count
}
puts "eco: $count repeaters for signal slew"
