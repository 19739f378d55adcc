# Not part of the build or CI. The first version of the top's fourth ECO
# round, as it ran at commit 56ffb3f (make top-final, stage 15_eco4 on
# 14_eco3): it fed the third round's tree repeater from one level higher as a
# BUFx6f. The layout that the flow now builds does not use it; the round's
# second version is flow/retired/lnk_top.eco4_branch_lift.tcl (record third
# and fourth ECO rounds gives both results). To run it again, check out
# 56ffb3f.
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
# So a tree repeater of the third round whose port registers still arrive
# more than 35 ps after their mean at the slow corner is fed from one level
# higher, from the net that drives its driver, and becomes a BUFx6f. Tried
# on the third round's database with the placement's wire estimates
# (the project's probe, not committed), which read the third round's
# repeater gain as 1.6 ps where the extraction read 3.7: fed from
# clknet_4_15_0 as a BUFx12f the registers came 19 ps earlier and the far
# group's worst setup slack fell by 19 ps; as a BUFx6f, 14 ps; as a BUFx4f,
# 5 ps. The BUFx6f keeps about 15 ps of setup slack at the far group's host
# receive registers (31.2 ps at m_axis_tdata[93] in the third round's
# extraction) and should take the port skew about 10 ps under the limit.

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
  if {$pin ne ""} {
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

# the third round's tree repeaters above late port registers
set lift {}
dict for {name arrival} $arrivals {
  if {$arrival <= $port_mean + $port_late_ps} {
    continue
  }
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
    if {[string match clkrep3_tree_* [$inst getName]]} {
      dict set lift [$inst getName] $inst
      dict lappend late [$inst getName] [format "%s %.1f" $name [expr {$arrival - $port_mean}]]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set term $input
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]

set master [$eco_db findMaster BUFx6f_ASAP7_75t_SL]
dict for {name inst} $lift {
  set input [$inst findITerm A]
  set driver [eco4_driver [$input getNet]]
  set upper [[[$driver getInst] findITerm A] getNet]
  puts [format "eco: %s above %d late port registers (latest %s ps), fed from %s, becomes BUFx6f" \
    $name [llength [dict get $late $name]] [lindex [lsort -real -index 1 [dict get $late $name]] end] [$upper getName]]
  $input disconnect
  $input connect $upper
  if {![$inst swapMaster $master]} {
    utl::error FLW 126 "eco: $name cannot become a BUFx6f"
  }
}
puts "eco: [dict size $lift] tree repeaters fed from a level higher"
