# The top's own edits on the routed database, sourced by the ECO step after
# it has read the routed parasitics and before its repairs. Every decision
# below is taken from the unedited database's timing first; the edits follow.

proc tree_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# latest arrival at a clock pin, in seconds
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

# a chain of BUFx2 delay buffers between a clock pin and its net, beside it
proc delay_sink {term count tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  lassign [$term getAvgXY] found x y
  set feed [$term getNet]
  $term disconnect
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master clkdelay_${tag}_$i]
    $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block clknet_delay_${tag}_$i]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
  }
  $term connect $feed
}

set eco_block [ord::get_db_block]
# arrivals are read from the search's paths, so the search runs first
sta::worst_slack_cmd max

# ---------------------------------------------------------------------------
# Regions: each region's sinks and their arrivals, with the routed wires.
set region_roots {core_clk_ungated gate_lane0.gated_clk gate_lane1.gated_clk gate_lane2.gated_clk
                  gate_lane3.gated_clk gate_vlbuf.gated_clk gate_txrp.gated_clk}
set sink_arrival {}
set all_arrivals {}
set branch_plan {}
foreach root $region_roots {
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
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        # the flops behind the RTL's own clock gates count in their region
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } elseif {![string match clkload* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        set arrival [clock_arrival $iterm]
        if {$arrival eq ""} {
          continue
        }
        lappend arrivals $arrival
        lappend all_arrivals $arrival
        dict set sink_arrival [$inst getName] $arrival
        if {$branch} {
          lappend branch_sinks [list $iterm $arrival]
        }
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  if {![llength $arrivals]} {
    continue
  }
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

  # The tree builder hangs a few flops straight on a branch net of a region
  # (route-5: u_ctrl.s_axis_tvalid_reg, tready_hold and link_start on the
  # third level of the ungated branch), where they arrive 30 to 70 ps before
  # the rest of the region. Two of them are port registers, so they set the
  # port skew. Each such flop more than 20 ps early gets a chain of delay
  # buffers of its own, one for each 33 ps (a BUFx2 at the slow corner).
  foreach sink $branch_sinks {
    lassign $sink iterm arrival
    if {$arrival > $median - 20e-12} {
      continue
    }
    set count [expr {max(1, int(round(($median - $arrival) / 33e-12)))}]
    puts [format "eco: %s %.1f ps before its region's median on %s, %d delay buffers" \
      [[$iterm getInst] getName] [expr {($median - $arrival) * 1e12}] [[$iterm getNet] getName] $count]
    lappend branch_plan [list $iterm $count]
  }
}
set branch_names {}
foreach plan $branch_plan {
  lappend branch_names [[[lindex $plan 0] getInst] getName]
}
set all_arrivals [lsort -real $all_arrivals]
set core_median [lindex $all_arrivals [expr {[llength $all_arrivals] / 2}]]
set core_latest [lindex $all_arrivals end]
# the earliest sink that keeps its place: the flops on branch nets get their
# own delay chains above
set kept {}
dict for {name arrival} $sink_arrival {
  if {[lsearch -exact $branch_names $name] < 0} {
    lappend kept $arrival
  }
}
set core_earliest [tcl::mathfunc::min {*}$kept]
puts [format "eco: core_clk sinks of the top: median %.1f ps, latest %.1f ps, earliest kept %.1f ps" \
  [expr {$core_median * 1e12}] [expr {$core_latest * 1e12}] [expr {$core_earliest * 1e12}]]


# ---------------------------------------------------------------------------
# Useful skew. Route-5's worst setup paths (-71.5 ps at the slow corner, 105
# endpoints) ran from the read lookup registers through the flag array's
# select tree to read_end and read_odd, and on through the receive restripe
# and the transmit blocks; repair at the ECO step could not reach them (see
# flow/lnk_top.mk). Each failing endpoint's flop gets a chain of delay
# buffers of its own on its clock pin (BUFx2, 33 ps each at the slow corner,
# taken as 15 at the fast one): enough to meet setup with 10 ps to spare, as
# far as its own outputs' setup slack and its D input's hold slack leave
# 10 ps, and no later than the top's latest sink or its earliest plus 95 ps,
# so that the spread of the sinks does not grow past the skew limit of 100 ps
# once the transmit region's long branches are split (below; route-6 held the
# read_end flops to one buffer with a bound of the median plus 60 ps).
# Tried on route-5's final database and parasitics with a bound of the median
# plus 60 ps, 76 of the 105 flops got one or two buffers and the worst setup
# slack went from -71.5 to -36.7 ps (the rest are transmit blocks whose
# clocks arrive late already).
set eco_step 33.0
set eco_fast_step 15.0
set_case_analysis 0 [get_ports {scan_en test_mode}]
set failing {}
set failing_paths {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  # the pin and its cell are netlist objects, which outlive the path ends
  lappend failing [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
  set names {}
  foreach pin [[$path_end path] pins] {
    lappend names [get_full_name $pin]
  }
  lappend failing_paths [lreverse $names]
}
puts "eco: [llength $failing] endpoints miss setup in the functional mode"
set skew_plan {}
foreach end $failing {
  lassign $end pin slack
  set pin_name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_hierarchical] || [get_property [get_lib_cells -of_objects $cell] is_memory]} {
    puts "eco: $pin_name is not a flop of the top, left to the repairs"
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $skew_plan [$inst getName]] || [lsearch -exact $branch_names [$inst getName]] >= 0} {
    continue
  }
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    puts "eco: $pin_name has no clock pin, left to the repairs"
    continue
  }
  set arrival [clock_arrival $clock_term]
  if {$arrival eq ""} {
    puts "eco: $pin_name has no clock arrival, left to the repairs"
    continue
  }
  set arrival [expr {$arrival * 1e12}]
  set room [expr {min($core_latest, $core_earliest + 95e-12) * 1e12 - $arrival}]
  set out_slack ""
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    set s [get_property $out slack_max]
    if {$s ne "" && ($out_slack eq "" || $s < $out_slack)} {
      set out_slack $s
    }
  }
  set hold_slack ""
  foreach in [get_pins -of_objects $cell -filter "direction == input"] {
    # the scan input counts too: the hold repair that follows times the
    # new delay chain without its wires, so it cannot be relied on to mend
    # a scan path that the delay makes short
    if {[get_property $in lib_pin_name] ni {D SI}} {
      continue
    }
    set s [get_property $in slack_min]
    if {$s ne "" && ($hold_slack eq "" || $s < $hold_slack)} {
      set hold_slack $s
    }
  }
  set need [expr {int(ceil((10.0 - $slack) / $eco_step))}]
  set most [expr {int(floor($room / $eco_step))}]
  if {$out_slack ne ""} {
    set most [expr {min($most, int(floor(($out_slack - 10.0) / $eco_step)))}]
  }
  if {$hold_slack ne ""} {
    set most [expr {min($most, int(floor(($hold_slack - 10.0) / $eco_fast_step)))}]
  }
  set count [expr {min($need, $most)}]
  puts [format "eco: %s setup %.1f ps, clock at %.1f ps, outputs %s ps, hold %s ps: %d delay buffers" \
    $pin_name $slack $arrival $out_slack $hold_slack [expr {max($count, 0)}]]
  if {$count >= 1} {
    dict set skew_plan [$inst getName] $count
  }
}

# Long wires on the failing paths. Route-6's worst path that no capture delay
# reached (tx_block[2], -61.6 ps on the routed database) ran through a
# 156 um wire between two placement buffers (place16296 BUFx10 to place16295
# BUFx12f) that took 137 ps by itself: routed, the wire is slower than the
# placement estimate that the repairs saw. A wire on a failing path is split
# where it is long (over 80 um from its driver to the path's next input) and
# slow (over 60 ps): the delay of a wire grows with the square of its length,
# so a repeater half way takes off about half of it, less its own delay.
# Short wires with that delay are left alone: their delay is the whole net's
# load, which a repeater for one input does not take away (the first trial
# of this ECO listed 23 to 47 um wires of a high-fanout net at 86 to 90 ps).
# The far inputs of one driver share a repeater, half way to their centre.
set long_wire_ps 60.0
set long_wire_um 80.0
set repeater_plan {}
set repeater_driver {}
foreach names $failing_paths {
  set driver ""
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # ports start and end the paths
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

# Long clock branches. The tree builder hangs leaf buffers spread over
# 100 um on one branch net in the transmit region (route-6, routed:
# clknet_5_0_0_gate_txrp, 11 leaves over 97 by 89 um, and
# clknet_3_4_0_gate_txrp, 16 leaves over 102 by 32 um), whose far leaf inputs
# see 200 to 210 ps of slew at the slow corner and hold the region's tail
# (478.8 ps) and most of the clock-path slew misses. Each core_clk branch net
# below a regional gate whose worst leaf input slew is over 150 ps gets a
# repeater (BUFx12f) for the half of its leaves farther from its driver, at
# their centre; the near half stays on the driver, which then drives less
# wire. (Three earlier attempts at clock-path slew, listed in the plan,
# buffered every long tree net or the whole tree and made every region
# later; this one takes only the branches that miss by more than twice the
# limit.)
set branch_split_ps 150.0
set split_plan {}
foreach net [$eco_block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_gate_(txrp|vlbuf)\.gated_clk$} [$net getName]]} {
    continue
  }
  set driver ""
  set leaves {}
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
      continue
    }
    lassign [$term getAvgXY] found x y
    lappend leaves [list $term $x $y]
    set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$driver eq "" || $worst <= $branch_split_ps || [llength $leaves] < 4} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set ranked {}
  foreach leaf $leaves {
    lassign $leaf term x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $term $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sx 0.0
  set sy 0.0
  set terms {}
  foreach leaf $far {
    lassign $leaf distance term x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend terms $term
  }
  set cx [expr {int($sx / [llength $far])}]
  set cy [expr {int($sy / [llength $far])}]
  puts [format "eco: branch %s, %d leaves, worst leaf input slew %.1f ps: a repeater at (%.1f, %.1f) for the %d farther" \
    [$net getName] [llength $leaves] $worst [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [llength $far]]
  lappend split_plan [list $net $terms $cx $cy]
}
unset_case_analysis [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# The edits.
set delayed 0
foreach plan $branch_plan {
  lassign $plan iterm count
  delay_sink $iterm $count sink_$delayed
  incr delayed
}
puts "eco: $delayed clock sinks on branch nets delayed"

set delayed 0
dict for {name count} $skew_plan {
  delay_sink [[$eco_block findInst $name] findITerm CLK] $count setup_$delayed
  incr delayed
}
puts "eco: $delayed flops delayed for setup"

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
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [get_pins $driver_name]]] \
      -load_pins $pins -location [list $x $y] -buffer_name eco_repeater_$repeaters
  } else {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
      -location [list $x $y] -buffer_name eco_repeater_$repeaters
  }
  puts [format "eco: a repeater at (%.1f, %.1f) for %d inputs on %s" $x $y $count $driver_name]
  incr repeaters
}
puts "eco: $repeaters repeaters on long wires of failing paths"

set split 0
set clock_repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach plan $split_plan {
  lassign $plan net terms cx cy
  set buffer [odb::dbInst_create $eco_block $clock_repeater clkrep_$split]
  $buffer setLocation [expr {$cx - $cx % 54}] [expr {$cy - $cy % 270}]
  $buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $eco_block clknet_rep_$split]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  foreach term $terms {
    $term disconnect
    $term connect $feed
  }
  incr split
}
puts "eco: $split clock branches split"

# ---------------------------------------------------------------------------
# The tree step balances the regions with placement parasitics, and the lane
# regions came out about 45 ps before the others once routed (route-5: the
# partitions' flops at 345 to 360 ps against medians of 393 to 402 ps), which
# set both the skew across the levels and the hold misses from the
# partitions into the receive restripe. The regions are balanced again here
# with the routed wires: an early region's root gets BUFx2 delay buffers,
# one for each 24 ps that its median sink lies before the latest region's.
# The new nets above have no parasitics yet, so their wires count as none.
source flow/lnk_top.balance.tcl
set ::region_roots $region_roots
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

# ---------------------------------------------------------------------------
# ring_clk. The tree builder balances the partitions' ring_clk pins against
# the top's ring registers (ring_clk_regs, behind its delay buffers), and the
# repair after it put a wire buffer (route-6: wire24157, BUFx16f) on the
# branch to two partitions. Read on route-6's routed database, the partitions'
# pins arrive at 205 to 292 ps and the top's ring registers at 246 ps; flat
# timing with the partitions' wires (scripts/boundary_spef.py) put the
# partitions' ring flops at 300 to 414 ps and the top's at 247 ps, a skew of
# 169 ps against the limit of 100. Each partition counts at its pin's
# arrival plus its Liberty view's min ring_clk tree path (65.9 ps at the
# slow corner), the top at its registers' median; the early ones get BUFx2
# delay buffers, one for each 24 ps before the latest: on the partition's
# pin (a chain of its own) or at the registers' root.
proc partition_clock_path {port kind} {
  set lib [lindex [lsearch -all -inline -glob $::env(MACRO_LIBS_SLOW) *lnk_lane_slow.lib] 0]
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern [format {pin\("%s"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $port $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 114 "no $port $kind clock tree path in $lib"
  }
  return $value
}
set ring_path [partition_clock_path ring_clk min]
sta::worst_slack_cmd max
set ring_groups {}
foreach lane [get_cells -filter "ref_name == lnk_lane" *] {
  set time [late_arrival [get_pins [get_full_name $lane]/ring_clk]]
  if {$time eq ""} {
    utl::error FLW 115 "[get_full_name $lane]/ring_clk has no ring_clk arrival"
  }
  dict set ring_groups [get_full_name $lane] [expr {$time + $ring_path}]
}
dict set ring_groups ring_clk_regs [lindex [region_figures ring_clk_regs] 0]
set ring_target [tcl::mathfunc::max {*}[dict values $ring_groups]]
dict for {group time} $ring_groups {
  set count [expr {int(floor(($ring_target - $time) / 24.0))}]
  puts [format "eco: ring_clk %s at %.1f ps, %.1f ps before the latest, %d delay buffers" \
    $group $time [expr {$ring_target - $time}] $count]
  if {$count < 1} {
    continue
  }
  if {$group eq "ring_clk_regs"} {
    insert_delay ring_clk_regs $count
  } else {
    delay_sink [[$eco_block findInst $group] findITerm ring_clk] $count ring_$group
  }
}

# ---------------------------------------------------------------------------
# Routing violations left by the detailed route. The clean build's route ended
# with one M2 spacing violation between a signal net and an SRAM macro's pin
# (reports/route_drc.rpt). The ECO's own detailed route only routes the nets
# whose wires are removed, so every signal net that the route's report names
# loses its wires here and is routed again with the others. The report must
# exist; a line naming a net that the database does not hold stops the stage.
set drc_report $build_dir/reports/route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 122 "eco: $drc_report is missing"
}
set handle [open $drc_report]
set drc_text [read $handle]
close $handle
set drc_nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $drc_text] {
  set name [string map {\\ {}} $name]
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 123 "eco: the route's violation report names net $name, which the database does not hold"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set drc_nets $name $net
}
set drc_count 0
foreach net [dict values $drc_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr drc_count
  }
}
puts "eco: $drc_count nets named in the route's violation report to route again"
