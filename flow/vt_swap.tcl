source flow/common.tcl

# Threshold swap on the routed and extracted database. Each cell on a path
# that misses setup by less than the margin, and each driver of a pin over
# its slew limit, takes the SLVT twin of its master. In the kit the three
# threshold flavours of a cell differ only in their implant layer, so the
# wires and pin shapes stay valid and nothing is routed again. Cells whose
# outputs have little hold slack keep their flavour.

set ::clock_tree_built 1
load_stage $::env(VT_FROM)
set_propagated_clock [all_clocks]
set spef $::env(VT_SPEF)
read_spef -corner slow $spef
read_spef -corner fast $spef
set block [ord::get_db_block]
set db [ord::get_db]
# the libraries' time unit is the picosecond
set margin $::env(VT_SETUP_MARGIN)
set hold_guard $::env(VT_HOLD_GUARD)

proc twin {master} {
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

proc report_vt {title} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_clock_slack "$title: setup by clock"
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  set count 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  puts [format "vt: %s: %d of %d core cells in SLVT (%.2f%%)" $title $count $total [expr {100.0 * $count / $total}]]
}

report_vt "before the swap"
set hold_first [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1] 0]
set hold_before [expr {$hold_first eq "" ? "" : [$hold_first slack]}]

# The tree step and the ECO's routed rebalance delay the partitions' trunks
# with BUFx2 chains at their gates (six on lane 2's), so the partitions'
# receive outputs launch late into the receive restripe. The chains' buffers
# take SLVT here, which moves each partition earlier without any routing.
set chain_count 0
foreach gate $::env(VT_TRUNK_CHAINS) {
  set net [[[$block findInst $gate.u_icg] findITerm GCLK] getNet]
  while 1 {
    set next NULL
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match clkdelay_* [[$term getInst] getName]]} {
        set next [$term getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    if {[twin [$next getMaster]] ne "NULL"} {
      $next swapMaster [twin [$next getMaster]]
      incr chain_count
    }
    set net [[$next findITerm Y] getNet]
  }
}
puts "vt: $chain_count delay buffers of the trunk chains at $::env(VT_TRUNK_CHAINS) swapped"
if {$chain_count > 0} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_vt "after the trunk chains"
}

set swapped 0
set original {}
foreach round {1 2 3 4} {
  # cells on the failing paths of the functional mode
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set candidates {}
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [twin [$inst getMaster]] eq "NULL"} {
        continue
      }
      dict set candidates [$inst getName] $inst
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]

  # drivers of pins over their slew limit
  set report $::env(BUILD_DIR)/reports/vt_slew_$round.rpt
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set slew_count 0
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell is_hierarchical]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[twin [$inst getMaster]] ne "NULL"} {
        dict set candidates [$inst getName] $inst
        incr slew_count
      }
    }
  }
  close $handle

  # hold is read in both modes, with the test controls free
  set taken 0
  set kept 0
  dict for {name inst} $candidates {
    set worst ""
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins "$name/[[$term getMTerm] getName]"] slack_min]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < $hold_guard} {
      incr kept
      continue
    }
    dict set original $name [$inst getMaster]
    $inst swapMaster [twin [$inst getMaster]]
    incr taken
  }
  incr swapped $taken
  puts "vt: round $round: [llength $ends] setup ends under the margin, $slew_count slew drivers, $taken cells swapped, $kept kept for hold"
  if {$taken == 0} {
    break
  }

  # a swapped cell's nets lose their parasitics in the timer, so the
  # extraction is read again
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# a swapped cell whose output now misses hold takes its old flavour back
foreach pass {1 2 3} {
  set restored 0
  dict for {name master} $original {
    set inst [$block findInst $name]
    if {[$inst getMaster] eq $master} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins "$name/[[$term getMTerm] getName]"] slack_min]
      if {$slack ne "" && $slack < 0} {
        $inst swapMaster $master
        incr restored
        break
      }
    }
  }
  puts "vt: hold pass $pass: $restored cells back to their old flavour"
  if {$restored == 0} {
    break
  }
  incr swapped -$restored
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

report_vt "after the swap ($swapped cells)"
unset_case_analysis [get_ports {scan_en test_mode}]
# The swap must not make hold worse. A hold miss that the ECO left behind
# (the top of the repaired RTL: -14.9 ps after the ECO's reroute, record
# global route rounds) is left to the second ECO round's hold repair, which
# runs on this database; with no such round, any hold miss stops the stage.
set hold_end [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1] 0]
set hold_allowed 0.0
if {[file exists flow/$level.eco2.tcl] && $hold_before ne "" && $hold_before < 0} {
  set hold_allowed $hold_before
}
if {$hold_end eq "" || [$hold_end slack] < $hold_allowed - 1e-13} {
  utl::error FLW 131 "vt: hold is missed after the swap"
}
if {[$hold_end slack] < 0} {
  puts "vt: hold [sta::time_sta_ui [$hold_end slack]] ps after the swap, as before it; left to the second ECO round"
}
if {$::env(VT_SAVE) ne ""} {
  save_stage $::env(VT_SAVE)
}
