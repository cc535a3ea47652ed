source [file join $::env(FLOW_LIB) flow.tcl]

# CHAIN TRACE
# Each chain is traced from its scan input through SI and QN to the scan
# output of the same index. The output may sit behind the gate that holds
# it low outside scan mode.

# After placement, repair puts buffers, inverters and hold cells into the
# chains; the trace passes through cells with one input and one output.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc drives_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  return 0
}

proc reaches_port {net name {depth 2}} {
  if {[drives_port $net $name]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] findMTerm SI] ne "NULL"} {
      continue
    }
    set remaining [expr {[is_repeater $inst] ? $depth : $depth - 1}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [reaches_port [$output getNet] $name $remaining]} {
        return 1
      }
    }
  }
  return 0
}

proc next_scan_flop {net {depth 6}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] || $depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[next_scan_flop [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc trace_chain {index} {
  global scan
  set net [[[block] findBTerm $scan(in)\[$index\]] getNet]
  set flops {}
  set seen [dict create]
  while {$net ne "NULL"} {
    if {[llength $flops] && [reaches_port $net "$scan(out)\[$index\]"]} {
      return [list $flops 1]
    }
    set candidates [lsort -unique [next_scan_flop $net]]
    set next [expr {[llength $candidates] == 1 ? [lindex $candidates 0] : "NULL"}]
    if {$next eq "NULL" || [dict exists $seen $next]} {
      return [list $flops 0]
    }
    dict set seen $next 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $flops 0]
}

set stage $::env(CHECK_STAGE)
read_kit
read_db [build_path $stage.odb]
set_layers
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
  puts "check: applying $::env(CHECK_FAULTS)"
  source $::env(CHECK_FAULTS)
}

set failures 0
set items 0
proc verdict {item passed detail} {
  global failures items
  incr items
  if {$passed} {
    puts "PASS $item $detail"
  } else {
    puts "FAIL $item $detail"
    incr failures
  }
}

proc finish {} {
  global failures items stage
  if {$failures} {
    puts "check: $failures of $items items fail at $stage"
    exit 1
  }
  puts "check: all $items items pass at $stage"
  exit 0
}

# UTILISATION AND OUTLINE
set measured [utilisation]
if {$stage eq "floorplan"} {
  set low [expr {$target(utilisation) - $target(utilisation_tolerance)}]
  set high [expr {$target(utilisation) + $target(utilisation_tolerance)}]
} else {
  set low [expr {$target(utilisation) - $target(utilisation_tolerance)}]
  set high [expr {$target(utilisation) + $target(growth_after_floorplan)}]
}
verdict utilisation [expr {$measured >= $low && $measured <= $high && $floorplan(utilisation) == $target(utilisation)}] \
  [format "%.3f of the core at %s, allowed %.3f to %.3f; setting %.3f" $measured $stage $low $high $floorplan(utilisation)]

lassign [core_box] core_left core_bottom core_right core_top
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
verdict outline [expr {abs($aspect - $target(aspect)) <= 0.01 && $floorplan(aspect) == $target(aspect)}] \
  [format "core %.2f x %.2f um, %.3f:1" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect]

# MACROS AND KEEP-OUTS
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The pin edge is the side of the master that holds most of its signal pin
# shapes, mirrored with the macro about the y axis.
proc master_pin_edge {master} {
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] + [$box xMax] < [$master getWidth]} {
          incr west
        } else {
          incr east
        }
      }
    }
  }
  return [expr {$west >= $east ? "west" : "east"}]
}

proc pin_edge {inst} {
  set edge [master_pin_edge [$inst getMaster]]
  if {[$inst getOrient] in {MY R180}} {
    return [expr {$edge eq "west" ? "east" : "west"}]
  }
  return $edge
}

# Free width in front of a macro's pin edge, up to the next macro or the core.
proc channel_in_front {inst} {
  global macros core_left core_right
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set edge [pin_edge $inst]
  set limit [expr {$edge eq "west" ? $core_left : $core_right}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_microns [$other getBBox]] ox1 oy1 ox2 oy2
    if {$oy2 <= $y1 || $oy1 >= $y2} {
      continue
    }
    if {$edge eq "west" && $ox2 <= $x1} {
      set limit [expr {max($limit, $ox2)}]
    } elseif {$edge eq "east" && $ox1 >= $x2} {
      set limit [expr {min($limit, $ox1)}]
    }
  }
  return [expr {$edge eq "west" ? $x1 - $limit : $limit - $x2}]
}

set orientation_faults {}
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY MX R180}} {
    lappend orientation_faults "$name is turned ($orientation)"
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $target(macro_orientations) $master]} {
    set allowed [dict get $target(macro_orientations) $master]
    if {$orientation ni $allowed} {
      lappend orientation_faults "$name is placed $orientation, where $master allows only [join $allowed {, }]"
    }
  }
  set channel [channel_in_front $inst]
  if {$channel < $target(channel_min)} {
    lappend orientation_faults [format "%s faces a channel of %.2f um" $name $channel]
  }
}
verdict macro_orientation [expr {[llength $orientation_faults] == 0 && [llength $macros] >= [llength $design(macros)]}] \
  "[llength $macros] macros[expr {[llength $orientation_faults] ? ": [join $orientation_faults {; }]" : ""}]"

set keepout_faults {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set halo $floorplan(macro_halo)
  foreach row [[block] getRows] {
    lassign [box_microns [$row getBBox]] rx1 ry1 rx2 ry2
    if {$rx1 < $x2 + $halo - 1e-6 && $rx2 > $x1 - $halo + 1e-6 && $ry1 < $y2 + $halo - 1e-6 && $ry2 > $y1 - $halo + 1e-6} {
      lappend keepout_faults "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}
if {$stage ni {floorplan global_place}} {
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_microns [$inst getBBox]] cx1 cy1 cx2 cy2
    foreach macro $macros {
      lassign [box_microns [$macro getBBox]] x1 y1 x2 y2
      if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} {
        lappend keepout_faults "[$inst getName] lies on [$macro getName]"
      }
    }
  }
}
verdict keepouts [expr {[llength $keepout_faults] == 0}] \
  "halo $floorplan(macro_halo) um[expr {[llength $keepout_faults] ? ": [join [lrange $keepout_faults 0 9] {; }]" : ""}]"

# PIN SIDES
proc port_side {bterm} {
  global core_left core_right core_bottom core_top
  set die [[block] getDieArea]
  lassign [box_microns $die] dx1 dy1 dx2 dy2
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_microns $box] x1 y1 x2 y2
      if {$x1 <= $dx1 + 1e-3} {
        return west
      } elseif {$x2 >= $dx2 - 1e-3} {
        return east
      } elseif {$y1 <= $dy1 + 1e-3} {
        return south
      } elseif {$y2 >= $dy2 - 1e-3} {
        return north
      }
    }
  }
  return none
}

set side_faults {}
set counted 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected none
  dict for {side patterns} $target(sides) {
    if {[matches_any $name $patterns]} {
      set expected $side
      break
    }
  }
  set actual [port_side $bterm]
  incr counted
  if {$actual ne $expected} {
    lappend side_faults "$name on $actual, wanted $expected"
  }
}
verdict pin_side [expr {[llength $side_faults] == 0}] \
  "$counted ports[expr {[llength $side_faults] ? ": [join [lrange $side_faults 0 9] {; }]" : ""}]"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set layer_faults {}
set signal_max [[$tech findRoutingLayer [[block] getMaxRoutingLayer]] getName]
if {$signal_max ne $target(signal_max) || $layers(signal_max) ne $target(signal_max)} {
  lappend layer_faults "signals reach $signal_max (setting $layers(signal_max))"
}
if {$layers(power) ne $target(power_layers)} {
  lappend layer_faults "power layers set to $layers(power)"
}
foreach net [[block] getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set on_layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set on_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer $target(power_layers) {
    if {![dict exists $on_layers $layer]} {
      lappend layer_faults "[$net getName] has no straps on $layer"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne [lindex $target(power_layers) end]} {
    lappend layer_faults "[$net getName] has pins on [dict keys $pin_layers]"
  }
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > [[$tech findLayer $target(signal_max)] getRoutingLevel]} {
        lappend layer_faults "port [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
  "signals up to $signal_max, power on [join $target(power_layers) {, }][expr {[llength $layer_faults] ? ": [join [lrange $layer_faults 0 9] {; }]" : ""}]"

# SCAN CHAINS
# SPARE CELLS
# A block that carries spares (spares(cluster) in its setup) is held to its
# targets: the clusters and the cells in each (target(spare_cluster), the
# mix apart from the ties), every input on its cluster's tie cells or, for
# a clock pin, on the clock net, every output free, and every point of the
# core outside the macros and their halos within target(spare_distance) um
# of a cluster's middle. A spare that a change took into use drives a load
# and has every input connected; one with an input off its ties and its
# output free is a fault. The count of used spares must be SPARES_USED (0
# unless a level's change uses them), and each cluster's used and left cells
# are reported.
# Where the setup names a spare clock gate, each cluster's flops must be
# clocked by the cluster's gate, whose clock comes from spares(clock) and
# whose other inputs sit on the low tie (off) or, once a change took it,
# the high tie. Where it names a reset tap, the tap's input must reach the
# named pin through buffers (delay buffers included) and pairs of inverters
# only.
proc source_through_buffers {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return "[expr {$inverted ? "inverted " : ""}][$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

if {[info exists spares(cluster)] || [info exists target(spare_cluster)]} {
  source [file join $::env(FLOW_LIB) variant.tcl]
  set spare_faults {}
  set gate_master ""
  if {[info exists spares(clock_gate)]} {
    lassign $spares(clock_gate) gate_master gate_clock_pin gate_output_pin
  }
  set tap_master ""
  if {[info exists spares(reset_tap)]} {
    lassign $spares(reset_tap) tap_master tap_instance tap_pin
  }
  set gates_off 0
  set clusters [dict create]
  foreach inst [spare_cells] {
    if {![regexp {^spare_([0-9]+)_[0-9]+_(.*)$} [$inst getName] -> index master]} {
      lappend spare_faults "[$inst getName] is not named as a cluster's cell"
      continue
    }
    dict lappend clusters $index $inst
  }
  set wanted [dict create]
  foreach {master count} $target(spare_cluster) {
    dict incr wanted $master $count
  }
  set clock_net [[[block] findBTerm $spares(clock)] getNet]
  set centres {}
  set used_total 0
  set used_report {}
  dict for {index members} $clusters {
    set mix [dict create]
    set ties {}
    set low_tie NULL
    set gate NULL
    set x1 1e9
    set y1 1e9
    set x2 -1e9
    set y2 -1e9
    foreach inst $members {
      set box [$inst getBBox]
      set x1 [expr {min($x1, [microns [$box xMin]])}]
      set y1 [expr {min($y1, [microns [$box yMin]])}]
      set x2 [expr {max($x2, [microns [$box xMax]])}]
      set y2 [expr {max($y2, [microns [$box yMax]])}]
      set name [[$inst getMaster] getName]
      if {$name in [list [lindex $cells(tie_low) 0] [lindex $cells(tie_high) 0]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend ties [$iterm getNet]
            if {$name eq [lindex $cells(tie_low) 0]} {
              set low_tie [$iterm getNet]
            }
          }
        }
        continue
      }
      if {$name eq $gate_master} {
        set gate $inst
      }
      dict incr mix $name
    }
    set used {}
    set left {}
    foreach inst $members {
      set name [[$inst getMaster] getName]
      if {$name in [list [lindex $cells(tie_low) 0] [lindex $cells(tie_high) 0]]} {
        continue
      }
      if {$inst eq $gate} {
        set off 1
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {![$iterm isInputSignal] || $pin eq $gate_clock_pin} {
            continue
          }
          if {[$iterm getNet] ne $low_tie} {
            set off 0
          }
          if {[$iterm getNet] ni $ties} {
            lappend spare_faults "[$inst getName]/$pin is on no tie of its cluster"
          }
        }
        if {[clock_port_of $inst] ne $spares(clock)} {
          lappend spare_faults "[$inst getName] is not clocked from $spares(clock)"
        }
        if {$off} {
          incr gates_off
          lappend left $inst
        } else {
          lappend used $inst
        }
        continue
      }
      if {$gate_master ne "" && [$inst findITerm [lindex $spares(clock_pins) 0]] ne "NULL"} {
        set clock_iterm [$inst findITerm [lindex $spares(clock_pins) 0]]
        if {$gate eq "NULL" || [source_through_buffers [$clock_iterm getNet]] ne "[$gate getName]/$gate_output_pin"} {
          lappend spare_faults "[$inst getName] is not clocked by its cluster's clock gate"
        }
      }
      if {$name eq $tap_master} {
        set input [$inst findITerm A]
        if {[source_through_buffers [$input getNet]] ne "$tap_instance/$tap_pin"} {
          lappend spare_faults "[$inst getName] does not tap $tap_instance/$tap_pin"
        }
      }
      set drives 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set drives 1
        }
      }
      if {$drives} {
        lappend used $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] is used but not connected"
          }
        }
        continue
      }
      lappend left $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
          if {$name eq $tap_master} {
            set fine 1
          } elseif {[$mterm getName] in $spares(clock_pins)} {
            set fine [expr {$net ne "NULL" && [clock_port_of $inst] eq $spares(clock)}]
          } else {
            set fine [expr {$net ne "NULL" && $net in $ties}]
          }
          if {!$fine} {
            lappend spare_faults "[$inst getName]/[$mterm getName] is not tied in its cluster while its output is free"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend spare_faults "[$inst getName]/[$mterm getName] drives a load"
        }
      }
    }
    set differs [expr {[dict size $mix] != [dict size $wanted]}]
    dict for {master count} $wanted {
      if {![dict exists $mix $master] || [dict get $mix $master] != $count} {
        set differs 1
      }
    }
    if {$differs} {
      lappend spare_faults "cluster $index holds [join [lmap {m c} $mix {format "%s %d" $m $c}] {, }], not the target's mix"
    }
    if {[llength $ties] < 2} {
      lappend spare_faults "cluster $index has [llength $ties] tie nets"
    }
    if {[llength $used]} {
      incr used_total [llength $used]
      set kinds [dict create]
      foreach inst $used {
        dict incr kinds [[$inst getMaster] getName]
      }
      lappend used_report "cluster $index: [llength $used] used ([join [lmap {m c} $kinds {format "%s %d" $m $c}] {, }]), [llength $left] left"
    }
    # A cluster stands as one run on one row; a cell that a later stage
    # moved out of it stretches the run.
    set run_width 0.0
    foreach inst $members {
      set run_width [expr {$run_width + [microns [[$inst getMaster] getWidth]]}]
    }
    lassign [site_size $floorplan(site)] site_width row_height
    if {$y2 - $y1 > $row_height + 1e-3 || $x2 - $x1 > $run_width + 1e-3} {
      lappend spare_faults [format "cluster %s spans %.2f x %.2f um, not one run of %.2f um on a row" $index \
        [expr {$x2 - $x1}] [expr {$y2 - $y1}] $run_width]
    }
    lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  if {[dict size $clusters] < $target(spare_clusters_min)} {
    lappend spare_faults "[dict size $clusters] clusters, under $target(spare_clusters_min)"
  }
  # Spread: points on a grid over the core, outside the macros and halos.
  set macro_boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[microns [$box xMin]] - $floorplan(macro_halo)}] [expr {[microns [$box yMin]] - $floorplan(macro_halo)}] \
        [expr {[microns [$box xMax]] + $floorplan(macro_halo)}] [expr {[microns [$box yMax]] + $floorplan(macro_halo)}]]
    }
  }
  lassign [core_box] left bottom right top
  set farthest 0.0
  set farthest_at ""
  for {set x [expr {$left + 1.0}]} {$x < $right} {set x [expr {$x + 2.0}]} {
    for {set y [expr {$bottom + 1.0}]} {$y < $top} {set y [expr {$y + 2.0}]} {
      set inside 0
      foreach box $macro_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set nearest 1e9
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_at [format "%.0f, %.0f" $x $y]
      }
    }
  }
  if {$farthest > $target(spare_distance)} {
    lappend spare_faults [format "the point at %s um is %.1f um from the nearest cluster, over %.1f" $farthest_at $farthest $target(spare_distance)]
  }
  set expected_used [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne "" ? $::env(SPARES_USED) : 0}]
  if {$used_total != $expected_used} {
    lappend spare_faults "$used_total spares are used, not $expected_used"
  }
  foreach line $used_report {
    puts "spares $line"
  }
  set spare_total [llength [spare_cells]]
  set gate_note [expr {$gate_master ne "" ? ", $gates_off clock gates off" : ""}]
  verdict spares [expr {[llength $spare_faults] == 0}] \
    [format "%d clusters, %d cells, %d used%s, farthest point %.1f um from a cluster (%s)%s" [dict size $clusters] $spare_total $used_total $gate_note $farthest $farthest_at \
      [expr {[llength $spare_faults] ? ": [join [lrange $spare_faults 0 9] {; }]" : ""}]]
}

set scan_faults {}
if {$stage eq "floorplan"} {
  set plain 0
  foreach inst [[block] getInsts] {
    if {[dict exists $cells(scan_map) [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  if {$plain == 0} {
    lappend scan_faults "no flop has a scan twin"
  }
  if {$scan(chains) ne $target(chains)} {
    lappend scan_faults "chains set to $scan(chains)"
  }
  verdict scan_chains [expr {[llength $scan_faults] == 0}] \
    "$plain flops to swap and stitch after the floorplan[expr {[llength $scan_faults] ? ": [join $scan_faults {; }]" : ""}]"
  finish
}

set on_chains 0
set index 0
set lengths [dict create]
dict for {chain_clock count} $target(chains) {
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [trace_chain $index] flops complete
    if {!$complete} {
      lappend scan_faults "chain $index does not reach $scan(out)\[$index\]"
    }
    set clocks [lsort -unique [lmap flop $flops {clock_port_of $flop}]]
    if {$clocks ne [list $chain_clock]} {
      lappend scan_faults "chain $index is clocked by [join $clocks {, }], wanted $chain_clock"
    }
    if {[llength $flops] && [matches_any [[lindex $flops end] getName] $scan(never_last)]} {
      lappend scan_faults "chain $index ends on [[lindex $flops end] getName]"
    }
    dict lappend lengths $chain_clock [llength $flops]
    incr on_chains [llength $flops]
    incr index
  }
}
dict for {chain_clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > $scan(balance_tolerance)} {
    lappend scan_faults "$chain_clock chains differ by $spread flops ([join $counts {, }])"
  }
}
set total [llength [scan_flops]]
if {$on_chains != $total} {
  lappend scan_faults "$on_chains of $total scan flops are on chains"
}
if {$scan(chains) ne $target(chains)} {
  lappend scan_faults "chains set to $scan(chains)"
}
set chain_summary [join [lmap {chain_clock counts} $lengths {format "%s %s" $chain_clock [join $counts /]}] {; }]
verdict scan_chains [expr {[llength $scan_faults] == 0}] \
  "$chain_summary[expr {[llength $scan_faults] ? ": [join [lrange $scan_faults 0 9] {; }]" : ""}]"

finish
