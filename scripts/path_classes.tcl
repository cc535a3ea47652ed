source [file join $::env(FLOW_LIB) flow.tcl]

# SETUP BUDGET BY PATH CLASS
# Where the worst path of each class spends the period at the slow corner:
# the launch and capture clock latency, the part of both that is common
# (credited back by path pessimism removal) and the uncommon rest on which
# the derates act, the cells and the wires of the data path, the external
# delay of a port, the setup time and the uncertainty. The classes come from
# the block's setup (path_classes: name, start patterns, end patterns; the
# first class that matches takes the path). The database is CHECK_DB, or the
# CHECK_STAGE database of the build folder; the constraints are SDC. The
# paths are those of the clock path_class_clock.
set db [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : [build_path $::env(CHECK_STAGE).odb]}]
set output [expr {[info exists ::env(CLASS_REPORT)] && $::env(CLASS_REPORT) ne "" ? $::env(CLASS_REPORT) : [build_path reports/path_classes.rpt]}]
set paths_wanted [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 30000}]
if {![info exists path_classes] || [llength $path_classes] == 0 || ![info exists path_class_clock]} {
  error "the block's setup gives no path_classes or path_class_clock"
}
if {![file readable $db]} {
  error "no database $db"
}

read_kit_corner slow
read_db $db
set stage [file rootname [file tail $db]]
# The clock's part needs the built tree: before it, clocks are ideal.
if {$stage in {floorplan global_place}} {
  error "path classes need a placed design with its clock model; $stage has ideal clocks"
} elseif {$stage eq "place"} {
  read_constraints
  estimate_parasitics -placement
  set wires "estimated from placement, clock latency by the clock model"
} elseif {$stage in {cts route}} {
  read_constraints 1
  estimate_parasitics -placement
  set wires "estimated from placement, propagated clocks"
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set spef [file rootname $db].spef
  if {![file readable $spef]} {
    error "no extraction $spef"
  }
  read_spef $spef
  set wires "extracted ($spef)"
}

# The derates on the clock path, from the constraints' own values.
set derate_late 1.05
set derate_early 0.95

proc plain {name} {
  regsub -all {\\} $name {} name
  return $name
}

proc class_of {start end} {
  global path_classes
  foreach {name starts ends} $path_classes {
    set start_ok 0
    foreach pattern $starts {
      if {[string match $pattern $start]} {
        set start_ok 1
        break
      }
    }
    if {!$start_ok} {
      continue
    }
    foreach pattern $ends {
      if {[string match $pattern $end]} {
        return $name
      }
    }
  }
  return other
}

proc class_of_own {name starts ends start end} {
  foreach pattern $starts {
    if {[string match $pattern $start]} {
      foreach end_pattern $ends {
        if {[string match $end_pattern $end]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# A path's data part: each arc is a cell's (input to output of one instance)
# or a wire's (driver to load). The first point is a register's or macro's
# output, whose clock pin gives the launch latency, or an input port, whose
# arrival is its external delay.
proc split_data_path {path_end} {
  set cells 0.0
  set wire 0.0
  set points [$path_end points]
  set first_pin [[lindex $points 0] pin]
  set first_arrival [ps [[lindex $points 0] arrival]]
  set launch 0.0
  set start_arc 0.0
  set external 0.0
  if {[get_property $first_pin is_port]} {
    set external $first_arrival
  } else {
    set clock_pin ""
    foreach pin [get_pins -of_objects [get_property $first_pin instance]] {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
        break
      }
    }
    if {$clock_pin eq ""} {
      error "the start [get_full_name $first_pin] has no clock pin"
    }
    set launch [get_property $clock_pin arrival_max_rise]
    set start_arc [expr {$first_arrival - $launch}]
    set cells $start_arc
  }
  set previous_pin ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [$point pin]
    set arrival [ps [$point arrival]]
    if {$previous_pin ne ""} {
      set delay [expr {$arrival - $previous_arrival}]
      set same_instance [expr {![get_property $pin is_port] && ![get_property $previous_pin is_port]
        && [get_full_name [get_property $pin instance]] eq [get_full_name [get_property $previous_pin instance]]}]
      if {$same_instance} {
        set cells [expr {$cells + $delay}]
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  return [list $launch $external $start_arc $cells $wire]
}

# The clock network above a clock pin: the output pins of the buffers,
# inverters and gates that drive it, from the pin's own driver up to the
# port. Two chains share their upper part; the lowest shared pin is where
# the launch and capture clocks part.
proc clock_chain {pin_name} {
  set chain {}
  regexp {^(.*)/([^/]+)$} $pin_name -> instance_name terminal
  set inst [[ord::get_db_block] findInst $instance_name]
  if {$inst eq "NULL"} {
    error "no instance $instance_name"
  }
  set iterm [$inst findITerm $terminal]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return $chain
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return $chain
    }
    set source [$driver getInst]
    lappend chain "[$source getName]/[[$driver getMTerm] getName]"
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
    if {$iterm eq "NULL"} {
      return $chain
    }
  }
  error "the clock network above $pin_name is deeper than 64 cells"
}

proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  # A clock gate's enable is checked against its own clock pin.
  set gate_clock [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
  if {[llength $gate_clock]} {
    return $gate_clock
  }
  return ""
}

set ends [find_timing_paths -path_delay max -group_path_count $paths_wanted -endpoint_path_count 1 \
  -sort_by_slack -path_group $path_class_clock]
if {[llength $ends] == 0} {
  error "no $path_class_clock path is timed"
}
set period ""
foreach {name starts ends_patterns} $path_classes {
  dict set count $name 0
  dict set failing $name 0
}
dict set count other 0
dict set failing other 0
set worst [dict create]
foreach path_end $ends {
  set points [$path_end points]
  set start [plain [get_full_name [[lindex $points 0] pin]]]
  set end [plain [get_full_name [[lindex $points end] pin]]]
  set class [class_of $start $end]
  dict incr count $class
  set slack [ps [$path_end slack]]
  if {$slack < 0} {
    dict incr failing $class
  }
  if {![dict exists $worst $class]} {
    dict set worst $class [list $path_end $start $end]
  }
  if {$period eq ""} {
    set period [ps [$path_end target_clk_time]]
  }
}

set lines [list "# Generated by scripts/path_classes.tcl: setup budget of the worst path of each class in ps," \
  "# slow corner, $wires; database $db, constraints $::env(SDC)." \
  "# launch/capture: clock latency at the start and end registers (late and early); common: the nominal latency" \
  "# of the lowest clock pin that both share; unc_laun/unc_capt: the nominal latency below it on each side (all" \
  "# of the capture side for a port); ocv: what the [format %.2f $derate_late]/[format %.2f $derate_early] derates cost on those uncommon parts;" \
  "# external: an input port's delay, counted from the clock's source (the budget plus the mean arrival at the" \
  "# registers); first: the start's own arc (a macro's access, a register's clock to output), counted in cells too;" \
  "# setup: library setup or output delay; clock: what the clock takes from the path, the launch latency less the" \
  "# capture latency less the pessimism credit (- for a port start); paths: endpoints of the class among the" \
  "# $paths_wanted worst, failing: under 0." \
  [format "%-16s %6s %6s %8s %7s %7s %7s %8s %8s %6s %6s %7s %6s %7s %6s %6s %6s %8s  %s" \
    class paths failing slack launch capture common unc_laun unc_capt ocv clock external first cells wire setup uncert period worst_path]]
foreach {name starts ends_patterns} [concat $path_classes [list other * *]] {
  # A class whose paths are nobody's worst is searched from its own starts.
  if {![dict exists $worst $name] && $name ne "other"} {
    set from_pins [get_pins -quiet [lsearch -all -inline $starts */*]]
    if {[llength $from_pins]} {
      foreach path_end [find_timing_paths -from $from_pins -path_delay max -group_path_count 500 \
          -endpoint_path_count 1 -sort_by_slack -path_group $path_class_clock] {
        set points [$path_end points]
        set start [plain [get_full_name [[lindex $points 0] pin]]]
        set end [plain [get_full_name [[lindex $points end] pin]]]
        if {[class_of $start $end] eq $name || [class_of_own $name $starts $ends_patterns $start $end]} {
          dict set worst $name [list $path_end $start $end]
          break
        }
      }
    }
  }
  if {![dict exists $worst $name]} {
    lappend lines [format "%-16s %6d %6d %8s  no path among the %d worst" $name 0 0 - $paths_wanted]
    continue
  }
  lassign [dict get $worst $name] path_end start end
  set slack [ps [$path_end slack]]
  set capture [ps [$path_end target_clk_delay]]
  set credit [ps [$path_end check_crpr]]
  lassign [split_data_path $path_end] launch external first_arc cell_delay wire
  # The shared clock network of the start and end, from their chains.
  set points [$path_end points]
  set common 0.0
  set uncommon_launch 0.0
  set uncommon_capture [expr {$capture / $derate_early}]
  set start_pin [[lindex $points 0] pin]
  set end_clock [clock_pin_of [[lindex $points end] pin]]
  if {![get_property $start_pin is_port] && $end_clock ne ""} {
    set launch_chain [clock_chain [get_full_name [clock_pin_of $start_pin]]]
    set capture_chain [clock_chain [get_full_name $end_clock]]
    set shared ""
    foreach pin $launch_chain {
      if {$pin in $capture_chain} {
        set shared $pin
        break
      }
    }
    if {$shared ne ""} {
      set shared_pin [get_pins $shared]
      set common [get_property $shared_pin arrival_max_rise]
      set common_early [get_property $shared_pin arrival_min_rise]
      set uncommon_launch [expr {max(0.0, ($launch - $common) / $derate_late)}]
      set uncommon_capture [expr {max(0.0, ($capture - $common_early) / $derate_early)}]
      set common [expr {$common / $derate_late}]
    } else {
      set uncommon_launch [expr {$launch / $derate_late}]
    }
  }
  set ocv [expr {($derate_late - 1.0) * $uncommon_launch + (1.0 - $derate_early) * $uncommon_capture}]
  set margin [ps [$path_end margin]]
  set required [ps [$path_end data_required_time]]
  set clock_time [ps [$path_end target_clk_time]]
  set uncertainty [expr {$clock_time + $capture + $credit - $margin - $required}]
  set clock_part [expr {[get_property $start_pin is_port] ? "-" : [format %.1f [expr {$launch - $capture - $credit}]]}]
  lappend lines [format "%-16s %6d %6d %8.1f %7.1f %7.1f %7.1f %8.1f %8.1f %6.1f %6s %7.1f %6.1f %7.1f %6.1f %6.1f %6.1f %8.1f  %s -> %s" \
    $name [dict get $count $name] [dict get $failing $name] $slack $launch $capture $common \
    $uncommon_launch $uncommon_capture $ocv $clock_part $external $first_arc $cell_delay $wire $margin $uncertainty $clock_time $start $end]
}
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "path classes: [llength $ends] endpoints read, report in $output"
