set_thread_count $::env(THREADS)

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform's clock wire estimate is far above M5, which carries the trees
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE)
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}

# worst and total negative slack of each capture clock, setup at the slow corner
proc report_clock_slack {title} {
  puts "$title"
  puts [format "%-12s %10s %12s %8s" clock wns_ps tns_ps failing]
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9]
  set worst {}
  set total {}
  set failing {}
  foreach end $ends {
    set target [$end target_clk]
    set clock [expr {$target eq "NULL" ? "none" : [get_name $target]}]
    set slack [$end slack]
    if {![dict exists $worst $clock]} {
      dict set worst $clock $slack
      dict set total $clock 0.0
      dict set failing $clock 0
    }
    if {$slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    if {$slack < 0} {
      dict incr failing $clock
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
    }
  }
  foreach clock [lsort [dict keys $worst]] {
    puts [format "%-12s %10.1f %12.1f %8d" $clock \
      [sta::time_sta_ui [dict get $worst $clock]] \
      [sta::time_sta_ui [dict get $total $clock]] [dict get $failing $clock]]
  }
}

proc report_stage {title} {
  report_clock_slack "$title: setup by clock"
  report_worst_slack -min
  report_design_area
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  puts "cells by vt: $counts"
}
