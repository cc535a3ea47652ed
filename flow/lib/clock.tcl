# A clock gate is any cell with a gated clock output, so gates that repair
# has resized are still found.
proc clock_gates {} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }
  return [lsort -command compare_inst_names $gates]
}

proc macro_clock_pins {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc move_cell {inst x y} {
  global floorplan
  lassign [site_size $floorplan(site)] site_width row_height
  lassign [core_box] left bottom right top
  set width [microns [[$inst getMaster] getWidth]]
  set x [expr {min(max($x, $left), $right - $width)}]
  set y [expr {min(max($y, $bottom), $top - $row_height)}]
  set x [expr {$left + [snap_down [expr {$x - $left}] $site_width]}]
  set y [expr {$bottom + [snap_down [expr {$y - $bottom}] $row_height]}]
  $inst setPlacementStatus PLACED
  $inst setLocation [dbu $x] [dbu $y]
}

# GATE PLACEMENT
# Gates are put at the point and legalized afterwards, so they end up
# within a few microns of it.
proc place_gates_at_port {gates port} {
  set box [[[block] findBTerm $port] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  lassign [core_box] left bottom right top
  foreach gate $gates {
    move_cell $gate $x [expr {$bottom + 1.0}]
  }
}

# A macro's gate sits in the channel beside the macro's clock pin, on the
# side of the edge that the pin is on.
proc place_gates_at_macros {gates offset} {
  foreach gate $gates {
    set pin [lindex [macro_clock_pins $gate] 0]
    lassign [iterm_center $pin] x y
    set macro [[$pin getInst] getBBox]
    set width [microns [[$gate getMaster] getWidth]]
    if {abs($x - [microns [$macro xMax]]) < abs($x - [microns [$macro xMin]])} {
      set x [expr {$x + $offset}]
    } else {
      set x [expr {$x - $offset - $width}]
    }
    move_cell $gate $x $y
  }
}
