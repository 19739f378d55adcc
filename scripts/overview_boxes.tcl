read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc corners {inst} {
  set box [$inst getBBox]
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set die [$block getDieArea]
puts $out "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# macros, and cells by the first part of their name
# Gates lose their module names in flat synthesis, so only flops carry a unit.
# Taps, fillers and decaps are left out.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master_name eq "lnk_lane"} {
    puts $out "partition $name [corners $inst]"
  } elseif {[$master isBlock]} {
    puts $out "sram $name [corners $inst]"
  } elseif {[$master isFiller] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
            || [regexp {^(DECAP|FILL)} $master_name]} {
    continue
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    set unit [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
    puts $out "flop $unit [corners $inst]"
  } else {
    puts $out "gate - [corners $inst]"
  }
}

# the core_clk root buffer and the clock gates it drives, through at most
# three buffers so that the search stays out of the ungated tree
set root [$block findInst core_clk_root]
if {$root eq "NULL"} {
  puts "overview: no core_clk_root in this database"
} else {
  puts $out "clock_root core_clk_root [corners $root]"
  set level 0
  set nets [list [[$root findITerm Y] getNet]]
  while {[llength $nets] && $level < 4} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
          puts $out "clock_gate [string map {\\ {}} [$inst getName]] [corners $inst]"
        } elseif {[regexp {^(BUF|INV)} $master_name]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
    incr level
  }
}

close $out
