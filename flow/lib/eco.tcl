# FUNCTIONAL ECO ON A ROUTED DATABASE
# A change adds cells and nets and moves pins from one net to another. Every
# net whose pins change is recorded, so that only those are routed again.
set ::eco_cells {}
set ::eco_nets {}

proc eco_fail {message} {
  puts "ECO FAIL $message"
  error $message
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_nets [$net getName]] < 0} {
    lappend ::eco_nets [$net getName]
  }
}

proc eco_find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_pin {inst_name pin_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin_name on $inst_name"
  }
  return $iterm
}

# The net on a register's output pin. Registers keep their names through
# synthesis and layout, so the change finds its inputs by them.
proc eco_register_output {register pin_name} {
  set net [[eco_pin $register $pin_name] getNet]
  if {$net eq "NULL"} {
    eco_fail "$register/$pin_name drives no net"
  }
  return $net
}

proc eco_net {name} {
  if {[[block] findNet $name] ne "NULL" || [[block] findInst $name] ne "NULL"} {
    eco_fail "the name $name is taken"
  }
  set net [odb::dbNet_create [block] $name]
  eco_touch $net
  return $net
}

# A new cell with its pins on the nets given as {pin net ...}.
proc eco_cell {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no cell $master_name"
  }
  if {[[block] findInst $name] ne "NULL" || [[block] findNet $name] ne "NULL"} {
    eco_fail "the name $name is taken"
  }
  set inst [odb::dbInst_create [block] $master $name]
  foreach {pin_name net} $connections {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      eco_fail "no pin $pin_name on $master_name"
    }
    $iterm connect $net
    eco_touch $net
  }
  lappend ::eco_cells $name
  return $inst
}

# Moves one input pin to another net.
proc eco_reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
  }
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# The cell that drives a net, with a check of its master.
proc eco_driver {net master_pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $master_pattern [[$inst getMaster] getName]]} {
        eco_fail "[$net getName] is driven by [[$inst getMaster] getName], not $master_pattern"
      }
      return $inst
    }
  }
  eco_fail "[$net getName] has no driver"
}

# The input pins of a cell that are on a given net.
proc eco_inputs_on {inst net} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      lappend found $iterm
    }
  }
  return $found
}

# Moves every load of a net to another net; the driver stays.
proc eco_move_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  if {[llength [$from getBTerms]]} {
    eco_fail "[$from getName] reaches a port"
  }
  eco_touch $from
  eco_touch $to
  return $moved
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the centre of the pins that it connects to, or at
# the cell that it is anchored to, and is legalised with every other cell
# held in place. Fill is taken out for the legaliser and put back where no
# new cell stands.
array set ::eco_anchors {}

# A gate that sits in front of one register's input goes beside it, so that
# the register's input wire stays as short as it was.
proc eco_anchor {cell_name inst_name} {
  eco_find_inst $inst_name
  set ::eco_anchors($cell_name) $inst_name
}

proc eco_pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set location [$other_inst getLocation]
      lappend xs [lindex $location 0]
      lappend ys [lindex $location 1]
    }
  }
  if {![llength $xs]} {
    eco_fail "[$inst getName] connects to no placed cell"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc eco_place_cells {fill_masters} {
  set held {}
  set fill {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::eco_cells [$inst getName]] >= 0} {
      continue
    }
    if {[$master getName] in $fill_masters} {
      lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }

  # Cells placed in a chain take the centre of the cells placed before them.
  foreach name $::eco_cells {
    set inst [[block] findInst $name]
    if {[info exists ::eco_anchors($name)]} {
      $inst setLocation {*}[[[block] findInst $::eco_anchors($name)] getLocation]
    } else {
      $inst setLocation {*}[eco_pin_centre $inst]
    }
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Fill that overlaps no new cell goes back under its own name.
  set boxes {}
  foreach name $::eco_cells {
    set box [[[block] findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  set dropped {}
  foreach item $fill {
    lassign $item name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set overlaps 0
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
        set overlaps 1
        break
      }
    }
    if {$overlaps} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco: [llength $::eco_cells] cells placed, $restored fill cells restored, [llength $dropped] taken out"
  return $dropped
}

# ROUTING OF TOUCHED NETS
# The wires of every net whose pins changed are removed, so that the router
# connects them anew; other nets keep their wires.
proc eco_clear_wires {} {
  foreach name $::eco_nets {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc eco_report {file dropped_fill} {
  set channel [open $file w]
  puts $channel "cells_added [llength $::eco_cells]"
  foreach name $::eco_cells {
    set inst [[block] findInst $name]
    puts $channel "cell $name [[$inst getMaster] getName] [$inst getLocation]"
  }
  puts $channel "nets_touched [llength $::eco_nets]"
  foreach name $::eco_nets {
    puts $channel "net $name"
  }
  puts $channel "fill_taken_out [llength $dropped_fill]"
  close $channel
}
