source flow/common.tcl

set problems 0
proc problem {text} {
  global problems
  incr problems
  puts "check_place: $text"
}

read_libraries
read_db $::env(ODB)
set block [ord::get_db_block]
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]

# constraints: an object query that matches nothing is an error
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::strict_$command
  proc $command {args} [format {
    set found [::strict_%1$s {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      problem "%1$s $args matches nothing"
    }
    return $found
  } $command]
}

switch $fault {
  endpoint {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
      }
    }
  }
  macro {
    read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
    set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] fault_sram]
    $sram setLocation [expr {[[$block getCoreArea] xMax] - 5000}] 0
    $sram setPlacementStatus FIRM
  }
  supply {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
}

read_sdc $::env(SDC)
if {$fault eq "sdc_name"} {
  set_load 4 [get_ports ring_out_vald]
}

# timing setup: unconstrained endpoints, unclocked registers, loops. The
# functional mode cuts the scan ports on purpose, so an output with a delay
# but no check and a pin on a scan_in net are left out. Inputs bounded by
# set_max_delay alone need no input delay.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set found {}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name ne ""} {
    dict lappend found $section $name
  }
}
set without_delay [expr {[dict exists $found "output ports missing set_output_delay"] ? [dict get $found "output ports missing set_output_delay"] : {}}]
dict for {section names} $found {
  if {[string match "*set_input_delay*" $section] || [string match "*set_output_delay*" $section]} {
    continue
  }
  foreach name $names {
    if {[string match "unconstrained endpoint*" $section]} {
      if {[llength [get_ports -quiet $name]] && $name ni $without_delay} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin] scan_in*]]} {
        continue
      }
    }
    problem "$section: $name"
  }
}

# macros: fixed, inside the core, on the grid, in an allowed orientation, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    problem "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    problem "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    problem "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      problem "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on a net of its kind, and each grid whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 5} {
  problem "[expr {$unconnected - 5}] more supply pins unconnected"
}
# cells are not on rows yet, so the grid is judged on its own shapes
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    problem "grid $net: $message"
  }
}

if {$problems} {
  puts "check_place: $problems problems in $::env(ODB) with $::env(SDC)"
  exit 1
}
puts "check_place: clean, $::env(ODB) with $::env(SDC)"
