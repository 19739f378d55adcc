source scripts/phys_common.tcl

set mode [need_env MODE]
set corner [need_env CORNER]
set out_dir [need_env OUT_DIR]
set partition [need_env PARTITION]
set ::regional_gates [need_env REGIONAL_GATES]
file mkdir $out_dir
use_threads

# one corner in the session
read_libraries [need_env LIBS]
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um

read_verilog [need_file [need_env PARTITION_NETLIST]]
read_verilog [need_file [need_env TOP_NETLIST]]
link_design [need_env TOP]

set partitions [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $partitions]} {
  error "no instance of $partition in [need_env TOP]"
}
set top_spef [need_file [need_env TOP_SPEF]]
set partition_spef [need_file [need_env PARTITION_SPEF]]
read_spef $top_spef
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $partition_spef
}

# clock-path slew limits as the SDC sets them, by clock and edge
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set words $args
  sta::parse_key_args set_max_transition words keys {} flags {-clock_path -data_path -rise -fall}
  if {[info exists flags(-clock_path)] || ![info exists flags(-data_path)]} {
    sta::parse_clk_cell_port_args [lindex $words 1] clocks cells ports
    set edges [expr {[info exists flags(-rise)] || [info exists flags(-fall)] ? {} : {rise fall}}]
    foreach edge {rise fall} {
      if {[info exists flags(-$edge)]} {
        lappend edges $edge
      }
    }
    foreach clock $clocks {
      foreach edge $edges {
        set ::clock_slew_limit([get_name $clock],$edge) [lindex $words 0]
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# the SDC's port budgets follow the built tree
set ::clock_tree_built 1
read_sdc [need_file [need_env SDC]]

# bounds of the crossings inside the partitions, which the top's own constraints leave out
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  read_sdc [need_file $::env(FLAT_SDC)]
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# loads set after the parasitics are timed only once these are read again
read_spef $top_spef

# Last, the nets across the partition pins: the timer keeps one network for
# each net at the top of the hierarchy, so the files above leave each such net
# with the top's wires alone, and the partition's driver or loads off it.
# This file has both parts joined at the pin (scripts/boundary_spef.py).
read_spef [need_file [need_env BOUNDARY_SPEF]]

report_clock_latency
report_clock_skew

# setup and hold by capture clock
open_raw $out_dir/timing.tsv
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
  array unset worst
  array unset total
  array unset count
  array unset failing
  foreach end $ends {
    set target [$end target_clk]
    set clock [expr {$target eq "NULL" ? "unclocked" : [get_name $target]}]
    set slack [sta::time_sta_ui [$end slack]]
    if {![info exists worst($clock)]} {
      set worst($clock) $slack
      set total($clock) 0.0
      set count($clock) 0
      set failing($clock) 0
    }
    set worst($clock) [expr {min($worst($clock), $slack)}]
    incr count($clock)
    if {$slack < 0} {
      set total($clock) [expr {$total($clock) + $slack}]
      incr failing($clock)
    }
  }
  foreach clock [lsort [array names worst]] {
    raw $check $clock $count($clock) $failing($clock) \
      [format %.1f $worst($clock)] [format %.1f $total($clock)]
  }
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded
}
close_raw

# tree pins of each clock: slew everywhere, insertion at sinks and gates
proc latency {pin pin_edge parity clock} {
  set source_edge [expr {$parity ? ($pin_edge eq "rise" ? "fall" : "rise") : $pin_edge}]
  set arrival [get_property $pin arrival_max_$pin_edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return unreached
  }
  return [format %.1f [expr {$arrival - [sta::time_sta_ui [$clock time $source_edge]]}]]
}

open_raw $out_dir/clocks.tsv
set slew_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach limit_edge {rise fall} {
    if {[info exists ::clock_slew_limit($name,$limit_edge)]} {
      lappend slew_rows [list limit $name $limit_edge $::clock_slew_limit($name,$limit_edge)]
    }
  }
  foreach source [$clock sources] {
    walk_clock_tree $source $partition
    foreach entry $::tree {
      lassign $entry pin kind region parity edge
      set pin_name [get_full_name $pin]
      foreach slew_edge {rise fall} {
        lappend slew_rows [list slew $name $slew_edge $kind $pin_name \
          [format %.1f [get_property $pin slew_max_$slew_edge]]]
      }
      switch $kind {
        sink {
          set level [pin_level $pin]
          raw sink $name $level [expr {$region eq "" ? "ungated" : $region}] \
            [latency $pin $edge $parity $clock] $pin_name
        }
        gate {
          raw gate $name $region [latency $pin rise $parity $clock] $pin_name
        }
        data {
          raw data $name $pin_name
        }
      }
    }
  }
}
close_raw

open_raw $out_dir/slew.tsv
foreach row $slew_rows {
  raw {*}$row
}
close_raw
