# A NEW LAYOUT OF A RELEASED BLOCK
# A layout that must drop in for a released one keeps its pins, and carries
# spare cells for later changes. A block's floorplan sources this file; the
# released layouts do not use it.

# PINS
# Each signal pin goes where the list puts it: {name layer x y width height}
# with the centre and size in microns. A port that the list misses, or a
# listed pin that the design lacks, is an error.
proc place_pins_as {placed} {
  set listed [dict create]
  foreach {name layer x y width height} $placed {
    if {[[block] findBTerm $name] eq "NULL"} {
      error "pins: the list places $name, which the design lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set listed $name 1
  }
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
      error "pins: port [$bterm getName] is not in the list"
    }
  }
  puts "pins: [dict size $listed] pins placed as listed"
}

# SPARE CELLS
# A cluster is a run of cells on one row: spares(cluster) gives each master
# with its count. Every input is tied, to the cluster's tie-low cell or, for
# pins listed in spares(tie_high_pins), to its tie-high cell; outputs stay
# free. A flop's clock pin goes on the clock net named by spares(clock), so
# that the tree reaches it. Clusters are fixed where they are put, and the
# cells carry dont_touch, so that neither placement nor repair moves or
# changes them.
# Where the setup names spares(clock_gate) {master clock_pin gated_pin}, the
# cluster's flops are clocked behind a gate of their own, whose other inputs
# are tied low. Where it names spares(reset_tap) {master instance pin}, the
# cluster holds a buffer on the net of that pin, with its output free.
proc spare_free_run {x y width} {
  # The first free stretch of one row at or after x, of the given width,
  # clear of placed cells, macros with their halo and placement blockages.
  global floorplan
  lassign [site_size $floorplan(site)] site_width row_height
  lassign [core_box] left bottom right top
  set y [expr {$bottom + [snap_down [expr {$y - $bottom}] $row_height]}]
  set x [expr {$left + [snap_up [expr {$x - $left}] $site_width]}]
  set obstacles {}
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? $floorplan(macro_halo) : 0.0}]
    lappend obstacles [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set y_top [expr {$y + $row_height}]
  while {$x + $width <= $right + 1e-6} {
    set blocked ""
    foreach box $obstacles {
      lassign $box x1 y1 x2 y2
      if {$x1 < $x + $width - 1e-6 && $x2 > $x + 1e-6 && $y1 < $y_top - 1e-6 && $y2 > $y + 1e-6} {
        set blocked $x2
        break
      }
    }
    if {$blocked eq ""} {
      return [list $x $y]
    }
    set x [expr {$left + [snap_up [expr {$blocked - $left}] $site_width]}]
  }
  return ""
}

proc row_orientation {y} {
  foreach row [[block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs([microns $row_y] - $y) < 1e-3} {
      return [$row getOrient]
    }
  }
  error "spares: no row at $y"
}

proc place_spare_clusters {anchors} {
  global spares cells
  set clock_net [[[block] findBTerm $spares(clock)] getNet]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net at $spares(clock)"
  }
  set tie_low [[ord::get_db] findMaster [lindex $cells(tie_low) 0]]
  set tie_high [[ord::get_db] findMaster [lindex $cells(tie_high) 0]]
  set masters [list $tie_low $tie_high]
  set clock_gate NULL
  set reset_tap NULL
  if {[info exists spares(clock_gate)]} {
    lassign $spares(clock_gate) gate_name gate_clock_pin gate_output_pin
    set clock_gate [[ord::get_db] findMaster $gate_name]
    if {$clock_gate eq "NULL"} {
      error "spares: no master $gate_name"
    }
    lappend masters $clock_gate
  }
  if {[info exists spares(reset_tap)]} {
    lassign $spares(reset_tap) tap_name tap_instance tap_pin
    set reset_tap [[ord::get_db] findMaster $tap_name]
    set source [[block] findInst $tap_instance]
    if {$reset_tap eq "NULL" || $source eq "NULL" || [$source findITerm $tap_pin] eq "NULL"
        || [[$source findITerm $tap_pin] getNet] eq "NULL"} {
      error "spares: no master $tap_name or no net on $tap_instance/$tap_pin"
    }
    set reset_net [[$source findITerm $tap_pin] getNet]
    lappend masters $reset_tap
  }
  foreach {name count} $spares(cluster) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters {*}[lrepeat $count $master]
  }
  set width 0.0
  foreach master $masters {
    set width [expr {$width + [microns [$master getWidth]]}]
  }
  set index 0
  set created 0
  foreach anchor $anchors {
    lassign $anchor x y
    set spot [spare_free_run [expr {$x - $width / 2}] $y $width]
    if {$spot eq ""} {
      error "spares: no free run of $width um for the cluster at $x $y"
    }
    lassign $spot x y
    set prefix spare_$index
    set low_net [odb::dbNet_create [block] ${prefix}_tie_low]
    set high_net [odb::dbNet_create [block] ${prefix}_tie_high]
    set flop_clock $clock_net
    if {$clock_gate ne "NULL"} {
      set flop_clock [odb::dbNet_create [block] ${prefix}_clock]
    }
    set cell 0
    foreach master $masters {
      set inst [odb::dbInst_create [block] $master ${prefix}_[incr cell]_[$master getName]]
      # The orientation goes first: the location is then the cell's lower left.
      $inst setOrient [row_orientation $y]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [microns [$master getWidth]]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {$master eq $tie_low || $master eq $tie_high} {
          continue
        }
        if {$master eq $clock_gate && $pin eq $gate_clock_pin} {
          $iterm connect $clock_net
        } elseif {$master eq $reset_tap} {
          $iterm connect $reset_net
        } elseif {$pin in $spares(clock_pins)} {
          $iterm connect $flop_clock
        } elseif {$pin in $spares(tie_high_pins)} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      if {$master eq $tie_low} {
        [$inst findITerm [lindex $cells(tie_low) 1]] connect $low_net
      } elseif {$master eq $tie_high} {
        [$inst findITerm [lindex $cells(tie_high) 1]] connect $high_net
      } elseif {$master eq $clock_gate} {
        [$inst findITerm $gate_output_pin] connect $flop_clock
      }
      # A flop or clock gate stays free for the tree builder, which stops on
      # a flop that may not be touched.
      if {[$master findMTerm [lindex $spares(clock_pins) 0]] eq "NULL" && $master ne $clock_gate} {
        $inst setDoNotTouch 1
      }
      incr created
    }
    incr index
  }
  global_connect
  puts "spares: $index clusters of [llength $masters] cells, $created cells"
  return $index
}

# The spare cells of a layout, found by name.
proc spare_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The free stretches {left right} across the core at height y, between the
# macros (with their halos) that the height crosses, that leave at least
# floorplan(channel_min) less the two halos: where a row can hold cells.
proc free_stretches {y} {
  global floorplan
  lassign [core_box] left bottom right top
  set spans {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y1 [expr {[microns [$box yMin]] - $floorplan(macro_halo)}]
    set y2 [expr {[microns [$box yMax]] + $floorplan(macro_halo)}]
    if {$y < $y1 || $y > $y2} {
      continue
    }
    lappend spans [list [expr {[microns [$box xMin]] - $floorplan(macro_halo)}] [expr {[microns [$box xMax]] + $floorplan(macro_halo)}]]
  }
  set least [expr {$floorplan(channel_min) - 2 * $floorplan(macro_halo) - 1e-6}]
  set stretches {}
  set edge $left
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x1 x2
    if {$x1 - $edge >= $least} {
      lappend stretches [list $edge $x1]
    }
    set edge [expr {max($edge, $x2)}]
  }
  if {$right - $edge >= $least} {
    lappend stretches [list $edge $right]
  }
  return $stretches
}
