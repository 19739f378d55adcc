set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tie {iterm} {
  return [string match TIE* [[[$iterm getInst] getMaster] getName]]
}

proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

# the clock domain of a flop: its source port, behind a clock gate or not
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [expr {$gated ? "gated:$port" : $port}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set gated 1
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* [$master getName]] || [string match *INV* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {bterm} {
  return [center [$bterm getBBox]]
}

proc pin_location {iterm} {
  return [center [[$iterm getInst] getBBox]]
}

# flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_domain $inst] $inst
}

set strip [expr {round($::env(SCAN_STRIP_UM) * [$block getDbUnitsPerMicron])}]
set end_count 0

foreach {chain domain} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $domain]} {
    utl::error FLW 101 "scan chain $chain: no flops on $domain"
  }
  set flops [dict get $domains $domain]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  if {[llength [$out_net getBTerms]] > 1} {
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_port connect $out_net
  } elseif {[$out_net getName] ne [$out_port getName]} {
    # the last port left on a shared tie net would keep another port's name,
    # which the netlist writer then takes for that port
    $out_net rename "scan_out_$chain"
  }
  set in_port [$block findBTerm "scan_in\[$chain\]"]

  # the chain's head: scan_in, or the partition output that drives scan_out in the rtl
  set driver [driver_of $out_net]
  while {$driver ne "" && [is_buffer $driver]} {
    set upstream [driver_of [[[$driver getInst] findITerm A] getNet]]
    if {$upstream eq "" || ![is_tie $upstream]} {
      break
    }
    odb::dbInst_destroy [$driver getInst]
    set driver ""
  }
  if {$driver eq "" || [is_tie $driver]} {
    if {$driver ne ""} {
      $driver disconnect
    }
    set head_net [$in_port getNet]
    set head [port_location $in_port]
  } else {
    set head_net [odb::dbNet_create $block "scan_head_$chain"]
    $driver disconnect
    $driver connect $head_net
    set head [pin_location $driver]
  }
  set tail [port_location $out_port]

  # serpentine over vertical strips, from the head's side to the tail's
  set keyed {}
  foreach inst $flops {
    lassign [pin_location [$inst findITerm CLK]] x y
    set column [expr {$x / $strip}]
    if {[lindex $head 0] > [lindex $tail 0]} {
      set column [expr {-$column}]
    }
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key [$inst getName] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }

  # a synchronizer's first stage must not drive the chain's output
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match *stage1* [[lindex $order $last] getName]]} {
    incr last -1
  }
  set end [lindex $order $last]
  set order [concat [lreplace $order $last $last] [list $end]]

  # stitch
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # every SDFH inverts, so an odd chain ends on an inverter to keep each
  # segment non-inverting from scan_in to scan_out
  set count [llength $order]
  set master [$db findMaster [expr {$count % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
  set cell [odb::dbInst_create $block $master "scan_out_driver_$chain"]
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $out_net
  lassign [pin_location [$end findITerm QN]] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts "scan chain $chain ($domain): $count flops, last [$end getName]"
}

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {!$used} {
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# every scan flop must sit on a chain
foreach domain [dict keys $domains] {
  if {$domain ni $::env(SCAN_CHAINS)} {
    utl::error FLW 106 "[llength [dict get $domains $domain]] scan flops on $domain belong to no chain"
  }
}
