proc report_stage {name} {
  set file [build_path reports/$name.rpt]
  set lines {}
  lappend lines "stage $name"
  lappend lines [format "core_area_um2 %.1f" [core_area]]
  lappend lines [format "logic_area_um2 %.1f" [area_of logic]]
  lappend lines [format "tap_area_um2 %.1f" [area_of tap]]
  lappend lines [format "macro_area_um2 %.1f" [area_of block]]
  lappend lines [format "utilisation %.4f" [utilisation]]
  lappend lines "instances [llength [[block] getInsts]]"
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

proc report_timing_summary {name} {
  set file [build_path reports/$name.timing.rpt]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -corner slow > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

proc report_vt_share {name} {
  global cells
  set total 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[$master getName] in $cells(slvt)} {
      incr slvt
    }
  }
  global design
  set share [expr {$total ? double($slvt) / $total : 0}]
  puts [format "vt: %d of %d cells SLVT (%.1f%%, limit %.0f%%)" $slvt $total [expr {100 * $share}] [expr {100 * $design(slvt_share_max)}]]
  return $share
}

# CI GATES
# The flow stops on a constraint that matches nothing, an unconstrained
# endpoint or unclocked register, a listed macro that is missing or not
# legally placed, and a supply pin or grid part that is not connected.
proc constraint_faults {} {
  set faults {}
  foreach line [split $::sdc_messages \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend faults "constraint: [string trim $line]"
    }
  }
  return $faults
}

# Spare flops behind their cluster's clock gate, whose enable is tied low
# (spares(clock_gate)), have no clock by design: a warning that lists only
# their clock pins is no fault.
proc gated_spares_fault {listed} {
  global spares
  if {[llength $listed] == 0} {
    return {}
  }
  set pins [lrange $listed 1 end]
  if {![info exists spares(clock_gate)] || ![string match "*unclocked register*" [lindex $listed 0]] || [llength $pins] == 0} {
    return [list [lindex $listed 0]]
  }
  set gate_master [lindex $spares(clock_gate) 0]
  foreach pin $pins {
    set inst [[block] findInst [file dirname $pin]]
    if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} {
      return [list [lindex $listed 0]]
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $gate_master} {
      return [list [lindex $listed 0]]
    }
  }
  puts "note: [llength $pins] unclocked register pins are spare flops behind their clusters' clock gates, which are off"
  return {}
}

proc timing_setup_faults {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set text [sta::redirect_string_end]
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {There (are|is) [0-9]+ } $line]} {
      lappend groups [list "timing: [string trim $line]"]
    } elseif {[llength $groups] && [regexp {^\s+(\S+)$} $line -> pin]} {
      lset groups end [concat [lindex $groups end] [list $pin]]
    }
  }
  set faults {}
  foreach group $groups {
    lappend faults {*}[gated_spares_fault $group]
  }
  if {[llength $faults]} {
    puts $text
  }
  return $faults
}

proc macro_faults {} {
  global design
  set core [[block] getCoreArea]
  set macros {}
  set masters {}
  set faults {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend masters [[$inst getMaster] getName]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend faults "macro: $name is not fixed in place"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro: $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro: $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach master $design(macros) {
    if {$master ni $masters} {
      lappend faults "macro: the design has no $master"
    }
  }
  return $faults
}

proc supply_faults {} {
  set faults {}
  set unconnected 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$unconnected > 10} {
    lappend faults "supply: [expr {$unconnected - 10}] more supply pins are not connected"
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} result]} {
      lappend faults "supply: the grid of [$net getName] is not connected ($result)"
    }
  }
  return $faults
}

proc check_flow_gates {} {
  set faults [concat [constraint_faults] [timing_setup_faults] [macro_faults] [supply_faults]]
  foreach fault $faults {
    puts "GATE FAIL $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] flow gate faults"
  }
  puts "GATE PASS constraints, endpoints, macros and supplies"
}

# Counts the router's markers in its report, one for each violation, and
# records them with the antenna count.
proc report_markers {name drc_report antennas} {
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    foreach line [split [read $channel] \n] {
      if {[string match -nocase "*violation type*" $line]} {
        incr markers
      }
    }
    close $channel
  }
  set channel [open [build_path reports/$name.markers.rpt] w]
  puts $channel "drc_markers $markers"
  puts $channel "antenna_violations $antennas"
  close $channel
  puts "markers: $markers router DRC markers, $antennas antenna violations"
}

# ENDPOINT SLACK
# Setup slack of every timed endpoint, as the stage sees it, for the margin
# derivation in scripts/stage_margin.tcl.
proc write_endpoint_slacks {name {side setup}} {
  set property [dict get {setup slack_max hold slack_min} $side]
  report_worst_slack -max
  set lines [list "# [string totitle $side] slack in ps of $name, written by the flow."]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend lines [format "%s %.2f" [get_full_name $pin] $slack]
    }
  }
  set channel [open [build_path reports/endpoints[dict get {setup "" hold _hold} $side]_$name.txt] w]
  puts $channel [join $lines \n]
  close $channel
}

# Latency of each class of clock sink on the built tree, against the
# estimate that placement used.
proc report_clock_classes {name} {
  global clock
  if {![info exists clock(estimate)]} {
    return
  }
  report_worst_slack -max
  set lines [list "# Clock latency in ps by class of sink at $name, slow corner, against clock(estimate)."]
  dict for {port latencies} $clock(estimate) {
    dict for {class pins} [clock_sink_classes $port] {
      # Spare flops behind their clusters' gates, which are off, have no
      # clock arrival and are counted apart.
      set arrivals {}
      set clocked {}
      foreach pin [get_pins $pins] {
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend clocked $arrival
        }
      }
      set unclocked [expr {[llength $arrivals] - [llength $clocked]}]
      if {[llength $clocked] == 0} {
        set clocked 0.0
      }
      set mean [expr {[tcl::mathop::+ {*}$clocked] / [llength $clocked]}]
      set estimate [expr {[dict exists $latencies $class] ? [dict get $latencies $class] : "none"}]
      lappend lines [format "%-9s %-12s %5d  mean %6.1f  min %6.1f  max %6.1f  estimate %s%s" $port $class \
        [llength $arrivals] $mean [tcl::mathfunc::min {*}$clocked] [tcl::mathfunc::max {*}$clocked] $estimate \
        [expr {$unclocked ? "  unclocked $unclocked" : ""}]]
      if {[string match *_gates $class]} {
        foreach pin $pins arrival $arrivals {
          lappend lines [format "  %-50s %6.1f" $pin $arrival]
        }
      }
    }
  }
  set channel [open [build_path reports/$name.clock_classes.rpt] w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
