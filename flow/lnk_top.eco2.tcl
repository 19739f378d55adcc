# The top's edits of the second ECO round, sourced by flow/eco.tcl on the
# routed database after the threshold swap, with its parasitics read and
# before the round's repairs (slew, capacitance and hold). Every decision is
# taken from the unedited database's timing first; the edits follow. The
# round is meant for a few changes, so that its detailed route stays short.

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
# arrivals are read from the search's paths, so the search runs first
sta::worst_slack_cmd max

proc eco2_worst_slew {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc eco2_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# a buffer of the given master at a point, legalized later, that takes over
# the given input terms of a net
proc eco2_split {master name x y terms {clock 0}} {
  set block [ord::get_db_block]
  set net [[lindex $terms 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  $buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $block net_$name]
  if {$clock} {
    $feed setSigType CLOCK
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  foreach term $terms {
    $term disconnect
    $term connect $feed
  }
  return $buffer
}

set_case_analysis 0 [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# Lane trunks. The last wire of a partition's trunk can be long enough to hold
# the partition back: after the first round and the threshold swap on the
# clean build, lane 3's last wire runs about 110 um from its wire buffer
# (wire24148, BUFx12f) to the pin, which it reaches 88.9 ps later with
# 266.6 ps of slew; the partition's view then gives its receive outputs
# 303.6 ps from the pin against 260.9 ps on lane 2 (69 ps of slew), and five
# of the seven setup misses at sign-off start there. A trunk whose pin sees
# more than 150 ps of slew gets a BUFx12f half way along its last wire. The
# partition then launches earlier, and the round's hold repair takes the
# short paths from it (the transmit restripe's space_seen: 30.8 ps of hold
# slack at the fast corner from lane 3 before this round).
set lane_trunk_slew_ps 150.0
set trunk_plan {}
foreach lane [get_cells -filter "ref_name == lnk_lane" *] {
  set name [get_full_name $lane]
  set slew [eco2_worst_slew [get_pins $name/core_clk]]
  if {$slew <= $lane_trunk_slew_ps} {
    continue
  }
  set term [[$eco_block findInst $name] findITerm core_clk]
  set driver [eco2_driver [$term getNet]]
  if {$driver eq ""} {
    utl::error FLW 124 "eco: $name/core_clk has no driver"
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$term getAvgXY] found x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  puts [format "eco: %s/core_clk sees %.1f ps of slew from %s, a repeater at (%.1f, %.1f)" \
    $name $slew [[$driver getInst] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  lappend trunk_plan [list $name $term $x $y]
}

# ---------------------------------------------------------------------------
# Register clock pins. Sign-off bars a register's clock pin over 60 ps of slew
# at the typical corner; the first round's database has one, enable_txrp
# (76.21 ps at TT, 79.1 ps at SS), the transmit gate's enable flop beside the
# core_clk root, hung on a branch net (net24152) whose driver, a max-length
# buffer, stands about 110 um south of it. A register clock pin over the
# SDC's clock-path limit at the slow corner (70 ps) gets a BUFx4f of its own
# beside it, where the register's outputs keep 25 ps of setup slack for the
# buffer's delay (about 15 ps at the slow corner).
set clock_pin_slew_ps 70.0
set clock_pin_plan {}
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq ""} {
    continue
  }
  if {[[[$term getInst] getMaster] getType] ne "CORE"} {
    continue
  }
  set slew [eco2_worst_slew $pin]
  if {$slew <= $clock_pin_slew_ps} {
    continue
  }
  set out_slack ""
  foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    set s [get_property $out slack_max]
    if {$s ne "" && ($out_slack eq "" || $s < $out_slack)} {
      set out_slack $s
    }
  }
  if {$out_slack ne "" && $out_slack < 25.0} {
    puts [format "eco: %s sees %.1f ps of clock slew; outputs %.1f ps, left" [get_full_name $pin] $slew $out_slack]
    continue
  }
  lassign [$term getAvgXY] found x y
  puts [format "eco: %s sees %.1f ps of clock slew; outputs %s ps, a buffer beside it" [get_full_name $pin] $slew $out_slack]
  lappend clock_pin_plan [list $term $x $y]
}

# ---------------------------------------------------------------------------
# Long wires on the failing paths. After the first round and the threshold
# swap, the worst paths from lane 2 into the receive restripe (-31.9 ps at
# sign-off, u_lane2/rx_head_block[3] to u_rx.u_restripe.drain_left[3]) cross
# the north band three times on wires of 104 to 142 um between placement
# buffers (place23455, place18954, place17518), each 40 to 55 ps by itself
# and arriving with 117 to 165 ps of slew, with every cell on them SLVT
# already. A wire on a failing path is split half way where it is long (over
# 80 um from its driver to the path's next input) and slow (over 40 ps): the
# wire's own delay grows with the square of its length, and the next cell's
# delay with the slew that the wire gives it. The first round used 60 ps,
# which left these wires alone. The far inputs of one driver share a
# repeater, half way to their centre.
set long_wire_ps 40.0
set long_wire_um 80.0
set repeater_plan {}
set repeater_driver {}
# the paths' pin names are taken first: the path ends do not outlive the
# property queries below, which update the search
set failing_paths {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set names {}
  foreach pin [[$path_end path] pins] {
    lappend names [get_full_name $pin]
  }
  puts [format "eco: %s misses setup by %.1f ps" [get_full_name [$path_end pin]] [expr {-[$path_end slack] * 1e12}]]
  lappend failing_paths $names
}
foreach names $failing_paths {
  set driver ""
  foreach name [lreverse $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set driver ""
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      continue
    }
    if {$driver eq ""} {
      continue
    }
    # the launch clock's tree is on the path too, and stays as built
    if {[[[sta::sta_to_db_pin $driver] getNet] getSigType] eq "CLOCK"} {
      set driver ""
      continue
    }
    set wire 0.0
    foreach edge {rise fall} {
      set to [get_property $pin arrival_max_$edge]
      set from [get_property $driver arrival_max_$edge]
      if {$to ne "" && $from ne ""} {
        set wire [expr {max($wire, $to - $from)}]
      }
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    if {$wire > $long_wire_ps && $length > $long_wire_um} {
      set driver_name [get_full_name $driver]
      if {![dict exists $repeater_plan $driver_name $name]} {
        puts [format "eco: wire %s to %s %.1f ps, %.1f um" $driver_name $name $wire $length]
        dict set repeater_plan $driver_name $name [list $x1 $y1]
      }
      if {![dict exists $repeater_driver $driver_name]} {
        dict set repeater_driver $driver_name [list $x0 $y0]
      }
    }
    set driver ""
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# The edits.
set trunk_master [$eco_db findMaster BUFx12f_ASAP7_75t_SL]
foreach plan $trunk_plan {
  lassign $plan name term x y
  eco2_split $trunk_master clkrep2_trunk_$name $x $y [list $term] 1
}
puts "eco: [llength $trunk_plan] lane trunk repeaters"

set pin_master [$eco_db findMaster BUFx4f_ASAP7_75t_SL]
set count 0
foreach plan $clock_pin_plan {
  lassign $plan term x y
  eco2_split $pin_master clkrep2_pin_$count $x $y [list $term] 1
  incr count
}
puts "eco: $count register clock pins buffered"

set repeaters 0
dict for {driver_name loads} $repeater_plan {
  lassign [dict get $repeater_driver $driver_name] x0 y0
  set xs 0.0
  set ys 0.0
  dict for {name location} $loads {
    lassign $location x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [dict size $loads]
  set x [expr {($x0 + $xs / $count) / 2000.0}]
  set y [expr {($y0 + $ys / $count) / 2000.0}]
  set pins [get_pins [dict keys $loads]]
  if {$count > 1} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_full_name [get_nets -of_objects [get_pins $driver_name]]] \
      -load_pins $pins -location [list $x $y] -buffer_name eco2_repeater_$repeaters
  } else {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pins \
      -location [list $x $y] -buffer_name eco2_repeater_$repeaters
  }
  puts [format "eco: a repeater at (%.1f, %.1f) for %d inputs on %s" $x $y $count $driver_name]
  incr repeaters
}
puts "eco: $repeaters repeaters on long wires of failing paths"
