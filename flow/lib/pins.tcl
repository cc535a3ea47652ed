proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Puts each side's ports in its stretch of the edge, then places them by
# wire length. A port that no side names is an error, so a new port must be
# given a side first.
proc place_pins_by_side {regions} {
  global pins
  set placed {}
  foreach side {west east south north} edge {left right bottom top} {
    if {![info exists pins($side)]} {
      continue
    }
    set names [ports_matching $pins($side)]
    if {[llength $names] == 0} {
      error "no port matches the $side patterns $pins($side)"
    }
    set_io_pin_constraint -pin_names $names -region $edge:[dict get $regions $side]
    lappend placed {*}$names
  }
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
      error "port [$bterm getName] has no side"
    }
  }
  place_pins -hor_layers $pins(horizontal_layer) -ver_layers $pins(vertical_layer) -min_distance 2 -min_distance_in_tracks
}
