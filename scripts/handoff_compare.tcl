# SETTINGS
set check_dir $::env(HANDOFF_CHECK_DIR)
set corners $::env(HANDOFF_CORNERS)
set shift_corners $::env(HANDOFF_SHIFT_CORNERS)
set tolerance_ps $::env(HANDOFF_TOLERANCE_PS)
set tolerance_pct $::env(HANDOFF_TOLERANCE_PCT)
set report_file $::env(HANDOFF_REPORT)

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# REPORT PARSING
# Every line of a path report must be one of the forms below. A line of any
# other form stops the check, since a figure read past it could be wrong.
proc parse_path {file number lines port kind} {
  set part launch
  set launch_edge ""
  set capture_edge ""
  set clocks {}
  set port_time ""
  set arrival ""
  set capture_pin ""
  set margin ""
  set pessimism ""
  set uncertain 0
  set path_type ""
  set start ""
  set end ""
  foreach line $lines {
    incr number
    set where "$file line $number"
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} continue
    if {[regexp {^\s+Delay\s+Time\s+Description$} $line]} continue
    if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
    if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
    if {[regexp {^\s+\([^)]*\)$} $line]} continue
    if {[regexp {^Path Group: \S+$} $line]} continue
    if {[regexp {^Corner: \S+$} $line]} continue
    if {[regexp {^Path Type: (max|min)$} $line -> path_type]} continue
    if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) ([\^v ]) (.+)$} $line -> delay time edge description]} {
      set description [string trim $description]
      if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $description -> clock]} {
        lappend clocks $clock
        if {$part eq "launch"} {
          set launch_edge $time
        } else {
          set capture_edge $time
        }
      } elseif {$description in {"clock source latency" "clock network delay (ideal)" "clock network delay (propagated)"
                                 "input external delay" "output external delay"}} {
      } elseif {$description eq "clock uncertainty"} {
        set uncertain 1
      } elseif {$description eq "clock reconvergence pessimism"} {
        set pessimism $delay
      } elseif {$description in {"library setup time" "library hold time"}} {
        if {$description ne [dict get {setup "library setup time" hold "library hold time"} $kind]} {
          error "$where: $description on a $kind path"
        }
        set margin $delay
      } elseif {[regexp {^(\S+) \((in|out|[A-Za-z0-9_]+)\)$} $description -> pin cell]} {
        if {$part eq "launch" && $cell eq "in" && $pin eq $port} {
          set port_time $time
        }
        if {$part eq "capture" && $uncertain} {
          error "$where: clock pin $pin after the uncertainty"
        }
        if {$part eq "capture"} {
          set capture_pin $time
        }
      } else {
        error "$where: '$description' not understood"
      }
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$} $line -> value description]} {
      if {$description eq "data arrival time" && $part eq "launch"} {
        set arrival $value
        set part capture
      } elseif {$description eq "data required time" && $part eq "capture"} {
        set part summary
      }
      continue
    }
    error "$where: line not understood: $line"
  }
  if {$part ne "summary" || $launch_edge eq "" || $arrival eq ""} {
    error "$file: the path report before line $number is incomplete"
  }
  if {[lsort -unique $clocks] ne [list [lindex $clocks 0]]} {
    error "$file: the path report before line $number crosses clocks $clocks"
  }
  if {$kind in {setup hold}} {
    if {$start ne $port || $path_type ne [dict get {setup max hold min} $kind]} {
      error "$file: the path before line $number starts at $start ($path_type), not at $port"
    }
    if {$port_time eq "" || $capture_pin eq "" || $margin eq "" || $capture_edge eq ""} {
      error "$file: the $kind path before line $number has no port, clock pin or library time"
    }
    if {$pessimism ne "" && $pessimism != 0} {
      error "$file: the $kind path before line $number takes $pessimism ps of reconvergence credit"
    }
    set data [expr {$arrival - $port_time}]
    set latency [expr {$capture_pin - $capture_edge}]
    if {$kind eq "setup"} {
      set value [expr {$data - $margin - $latency}]
    } else {
      set value [expr {$latency + $margin - $data}]
    }
  } else {
    if {$end ne $port || $path_type ne [dict get {late max early min} $kind]} {
      error "$file: the path before line $number ends at $end ($path_type), not at $port"
    }
    set value [expr {$arrival - $launch_edge}]
  }
  return [list $value [lindex $clocks 0]]
}

proc read_figures {file} {
  if {![file isfile $file]} {
    error "no report $file: the timing session did not run"
  }
  set channel [open $file r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set figures [dict create]
  set loaded {}
  set section {}
  set header ""
  set start 0
  lappend lines "== end"
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^loaded (\S+) (\S+)$} $line -> what path] && $header eq ""} {
      lappend loaded "$what [file tail $path]"
      continue
    }
    if {[regexp {^period (\S+) (-?\d+(\.\d+)?)$} $line -> clock value] && $header eq ""} {
      dict set figures [list $clock period {}] [list $value $clock]
      continue
    }
    if {[regexp {^== } $line]} {
      if {$header ne ""} {
        lassign $header port kind transition
        if {[llength $section] == 1 && [lindex $section 0] eq "No paths found."} {
          dict set figures [list $port $kind $transition] none
        } else {
          dict set figures [list $port $kind $transition] [parse_path $file $start $section $port $kind]
        }
      }
      if {$line eq "== end"} break
      if {![regexp {^== (\S+) (setup|hold|late|early) (rise|fall)$} $line -> port kind transition]} {
        error "$file line $number: line not understood: $line"
      }
      set header [list $port $kind $transition]
      set section {}
      set start $number
      continue
    }
    if {$header eq ""} {
      error "$file line $number: line not understood: $line"
    }
    lappend section $line
  }
  if {[dict size $figures] == 0} {
    error "$file holds no port figures"
  }
  return [list $figures $loaded]
}

# COMPARISON
set rows {}
set worst 0.0
set view_figures [dict create]
foreach corner $corners {
  if {[catch {
    lassign [read_figures [file join $check_dir netlist_$corner.rpt]] block block_loaded
    lassign [read_figures [file join $check_dir model_$corner.rpt]] model model_loaded
  } error]} {
    fail "$corner: $error"
    continue
  }
  lappend rows "loaded at $corner: [join [concat $block_loaded $model_loaded] {, }]"
  foreach key [lsort -dictionary -index 0 [lsort -unique [concat [dict keys $block] [dict keys $model]]]] {
    lassign $key port kind transition
    if {![dict exists $block $key] || ![dict exists $model $key]} {
      fail "$corner $key: reported by one session only"
      continue
    }
    set block_entry [dict get $block $key]
    set model_entry [dict get $model $key]
    if {$block_entry eq "none" || $model_entry eq "none"} {
      if {$block_entry ne $model_entry} {
        fail "$corner $port $kind $transition: block [lindex $block_entry 0], view [lindex $model_entry 0]"
      }
      lappend rows [format "%-16s %-8s %-6s %-5s %10s %10s %8s" $port $corner $kind $transition none none -]
      continue
    }
    lassign $block_entry block_value block_clock
    lassign $model_entry model_value model_clock
    if {$block_clock ne $model_clock} {
      fail "$corner $port $kind $transition: block on $block_clock, view on $model_clock"
    }
    set difference [expr {$model_value - $block_value}]
    set allowed [expr {max($tolerance_ps, abs($block_value) * $tolerance_pct / 100.0)}]
    set mark ""
    if {abs($difference) > $allowed} {
      set mark " over"
      fail [format "%s: view %.2f ps against block %.2f ps, %+.2f ps (allowed %.2f)" \
        [string trim "$corner $port $kind $transition"] $model_value $block_value $difference $allowed]
    }
    set worst [expr {max($worst, abs($difference))}]
    if {$kind in {late period}} {
      dict set view_figures $corner $key $model_value
    }
    lappend rows [format "%-16s %-8s %-6s %-5s %10.2f %10.2f %+8.2f%s" \
      $port $corner $kind $transition $block_value $model_value $difference $mark]
  }
}

# SHIFT MODE
# No Liberty is handed off for shift, so these figures are the block's own.
set shift_rows {}
foreach corner $shift_corners {
  if {[catch {read_figures [file join $check_dir shift_$corner.rpt]} result]} {
    fail "shift at $corner: $result"
    continue
  }
  lassign $result shift shift_loaded
  lappend shift_rows "loaded at $corner: [join $shift_loaded {, }]"
  foreach key [lsort -dictionary -index 0 [lsort [dict keys $shift]]] {
    lassign $key port kind transition
    set entry [dict get $shift $key]
    if {$entry eq "none"} {
      fail "shift at $corner: no path for $port $kind $transition"
      continue
    }
    lappend shift_rows [format "%-16s %-8s %-6s %-5s %10.2f %s" $port $corner $kind $transition {*}$entry]
  }
}

# FAST VIEW AGAINST SLOW VIEW
# A view written with the slow corner loaded as well can carry slow figures,
# so every clock-to-output and minimum period of the fast view must lie below
# its slow one by more than the tolerance.
if {"slow" in $corners && "fast" in $corners} {
  set compared 0
  if {[dict exists $view_figures fast] && [dict exists $view_figures slow]} {
    dict for {key fast} [dict get $view_figures fast] {
      if {![dict exists $view_figures slow $key]} continue
      set slow [dict get $view_figures slow $key]
      lassign $key port kind transition
      incr compared
      set allowed [expr {max($tolerance_ps, $slow * $tolerance_pct / 100.0)}]
      if {$fast >= $slow - $allowed} {
        fail [format "fast view's %s at %s is %.2f ps, not below the slow view's %.2f ps by more than %.2f" \
          [dict get {late clock-to-output period "minimum period"} $kind] [string trim "$port $transition"] \
          $fast $slow $allowed]
      }
    }
  }
  if {$compared == 0} {
    fail "no clock-to-output was found in both the slow and the fast view"
  }
}

# REPORT
set lines {}
lappend lines "# Generated by scripts/handoff_compare.tcl from $check_dir."
lappend lines "tolerance the larger of $tolerance_ps ps and $tolerance_pct% of the block's figure"
lappend lines [format "%-16s %-8s %-6s %-5s %10s %10s %8s" port corner kind edge block view diff]
set lines [concat $lines $rows]
lappend lines [format "largest difference %.2f ps" $worst]
lappend lines "shift mode, block only"
set lines [concat $lines $shift_rows]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
if {[llength $failures] == 0} {
  lappend lines "PASS hand-off views: every figure within tolerance at [join $corners {, }]"
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
