source flow/common.tcl

# ECO on the routed database: the slew, capacitance and hold misses that are
# left after detailed routing are repaired against the extracted parasitics,
# and only the nets that the repairs touch are routed again. A round starts
# from ECO_FROM, sources the level's edits ECO_EDITS where that file exists,
# and saves ECO_SAVE, extracted to ECO_AFTER_SPEF (flow/eco_route.tcl); the
# first round runs on the detailed route, a second one after the threshold
# swap.
set eco_save $::env(ECO_SAVE)

# parasitics of the routed wires, from a session of their own
proc extract {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_init -no_splash -exit flow/extract.tcl \
    > $::env(BUILD_DIR)/logs/${::eco_save}_extract.log 2>@1
}
extract $::env(ECO_FROM) $::env(ECO_BEFORE_SPEF)

set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_BEFORE_SPEF)
read_spef -corner fast $::env(ECO_BEFORE_SPEF)

proc report_eco {title} {
  puts "eco: $title"
  report_clock_slack "$title: setup by clock"
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# the test controls are freed, so that their nets (scan_en reaches every scan
# flop and the clock gates' SE pins) are repaired too
unset_case_analysis [get_ports {scan_en test_mode}]
report_eco "routed"

# each instance's master and each net's pins, to find what the repairs change
proc signature {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $masters $nets]
}
lassign [signature $block] masters_before nets_before
set locations_before {}
foreach inst [$block getInsts] {
  dict set locations_before [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# a level's own edits, ahead of the repairs
if {[file exists $::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
}

# the slew limit is met with a margin, since the router's detours after the
# repair add wire that the extraction above did not see
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# setup, in the functional mode, where the level asks for it
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -sequence unbuffer,sizeup,swap,buffer,vt_swap {*}$::env(REPAIR_ARGS)
  unset_case_analysis [get_ports {scan_en test_mode}]
}
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# unchanged cells stay where they are; only new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# new and resized cells keep a site from their neighbours, so that no
# untouched pin beside them loses its access point (route-6's ECO stopped
# with DRT-1231 at a scan input beside new cells)
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
    lappend moved $inst
  }
}
foreach inst $moved {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $moved {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net whose pins changed or moved loses its wires and is routed again
lassign [signature $block] masters_after nets_after
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
set added 0
set resized 0
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne $master} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized, $changed nets to route again"

# A pin beside a new, resized or moved cell can lose its access point, and
# detailed routing then stops with DRT-1231 on a net that was not touched.
# Where a level sets ECO_NEIGHBOUR_UM, the signal nets of every cell within
# that distance of a changed cell are routed again as well. Clock nets are
# left alone, since routed again they lose their tree's balance.
proc instance_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}
proc reroute_nets {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
if {[info exists ::env(ECO_NEIGHBOUR_UM)] && $::env(ECO_NEIGHBOUR_UM) ne ""} {
  set reach [expr {int($::env(ECO_NEIGHBOUR_UM) * 1000)}]
  set bin 5000
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set neighbours {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [dict get $locations_before $name] eq [$inst getLocation]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach other [dict get $bins $bx,$by] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
          }
          if {[[$other getMaster] getType] eq "CORE"} {
            dict set neighbours [$other getName] $other
          }
        }
      }
    }
  }
  set nets {}
  foreach other [dict values $neighbours] {
    foreach net [instance_nets $other] {
      if {[$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: [reroute_nets [dict values $nets]] nets of [dict size $neighbours] cells beside changed cells to route again"
}

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
global_connect

# The edited database is routed in a session of its own (flow/eco_route.tcl),
# as the flow's detailed route is. Both of route-6's ECO runs routed in the
# session that made the edits and stopped in their second iteration with
# DRT-1231 at the same untouched scan input; the retry in that session then
# stayed at 670 violations. Should a pin still have no access point, its
# cell's nets and those of the cells within a micron of it lose their wires
# too (clock nets aside), they are routed globally again, and detailed
# routing starts again from the edited database, up to three times.
set attempts 0
while 1 {
  write_db $build_dir/${eco_save}_edited.odb
  set log $build_dir/logs/${eco_save}_route_[incr attempts].log
  if {![catch {exec [info nameofexecutable] -no_init -no_splash -exit flow/eco_route.tcl > $log 2>@1}]} {
    puts "eco: detailed route, attempt $attempts: done"
    break
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  puts "eco: detailed route, attempt $attempts: stopped, [expr {[llength $pins] / 2}] pins without an access point"
  if {$attempts >= 3 || ![llength $pins]} {
    utl::error FLW 121 "eco: detailed route stopped, see [file tail $log]"
  }
  set nets {}
  foreach {match pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 1000}]
    set y0 [expr {[$box yMin] - 1000}]
    set x1 [expr {[$box xMax] + 1000}]
    set y1 [expr {[$box yMax] + 1000}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
        continue
      }
      foreach net [instance_nets $other] {
        if {[$net getSigType] ne "CLOCK"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  global_route -start_incremental
  puts "eco: [reroute_nets [dict values $nets]] nets at the pins without access to route again"
  global_route -end_incremental
}
