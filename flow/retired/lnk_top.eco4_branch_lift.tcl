# Not part of the build or CI. The second version of the top's fourth ECO
# round, as it ran at commit 3e26b45 (make top-final, stage 15_eco4 on
# 14_eco3): it fed clkbuf_4_15_0_gate_vlbuf.gated_clk from one tree level
# higher. Its round read setup -56.3 ps at two endpoints and hold -1.26 ps in
# the flow's extraction (record third and fourth ECO rounds), and the layout
# that the flow now builds stops at the third round. To run it again, check
# out 3e26b45.
#
# The top's edits of the fourth ECO round, sourced by flow/eco.tcl on the
# routed database of the third round (14_eco3), with its parasitics read and
# before the round's repairs (slew, capacitance and hold).
#
# The third round's tree repeater (clkrep3_tree_0, half way along
# clknet_5_30_0_gate_vlbuf.gated_clk to its far group of loads) took the far
# group's slew from 133 to 49 ps, but the two routed halves of the wire
# (14 and 12 ps at the slow corner, on M4 and M5) and the repeater (22 ps)
# cost about what the single wire did, and the host receive registers below
# it came only 3.7 ps earlier in the flow's extraction: m_axis_tdest[2] still
# arrives 58.5 ps after the port registers' mean there, against the limit of
# 47.05 ps (flow/lnk_top.eco3.tcl gives the first reading).
#
# A first version of this round fed that repeater from one level higher
# (clknet_4_15_0) as a BUFx6f. The far group came 12.4 ps earlier, but the
# repeater's wire from clkbuf_4_15_0 loaded that buffer, its other branch
# (clkbuf_5_31_0) came 10 to 14 ps later, and its port registers
# (u_rx.u_out_queue.read_slot, m_axis_tlast, m_axis_tdata[117]) then led at
# 53 to 58 ps after the mean (record third and fourth ECO rounds).
#
# So the whole branch is moved instead: the lowest tree buffer above every
# port register that arrives more than 35 ps after their mean at the slow
# corner is fed from its driver's input net, one level higher, and the
# registers below it move together, so that the paths among them keep their
# slack. On the third round's database that buffer is clkbuf_4_15_0 (290
# sinks, the receive output queue and the host receive registers). Tried
# there with the placement's wire estimates (the project's probe, not
# committed; that estimate read the third round's repeater as 1.6 ps where
# the extraction read 3.7), the branch came 17 ps earlier, the worst setup
# slack at its sinks' inputs fell from 48.8 to 33.8 ps and the worst hold
# slack of the paths it launches stayed at 23.3 ps.

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
sta::worst_slack_cmd max

proc eco4_sta_pin {term} {
  return [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc eco4_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc eco4_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

set port_late_ps 35.0
set_case_analysis 0 [get_ports {scan_en test_mode}]

# the port registers, as the third round finds them: the flops that a data
# port reaches through logic alone, or that reach one
set port_registers {}
foreach bterm [$eco_block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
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
  # core_clk's port registers only, as sign-off takes a mean for each clock
  if {$pin ne "" && "core_clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
}
set total 0.0
dict for {name arrival} $arrivals {
  set total [expr {$total + $arrival}]
}
set port_mean [expr {$total / [dict size $arrivals]}]
puts [format "eco: %d port registers, clock arrival mean %.1f ps" [dict size $arrivals] $port_mean]

# the clock path of each late port register, from the register up to the
# clock gate or port
set paths {}
dict for {name arrival} $arrivals {
  if {$arrival <= $port_mean + $port_late_ps} {
    continue
  }
  set chain {}
  set term [[dict get $port_registers $name] findITerm CLK]
  while 1 {
    set net [$term getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [eco4_driver $net]
    if {$driver eq "" || [eco4_sequential [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      # a clock gate or the root: the walk ends
      break
    }
    lappend chain [$inst getName]
    set term $input
  }
  lappend paths $chain
  puts [format "eco: %s %.1f ps after the mean, below %s" $name [expr {$arrival - $port_mean}] [lrange $chain end-5 end]]
}
unset_case_analysis [get_ports {scan_en test_mode}]

# the lowest buffer common to every path: the first of one path that the
# others hold too
set common ""
if {[llength $paths]} {
  foreach name [lindex $paths 0] {
    set everywhere 1
    foreach chain $paths {
      if {[lsearch -exact $chain $name] < 0} {
        set everywhere 0
        break
      }
    }
    if {$everywhere} {
      set common $name
      break
    }
  }
}
set lifted 0
if {$common ne ""} {
  set inst [$eco_block findInst $common]
  set input [$inst findITerm A]
  set parent [eco4_driver [$input getNet]]
  set parent_input [[$parent getInst] findITerm A]
  if {$parent_input eq "NULL"} {
    puts "eco: $common hangs on [[$parent getInst] getName], which has no buffer input; left"
  } else {
    set upper [$parent_input getNet]
    puts "eco: $common, above [llength $paths] late port registers, fed from [$upper getName] in place of [[$input getNet] getName]"
    $input disconnect
    $input connect $upper
    incr lifted
  }
}
puts "eco: $lifted tree buffers fed from a level higher"
