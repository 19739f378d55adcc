# Setup and hold misses of a routed top by class (partition to top, top to
# partition, top to top), then again with the first one to four delay
# buffers of each partition's core_clk trunk bypassed. The bypassed nets lie
# beside the gate's output, so their missing parasitics are a few femtofarads.
# Run by hand: cd <clone> && eval "$(make -s env-lnk_top)" &&
#   SETUP_ODB=build/lnk_top/final.odb openroad -no_init -exit scripts/setup_classes.tcl
source flow/common.tcl
set ::clock_tree_built 1
set odb $::env(SETUP_ODB)
set stem [file rootname $odb]
load_stage $odb
set_propagated_clock [all_clocks]
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef
set_case_analysis 0 [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

proc classify {corner kind limit_ps {list 0}} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 3000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    utl::error FLW 130 "no $kind paths at the $corner corner"
  }
  set classes {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack > $limit_ps} {
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set from [expr {[string match u_lane* $start] ? "lane" : "top"}]
    set to [expr {[string match u_lane* $finish] ? "lane" : "top"}]
    dict lappend classes "$from->$to" $slack
    if {$list && $slack < 0} {
      puts [format "    %s %s %.1f %s -> %s" $corner $kind $slack $start $finish]
    }
  }
  dict for {class slacks} $classes {
    set negative 0
    foreach slack $slacks {
      if {$slack < 0} {
        incr negative
      }
    }
    puts [format "  %s %s %-10s %4d ends under %.0f ps, %4d negative, worst %.1f ps" \
      $corner $kind $class [llength $slacks] $limit_ps $negative [tcl::mathfunc::min {*}$slacks]]
  }
}

proc lane_pins {} {
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set pin [get_pins $lane/core_clk]
    puts [format "  %s/core_clk max %.1f ps min %.1f ps, slew %.1f ps" $lane \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
  }
}

# the delay buffers from a lane gate's output, in order
proc delay_chain {lane} {
  set block [ord::get_db_block]
  set net [[[$block findInst gate_$lane.u_icg] findITerm GCLK] getNet]
  set chain {}
  while 1 {
    set next ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match clkdelay_* [[$term getInst] getName]]} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

puts "== as built"
lane_pins
classify slow max 0 1
classify fast min 30

foreach lane {lane0 lane1 lane2 lane3} {
  set chains($lane) [delay_chain $lane]
  puts "$lane: [llength $chains($lane)] delay buffers"
}

# each round, the gate drives the output of one more buffer of its chain
set bypassed {lane0 0 lane1 0 lane2 0 lane3 0}
foreach round {1 2 3 4} {
  foreach lane {lane0 lane1 lane2 lane3} {
    set done [dict get $bypassed $lane]
    if {$done >= [llength $chains($lane)]} {
      continue
    }
    set gclk [[$block findInst gate_$lane.u_icg] findITerm GCLK]
    set buffer [lindex $chains($lane) $done]
    set output [[$buffer findITerm Y] getNet]
    [$buffer findITerm Y] disconnect
    $gclk disconnect
    $gclk connect $output
    dict set bypassed $lane [expr {$done + 1}]
  }
  puts "== bypassed: $bypassed"
  lane_pins
  classify slow max 0
  classify fast min 30
}
