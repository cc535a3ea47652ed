# A clock gate is any cell with a gated clock output, so gates that repair
# has resized are still found.
# Spare clock gates stay in their clusters and are no gates of the design.
proc clock_gates {} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && ![string match spare_* [$inst getName]]} {
      lappend gates $inst
    }
  }
  return [lsort -command compare_inst_names $gates]
}

# Macro clock pins behind a gate, through the buffers that a built tree
# may have put between them.
proc macro_clock_pins {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lappend pins $iterm
      } elseif {[[$inst getMaster] findMTerm GCLK] eq "NULL" && [is_clock_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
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

# CLOCK SINK CLASSES
# The sinks of a clock port, followed through buffers, inverters and clock
# gates. Each sink pin falls in one class: registers, macros (macro clock
# pins), macro_gates (gates with a macro behind them), edge_gates (gates
# named in clock(edge_gates)) and port_gates (the other gates).
proc is_clock_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc gate_class {gate} {
  global clock
  if {[llength [macro_clock_pins $gate]]} {
    return macro_gates
  }
  if {[info exists clock(edge_gates)] && [matches_any [$gate getName] $clock(edge_gates)]} {
    return edge_gates
  }
  return port_gates
}

proc clock_sink_classes {port} {
  set classes [dict create]
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock net at port $port"
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        dict lappend classes macros $pin
      } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend classes [gate_class $inst] $pin
          set gated [[$inst findITerm GCLK] getNet]
          if {$gated ne "NULL"} {
            lappend nets $gated
          }
        }
      } elseif {[is_clock_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        dict lappend classes registers $pin
      }
    }
  }
  return $classes
}

# CLOCK ESTIMATE BEFORE THE TREE
# Ideal clocks get the latency that the tree will give each class of sink,
# from clock(estimate). The clock's own latency is that of its registers,
# so port delays count from it as they count from the mean arrival after
# the tree. Every sink pin gets its own value, because an ideal latency set
# on a gate's clock pin would otherwise pass to the registers behind it. Early and late values carry the constraints' derates on the
# clock path; the common part of two branches is not credited.
proc apply_clock_estimate {} {
  global clock
  if {![info exists clock(estimate)]} {
    return
  }
  lassign $clock(estimate_derate) early late
  dict for {port latencies} $clock(estimate) {
    set name ""
    foreach candidate [all_clocks] {
      foreach source [get_property $candidate sources] {
        if {[get_full_name $source] eq $port} {
          set name [get_name $candidate]
        }
      }
    }
    if {$name eq ""} {
      error "no clock is defined at port $port"
    }
    set register_latency [dict get $latencies registers]
    set_clock_latency -min [expr {$early * $register_latency}] [get_clocks $name]
    set_clock_latency -max [expr {$late * $register_latency}] [get_clocks $name]
    set summary {}
    dict for {class pins} [clock_sink_classes $port] {
      if {![dict exists $latencies $class]} {
        error "clock(estimate) gives $port no latency for $class"
      }
      # A class gives one latency, or {pattern latency ...} pairs matched
      # in order against the instance of each pin.
      set values [dict get $latencies $class]
      if {[llength $values] == 1} {
        set values [list * $values]
      }
      set groups [dict create]
      foreach pin $pins {
        set instance [file dirname $pin]
        set latency ""
        foreach {pattern value} $values {
          if {[string match $pattern $instance]} {
            set latency $value
            break
          }
        }
        if {$latency eq ""} {
          error "clock(estimate) gives $port no latency for $pin"
        }
        dict lappend groups $latency $pin
      }
      dict for {latency group} $groups {
        set objects [get_pins $group]
        set_clock_latency -clock $name -min [expr {$early * $latency}] $objects
        set_clock_latency -clock $name -max [expr {$late * $latency}] $objects
        lappend ::clock_estimate_pins $name $objects
      }
      lappend summary "[llength $pins] $class at [lsort -real [dict keys $groups]]"
    }
    puts "clock estimate: $name, [join $summary {, }] ps"
  }
}

# Latency set on a pin would override the built tree's arrival there, so
# the estimate is taken off once the tree stands.
proc remove_clock_estimate {} {
  if {![info exists ::clock_estimate_pins]} {
    return
  }
  foreach {name objects} $::clock_estimate_pins {
    unset_clock_latency -clock $name $objects
    unset_clock_latency [get_clocks $name]
  }
  unset ::clock_estimate_pins
}
