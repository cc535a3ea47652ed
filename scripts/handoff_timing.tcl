source [file join $::env(FLOW_LIB) flow.tcl]

# SETTINGS
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set ports $::env(HANDOFF_PORTS)
set top $design(top)
file mkdir $check_dir

proc view_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "hand-off view $path is missing or empty"
  }
  return $path
}

# WRAPPER FROM THE ABSTRACT
# The chip sees the block through its LEF pins, so the wrapper's ports are
# taken from them and not from the netlist.
proc abstract_pins {lef} {
  set channel [open $lef r]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  set pin ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*PIN (\S+)\s*$} $line -> name]} {
      set pin $name
      set direction ""
      set use ""
      continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*DIRECTION (\S+) ;\s*$} $line -> direction]} continue
    if {[regexp {^\s*USE (\S+) ;\s*$} $line -> use]} continue
    if {[regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
      if {$use in {POWER GROUND}} {
        set pin ""
        continue
      }
      if {$use ni {SIGNAL CLOCK} || $direction ni {INPUT OUTPUT}} {
        error "$lef line $number: pin $pin has direction '$direction' and use '$use'"
      }
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$} $pin]} {
        error "$lef line $number: pin name $pin not understood"
      }
      lappend pins [list $pin [string tolower $direction]]
      set pin ""
    }
  }
  if {[llength $pins] == 0} {
    error "$lef has no signal pins"
  }
  return $pins
}

proc write_wrapper {pins path block} {
  set buses [dict create]
  foreach entry $pins {
    lassign $entry name direction
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    dict lappend buses $name [list $index $direction]
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set directions [lsort -unique [lmap bit $bits {lindex $bit 1}]]
    if {[llength $directions] != 1} {
      error "bus $name mixes directions $directions"
    }
    set indices [lmap bit $bits {lindex $bit 0}]
    if {$indices eq "{}"} {
      lappend declarations "  $directions $name;"
    } else {
      set indices [lsort -integer $indices]
      set width [llength $indices]
      if {[lindex $indices 0] != 0 || [lindex $indices end] != $width - 1} {
        error "bus $name has gaps in bits $indices"
      }
      lappend declarations "  $directions \[[expr {$width - 1}]:0\] $name;"
    }
    lappend connections ".$name\($name\)"
  }
  set channel [open $path w]
  puts $channel "module ${block}_chip ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $block u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
}

# The timer gives the model no minimum period of its own, so the view's
# figure is read from its clock pins.
proc liberty_periods {liberty clocks} {
  set channel [open $liberty r]
  set lines [split [read $channel] \n]
  close $channel
  set periods {}
  foreach clock $clocks {
    set at [lsearch -exact [lmap line $lines {string trim $line}] "pin(\"$clock\") \{"]
    if {$at < 0} {
      error "$liberty has no pin $clock"
    }
    set found {}
    set in_period 0
    foreach line [lrange $lines [expr {$at + 1}] end] {
      if {[regexp {^\s*pin\(} $line]} break
      if {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
        set in_period [expr {$type eq "minimum_period"}]
      } elseif {$in_period && [regexp {^\s*values\(} $line]} {
        if {![regexp {^\s*values\("(-?[0-9.]+)"\);$} $line -> value]} {
          error "$liberty: minimum period of $clock not understood: $line"
        }
        lappend found $value
      }
    }
    if {[llength $found] == 0} {
      error "$liberty gives $clock no minimum period"
    }
    lappend periods $clock [tcl::mathfunc::max {*}$found]
  }
  return $periods
}

# VIEWS
if {$view eq "model"} {
  set lef [view_file [file join $views $top.lef]]
  set liberty [view_file $::env(HANDOFF_LIBERTY)]
  set wrapper [file join $check_dir ${top}_chip.v]
  write_wrapper [abstract_pins $lef] $wrapper $top
  read_lef $cells(tech_lef)
  read_lef $lef
  read_liberty $liberty
  read_verilog $wrapper
  link_design ${top}_chip
  read_sdc [view_file $::env(HANDOFF_WRAPPER_SDC)]
  set loaded [list "lef $lef" "liberty $liberty" "wrapper $wrapper"]
} elseif {$view in {netlist shift}} {
  set netlist [view_file [file join $views $top.v]]
  set spef [view_file [file join $views $top.spef]]
  set sdc [view_file $::env(HANDOFF_BLOCK_SDC)]
  read_kit_corner $corner
  read_verilog $netlist
  link_design $top
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
  set loaded [list "netlist $netlist" "parasitics $spef" "constraints $sdc"]
} else {
  error "HANDOFF_VIEW must be model, netlist or shift, not '$view'"
}

# The clocks must be those of the mode that the constraints name.
set clocks {}
foreach {clock_name functional shift} $::env(HANDOFF_CLOCKS) {
  lappend clocks $clock_name
  dict set mode_periods $clock_name [expr {$view eq "shift" ? $shift : $functional}]
}
dict for {clock_name period} $mode_periods {
  set found [get_clocks -quiet $clock_name]
  if {[llength $found] != 1 || abs([get_property $found period] - $period) > 0.01} {
    error "$view at $corner: $clock_name is not a clock of $period ps"
  }
}

set lines {}
foreach line $loaded {
  lappend lines "loaded $line"
}

# MINIMUM PERIODS
if {$view eq "model"} {
  set periods [liberty_periods $liberty $clocks]
} elseif {$view eq "netlist"} {
  with_output_to_variable text {report_clock_min_period}
  set periods {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^(\S+) period_min = (-?[0-9.]+) fmax = \S+$} $line -> clock_name value]} {
      lappend periods $clock_name $value
    } elseif {![regexp {^\[INFO } $line]} {
      error "$view at $corner: minimum period line not understood: $line"
    }
  }
}
if {$view in {model netlist}} {
  foreach clock_name $clocks {
    if {![dict exists $periods $clock_name]} {
      error "$view at $corner: no minimum period of $clock_name"
    }
    lappend lines "period $clock_name [dict get $periods $clock_name]"
  }
}

# PORT PATHS
# Each transition at each port is reported on its own, worst path first.
foreach name $ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "$view at $corner: no port $name"
  }
  set direction [get_property $port direction]
  foreach transition {rise fall} {
    if {$direction eq "input"} {
      set runs [list setup [list -${transition}_from $port -path_delay max] \
                     hold [list -${transition}_from $port -path_delay min]]
    } elseif {$direction eq "output"} {
      set runs [list late [list -${transition}_to $port -path_delay max] \
                     early [list -${transition}_to $port -path_delay min]]
    } else {
      error "$view at $corner: port $name has direction $direction"
    }
    # At an output the figure is the latest or earliest arrival. The block
    # credits path pessimism removal against the output's reference clock
    # pin, which differs from path to path, so its worst-slack path need not
    # be the latest or earliest; the view has no such credit. The credit is
    # therefore left out at outputs, where every path then has the same
    # required time and the worst path is the extreme arrival.
    set crpr [sta::crpr_enabled]
    if {$direction eq "output"} {
      sta::set_crpr_enabled 0
    }
    foreach {kind options} $runs {
      with_output_to_variable text {report_checks {*}$options -format full_clock_expanded -digits 2}
      lappend lines "== $name $kind $transition"
      lappend lines [string trimright $text]
    }
    sta::set_crpr_enabled $crpr
  }
}

set report [file join $check_dir ${view}_$corner.rpt]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "handoff: $view views timed at the $corner corner, [llength $ports] ports, in $report"
