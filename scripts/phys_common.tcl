proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "missing input: '$path'"
  }
  return $path
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "missing setting: $name"
  }
  return $::env($name)
}

proc use_threads {} {
  set count [need_env THREADS]
  if {[info commands ::set_thread_count] ne ""} {
    set_thread_count $count
  } else {
    sta::set_thread_count $count
  }
}

proc read_libraries {libs} {
  if {[info commands suppress_message] ne ""} {
    source [need_env PLATFORM_DIR]/liberty_suppressions.tcl
  } else {
    suppress_msg 1212
  }
  foreach lib $libs {
    read_liberty [need_file $lib]
  }
}

# a database, a DEF on its LEFs, or a netlist linked to its top
proc read_layout {path top} {
  need_file $path
  switch -glob $path {
    *.odb {
      read_db $path
    }
    *.def {
      read_lef [need_file [need_env TECH_LEF]]
      foreach lef [concat [need_env CELL_LEFS] $::env(MACRO_LEFS)] {
        read_lef [need_file $lef]
      }
      read_def $path
    }
    *.v {
      read_lef [need_file [need_env TECH_LEF]]
      foreach lef [concat [need_env CELL_LEFS] $::env(MACRO_LEFS)] {
        read_lef [need_file $lef]
      }
      read_verilog $path
      link_design $top
    }
    default {
      error "unknown layout format: $path"
    }
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# raw figures, one tab-separated row a line; a file without its last row is incomplete
proc open_raw {path} {
  set ::raw_file [open $path w]
}

proc raw {args} {
  puts $::raw_file [join $args "\t"]
}

proc close_raw {} {
  puts $::raw_file "end"
  close $::raw_file
}

# clock tree walk

proc port_arcs {lib_cell port} {
  set key "[$lib_cell name]/$port"
  if {![info exists ::arc_cache($key)]} {
    set arcs {}
    foreach arc_set [$lib_cell timing_arc_sets] {
      set from [$arc_set from]
      set to [$arc_set to]
      if {$from eq "NULL" || $to eq "NULL" || [$from name] ne $port} {
        continue
      }
      set edges {}
      foreach arc [$arc_set timing_arcs] {
        lappend edges [$arc from_edge_name] [$arc to_edge_name]
      }
      lappend arcs [list [$arc_set role] [$to name] $edges]
    }
    set ::arc_cache($key) $arcs
  }
  return $::arc_cache($key)
}

# an arc inverts when none of its edges keeps its direction
proc arc_inverts {edges} {
  foreach {from to} $edges {
    if {$from eq $to} {
      return 0
    }
  }
  return 1
}

proc is_clock_gate {lib_cell} {
  return [string match ICG* [$lib_cell name]]
}

# the regional gate that an ICG instance stands for, by the name its wrapper gave it
proc regional_gate {instance_name} {
  foreach gate $::regional_gates {
    if {$instance_name eq $gate || [string match $gate.* $instance_name] || [string match $gate/* $instance_name]} {
      return $gate
    }
  }
  return ""
}

proc connected_loads {driver} {
  set loads {}
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Every leaf pin reached from a clock's root is recorded in ::tree as
# {pin kind region parity edge}. Kinds: buffer (input of a buffer or
# inverter), gate (CLK of an ICG), logic (input of any other cell that passes
# the clock), driver (output of those three), sink (register or memory clock
# pin), block (clock pin of a partition cell), data (a pin that takes the
# clock but has no arc from it). Region is the nearest regional gate
# upstream, parity counts inversions, edge is a sink's active edge.
proc walk_clock_tree {root partition} {
  set ::tree {}
  array unset ::seen
  set queue [list [list $root "" 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry driver region parity
    foreach pin [connected_loads $driver] {
      set name [get_full_name $pin]
      if {[info exists ::seen($name)]} {
        continue
      }
      set ::seen($name) 1
      set instance [$pin instance]
      if {[[$instance cell] name] eq $partition} {
        lappend ::tree [list $pin block $region $parity rise]
        continue
      }
      set lib_cell [$instance liberty_cell]
      if {$lib_cell eq "NULL"} {
        error "clock pin $name: cell [[$instance cell] name] has no Liberty model"
      }
      set port [$pin port_name]

      set pin_region $region
      set passes {}
      set active ""
      foreach arc [port_arcs $lib_cell $port] {
        lassign $arc role to edges
        if {$role eq "combinational"} {
          lappend passes $to [arc_inverts $edges]
        } elseif {$role in {"Reg Clk to Q" "Latch En to Q"} && $active eq ""} {
          set active [lindex $edges 0]
        }
      }

      if {[is_clock_gate $lib_cell]} {
        set kind gate
        set gate [regional_gate [get_full_name $instance]]
        if {$gate ne ""} {
          set pin_region $gate
        }
      } elseif {$active ne ""} {
        lappend ::tree [list $pin sink $region $parity $active]
        continue
      } elseif {[llength $passes] == 0} {
        lappend ::tree [list $pin data $region $parity ""]
        continue
      } elseif {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
        set kind buffer
      } else {
        set kind logic
      }
      lappend ::tree [list $pin $kind $pin_region $parity ""]
      foreach {to inverts} $passes {
        set output [$instance find_pin $to]
        if {$output eq "NULL" || [info exists ::seen([get_full_name $output])]} {
          continue
        }
        set ::seen([get_full_name $output]) 1
        set output_parity [expr {($parity + $inverts) % 2}]
        lappend ::tree [list $output driver $pin_region $output_parity ""]
        lappend queue [list $output $pin_region $output_parity]
      }
    }
  }
  return $::tree
}

# the partition instance that holds a pin, or top
proc pin_level {pin} {
  set instance [$pin instance]
  set level top
  while {$instance ne "NULL" && [$instance parent] ne "NULL"} {
    if {[[$instance cell] name] eq $::env(PARTITION)} {
      set level [get_full_name $instance]
    }
    set instance [$instance parent]
  }
  return $level
}
