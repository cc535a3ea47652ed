proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a register's clock back through clock gates and buffers to the
# port that drives it.
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A scan flop is any register with scan pins, since repairs may resize the
# flops that were swapped in.
proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# SWAP
# The scan flops have the plain flops' pins plus SI and SE, so each flop is
# rebuilt under its own name with its nets, and SE goes to the scan enable.
proc swap_scan_flops {} {
  global cells scan
  set enable [port_net $scan(enable)]
  set swapped 0
  foreach inst [[block] getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $cells(scan_map) $plain]} {
      continue
    }
    set master [[ord::get_db] findMaster [dict get $cells(scan_map) $plain]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# STITCH
proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Orders flops as a serpentine over horizontal bands.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_location $flop] x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cuts a domain's flops into vertical strips of equal count, west to east.
proc split_into_chains {flops count} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [inst_location $flop] 0] $flop]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set total [llength $sorted]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {($index * $total) / $count}]
    set last [expr {(($index + 1) * $total) / $count - 1}]
    lappend chains [lrange $sorted $first $last]
  }
  return $chains
}

proc output_net {flop index} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] scan_link_$index]
    $iterm connect $net
  }
  return $net
}

# Removes a driver whose output now reaches nothing, and so on back.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

proc connect_chain {index flops} {
  global scan
  [[lindex $flops 0] findITerm SI] connect [port_net $scan(in)\[$index\]]
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set previous [lindex $flops [expr {$position - 1}]]
    [[lindex $flops $position] findITerm SI] connect [output_net $previous ${index}_$position]
  }

  set out_port [[block] findBTerm $scan(out)\[$index\]]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_unloaded $old_net
  }

  # The chain's last flop may hold no reset value, so the port is gated by the scan
  # mode to keep it at 0, as the RTL has it, in functional operation.
  set master [[ord::get_db] findMaster $scan(out_gate)]
  set gate [odb::dbInst_create [block] $master scan_out_gate_$index]
  [$gate findITerm A] connect [output_net [lindex $flops end] ${index}_end]
  [$gate findITerm B] connect [port_net $scan(mode)]
  set gated_net [odb::dbNet_create [block] scan_out_gated_$index]
  [$gate findITerm Y] connect $gated_net

  # The port buffering at placement left these outputs alone, so the gate gets its own.
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $scan(out_buffer)] scan_out_buffer_$index]
  [$buffer findITerm A] connect $gated_net
  set out_net [odb::dbNet_create [block] scan_out_net_$index]
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net

  set box [[lindex [$out_port getBPins] 0] getBBox]
  foreach inst [list $gate $buffer] {
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
}

proc stitch_scan_chains {} {
  global scan
  set domains [dict create]
  foreach flop [scan_flops] {
    dict lappend domains [clock_port_of $flop] $flop
  }
  set index 0
  set report {}
  foreach {clock count} $scan(chains) {
    if {![dict exists $domains $clock]} {
      error "scan: no scan flop is clocked by $clock"
    }
    foreach chain [split_into_chains [dict get $domains $clock] $count] {
      set ordered [serpentine $chain 10.0]
      set last [lindex $ordered end]
      if {[matches_any [$last getName] $scan(never_last)]} {
        for {set position [expr {[llength $ordered] - 2}]} {$position >= 0} {incr position -1} {
          if {![matches_any [[lindex $ordered $position] getName] $scan(never_last)]} {
            set ordered [concat [lreplace $ordered $position $position] [list [lindex $ordered $position]]]
            break
          }
        }
      }
      connect_chain $index $ordered
      lappend report "chain $index: $clock, [llength $ordered] flops"
      incr index
    }
    dict unset domains $clock
  }
  dict for {clock flops} $domains {
    error "scan: [llength $flops] scan flops clocked by '$clock' belong to no chain"
  }
  global_connect
  puts "scan: [join $report {; }]"
}
