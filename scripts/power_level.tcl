set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

foreach input [concat $::env(ODB) $::env(SPEF) $::env(SDC) $::env(LIBS) $::env(SAIF_IDLE) $::env(SAIF_WORKLOAD) \
    $::env(WINDOW_IDLE) $::env(WINDOW_WORKLOAD)] {
  if {![file readable $input]} {
    puts "power_level: missing input $input"
    exit 1
  }
}

# typical corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set block_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      dict set block_masters [$master getName] 1
    }
  }
}

proc is_macro {inst} {
  return [dict exists $::block_masters [get_property $inst ref_name]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [get_property $inst ref_name]]
}

proc is_port {object} {
  return [string match *_Port $object]
}

proc output_pins {inst} {
  return [get_pins -quiet -of_objects $inst -filter "direction==output"]
}

# core clock tree and regional gates
set root [get_ports core_clk]
set tree {}
set gates {}
# a fanout from a port also returns the top instance
set top [sta::top_instance]
foreach inst [get_fanout -from $root -flat -only_cells] {
  if {$inst eq $top || [is_register $inst] || [is_macro $inst]} {
    continue
  }
  lappend tree $inst
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend gates $inst
  }
}

# the partition's own gate is in the top, on its core_clk port
set gate_pins {}
foreach gate $gates {
  lappend gate_pins [get_pins -of_objects $gate -filter "direction==output"]
}
if {$level eq "lnk_lane"} {
  set gate_pins [list $root]
}

# flops of core_clk, and the gate behind which each cell is placed
set flops {}
foreach inst [all_registers -clock core_clk] {
  if {![is_macro $inst] && ![string match ICG* [get_property $inst ref_name]]} {
    lappend flops $inst
  }
}
set behind [dict create]
foreach pin $gate_pins {
  foreach inst [get_fanout -from $pin -flat -only_cells] {
    dict set behind [get_full_name $inst] $pin
  }
}

# Logic between the core_clk flops is every combinational cell that lies on a
# path from a core_clk startpoint to a core_clk endpoint. Input ports and
# macro outputs clocked by core_clk are startpoints, output ports and macro
# inputs clocked by core_clk are endpoints.
set starts [concat [all_registers -clock core_clk -output_pins] [all_inputs]]
set ends [concat [all_registers -clock core_clk -data_pins] [all_outputs]]
set tree_nets [dict create [get_full_name $root] 1]
foreach inst $tree {
  foreach pin [output_pins $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict set tree_nets [get_full_name $net] 1
    }
  }
}
foreach inst [get_cells -hierarchical *] {
  if {![is_macro $inst]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects $inst -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net eq "" || ![dict exists $tree_nets [get_full_name $net]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if {$pin eq $clock_pin || [get_timing_edges -from $clock_pin -to $pin] eq ""} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend starts $pin
      } else {
        lappend ends $pin
      }
    }
  }
}
set downstream [dict create]
foreach inst [get_fanout -from $starts -flat -only_cells] {
  if {$inst eq $top} {
    continue
  }
  dict set downstream [get_full_name $inst] 1
}
set logic {}
set tree_names [dict create]
foreach inst $tree {
  dict set tree_names [get_full_name $inst] 1
}
foreach inst [get_fanin -to $ends -flat -only_cells] {
  if {$inst eq $top} {
    continue
  }
  set name [get_full_name $inst]
  if {[dict exists $downstream $name] && ![dict exists $tree_names $name]
      && ![is_register $inst] && ![is_macro $inst]} {
    lappend logic $inst
  }
}

set gated_flops 0
foreach inst $flops {
  if {[dict exists $behind [get_full_name $inst]]} {
    incr gated_flops
  }
}
puts [format "power_level: %s core_clk cells: %d clock tree (%d gates), %d flops (%d behind a gate), %d logic" \
  $level [llength $tree] [llength $gates] [llength $flops] $gated_flops [llength $logic]]

# The core clock is removed once the cells are sorted, because the power
# engine gives every pin of a defined clock the clock's full rate and would
# ignore the gates. Its root and gate outputs then take the bench's toggle
# rate, which reaches the flops through the tree. Before the clock tree is
# built the nets are made ideal, to keep a single driver's slew off the flops.
set core_period [get_property [get_clocks core_clk] period]
delete_clock [get_clocks core_clk]
if {[llength $tree] > [llength $gates]} {
  set clock_nets built
} else {
  set clock_nets ideal
  set_ideal_network [concat [list $root] $gate_pins]
}

# objects that take activity from the bench
set names_file $out_dir/$level.names
set stream [open $names_file w]
set index 0
set objects [dict create]
foreach inst [get_cells -hierarchical *] {
  if {[is_register $inst]} {
    set kind reg
  } elseif {[is_macro $inst] || [string match ICG* [get_property $inst ref_name]]} {
    set kind cell
  } else {
    continue
  }
  foreach pin [output_pins $inst] {
    if {[lsearch -exact $gate_pins $pin] >= 0} {
      continue
    }
    puts $stream "$index $kind [get_full_name $inst] [get_name $pin]"
    dict set objects $index [list $kind $pin $inst]
    incr index
  }
}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]] || [lsearch -exact $gate_pins $port] >= 0} {
    continue
  }
  puts $stream "$index port [get_full_name $port]"
  dict set objects $index [list port $port {}]
  incr index
}
foreach pin $gate_pins {
  if {$level eq "lnk_lane"} {
    puts $stream "$index gate - [get_full_name $pin]"
  } else {
    puts $stream "$index gate [get_full_name [get_cells -of_objects $pin]] [get_name $pin]"
  }
  dict set objects $index [list gate $pin {}]
  incr index
}
close $stream

# RTL activity onto the netlist, one file per scope and mode
set scopes $::env(SCOPES)
foreach mode {idle workload} {
  set command [list $::env(PYTHON) scripts/power_activity.py --saif $::env(SAIF_[string toupper $mode]) \
    --window $::env(WINDOW_[string toupper $mode]) --prefix $::env(SAIF_PREFIX_[string toupper $mode]) --names $names_file --root core_clk]
  foreach scope $scopes {
    lappend command --scope $scope --out $out_dir/$level.[string map {. top} $scope].$mode.activity
  }
  if {[catch {exec {*}$command} message]} {
    puts "power_level: activity mapping failed: $message"
    exit 1
  }
}

proc apply_activity {file objects} {
  set fractions [dict create]
  set hits [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set words [split $line]
    switch -- [lindex $words 0] {
      fraction {
        dict set fractions [lindex [dict get $objects [lindex $words 1]] 1] [lindex $words 2]
      }
      hits {
        dict set hits [lindex $words 1] [lrange $words 2 3]
      }
      window_ns - root_toggles {}
      default {
        lassign [dict get $objects [lindex $words 0]] kind object
        lassign [lrange $words 1 2] density duty
        if {[is_port $object]} {
          sta::set_power_input_port_activity $object $density $duty
        } else {
          sta::set_power_pin_activity $object $density $duty
        }
      }
    }
  }
  close $stream
  return [list $fractions $hits]
}

proc clear_activity {objects} {
  dict for {index entry} $objects {
    lassign $entry kind object
    if {[is_port $object]} {
      sta::unset_power_input_port_activity $object
    } else {
      sta::unset_power_pin_activity $object
    }
  }
}

# The bench's activity is cycle based, so no net of the logic changes more
# than once a core_clk cycle. The engine sums the input rates of an XOR, which
# over a CRC tree gives dozens of toggles a cycle, so every logic output above
# one toggle a cycle is held there, level by level until none is left.
proc hold_logic_rates {pins limit} {
  set held {}
  for {set pass 0} {$pass < 100} {incr pass} {
    # read every rate before setting any, since each setting restarts the propagation
    set over {}
    foreach pin $pins {
      lassign [get_property $pin activity] density duty origin
      if {$origin eq "propagated" && $density > $limit} {
        lappend over $pin $duty
      }
    }
    if {$over eq ""} {
      return $held
    }
    foreach {pin duty} $over {
      sta::set_power_pin_activity $pin $limit $duty
      lappend held $pin
    }
  }
  puts "power_level: logic rates still above one toggle a cycle after $pass passes"
  exit 1
}

set logic_outputs {}
foreach inst [get_cells -hierarchical *] {
  if {![is_register $inst] && ![is_macro $inst] && ![dict exists $tree_names [get_full_name $inst]]} {
    lappend logic_outputs {*}[output_pins $inst]
  }
}
set rate_limit [expr {1.0 / [sta::time_ui_sta $core_period]}]

proc group_power {insts} {
  set scene [sta::cmd_scene]
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  return $total
}

set report [open $out_dir/$level.power w]
puts $report "parasitics $parasitics"
puts $report "clock_nets $clock_nets"
puts $report "gated $gated_flops [llength $flops]"
foreach scope $scopes {
  foreach mode {idle workload} {
    set file $out_dir/$level.[string map {. top} $scope].$mode.activity
    lassign [apply_activity $file $objects] fractions hits
    set held [hold_logic_rates $logic_outputs $rate_limit]
    puts $report "held $scope $mode [llength $held]"

    puts $report [format "power %s %s tree %.6e flops %.6e logic %.6e" $scope $mode \
      [group_power $tree] [group_power $flops] [group_power $logic]]

    # share of core_clk flops whose output took the bench's activity
    set annotated 0
    foreach inst $flops {
      foreach pin [output_pins $inst] {
        if {[lindex [get_property $pin activity] 2] eq "user"} {
          incr annotated
          break
        }
      }
    }
    puts $report "annotated $scope $mode $annotated [llength $flops]"
    dict for {pin fraction} $fractions {
      puts $report "gate $scope $mode [get_full_name $pin] $fraction"
    }
    dict for {kind counts} $hits {
      puts $report "hits $scope $mode $kind [join $counts { }]"
    }
    clear_activity $objects
    foreach pin $held {
      sta::unset_power_pin_activity $pin
    }
  }
}
close $report
puts "power_level: $level done"
