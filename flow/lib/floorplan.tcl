proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc site_size {site_name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      return [list [microns [$site getWidth]] [microns [$site getHeight]]]
    }
  }
  error "no site $site_name in the libraries"
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sums the area of the cells of one kind: block, tap or logic.
proc area_of {kind} {
  set total 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set this block
    } elseif {$type eq "CORE_WELLTAP"} {
      set this tap
    } elseif {[string match CORE_SPACER* $type]} {
      set this fill
    } else {
      set this logic
    }
    if {$this eq $kind} {
      set total [expr {$total + [master_area $master]}]
    }
  }
  return $total
}

proc core_box {} {
  set core [[block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc core_area {} {
  lassign [core_box] x1 y1 x2 y2
  return [expr {($x2 - $x1) * ($y2 - $y1)}]
}

proc utilisation {} {
  return [expr {([area_of logic] + [area_of tap] + [area_of block]) / [core_area]}]
}

# Core width and height for a target utilisation, with the taps estimated
# from their distance, snapped to whole sites and rows.
proc core_size_for {utilisation aspect tap_distance} {
  global floorplan cells
  lassign [site_size $floorplan(site)] site_width row_height
  set tap_area [master_area [[ord::get_db] findMaster $cells(tap)]]
  set fixed [expr {[area_of logic] + [area_of block]}]
  set area [expr {$fixed / $utilisation}]
  for {set round 0} {$round < 4} {incr round} {
    set width [expr {sqrt($area * $aspect)}]
    set height [expr {$width / $aspect}]
    set taps [expr {($height / $row_height) * ($width / (2.0 * $tap_distance) + 3)}]
    set area [expr {($fixed + $taps * $tap_area) / $utilisation}]
  }
  set width [snap_down [expr {sqrt($area * $aspect)}] $site_width]
  set height [snap_down [expr {$width / $aspect}] $row_height]
  return [list $width $height]
}

# A flipped macro can leave its pins between the tracks of their layer, so
# it is moved up by the least step that puts them back on.
proc place_macro_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set shift [pin_track_offset $inst]
  if {$shift} {
    lassign [$inst getLocation] x_dbu y_dbu
    $inst setPlacementStatus PLACED
    $inst setLocation $x_dbu [expr {$y_dbu + $shift}]
  }
  $inst setPlacementStatus FIRM
}

proc pin_track_offset {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        set grid [[block] findTrackGrid $layer]
        if {$grid eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set tracks [$grid getGridY]
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set box [$iterm getBBox]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        return [expr {([lindex $tracks 0] - $center) % $pitch}]
      }
    }
  }
  return 0
}

proc add_placement_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  return $blockage
}

proc place_taps {} {
  global cells floorplan
  tapcell -tapcell_master $cells(tap) -endcap_master $cells(tap) \
    -distance $floorplan(tap_distance) \
    -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
}
