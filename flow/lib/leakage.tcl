# LEAKAGE RECOVERY
# Cells whose outputs have slack to spare move to the next slower threshold
# voltage, from the largest slack down. The flavours of a cell share footprint
# and pins, so no wire changes. A round may move a cell once more. If the worst
# slack ends under the margin and under where it started, the last moves are
# undone. A cell moves only if its paths keep the threshold less one step.
# Clock cells and unconstrained outputs have no finite slack and are left
# alone.
proc slower_cell {name} {
  global design
  foreach {faster slower} $design(vt_slower) {
    if {[regsub "_${faster}\$" $name "_$slower" renamed]} {
      if {[llength [get_lib_cells -quiet */$renamed]] > 0} {
        return $renamed
      }
      return ""
    }
  }
  return ""
}

proc cell_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
      return ""
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_leakage {margin threshold rounds {step 10}} {
  global cells
  set moved {}
  set floor [expr {min($margin, [worst_slack -max])}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates {}
    foreach cell [get_cells *] {
      set slower [slower_cell [get_property $cell ref_name]]
      if {$slower eq "" || $slower in $cells(dont_use)} {
        continue
      }
      set slack [cell_slack $cell]
      if {$slack ne "" && $slack > $threshold} {
        lappend candidates [list $slack $cell]
      }
    }

    # Each cell's slack is read again just before its move, so that the moves
    # already made on its paths count.
    set count 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      set cell [lindex $candidate 1]
      set slack [cell_slack $cell]
      if {$slack eq "" || $slack <= $threshold} {
        continue
      }
      # A move that takes the cell's paths far under the threshold is taken
      # back, so that no path ends much below it.
      set master [get_property $cell ref_name]
      replace_cell $cell [slower_cell $master]
      set after [cell_slack $cell]
      if {$after eq "" || $after < $threshold - $step} {
        replace_cell $cell $master
        continue
      }
      lappend moved [list $cell $master]
      incr count
    }
    puts [format "leakage: round %d moved %d of %d cells with over %.0f ps, worst slack %.1f ps" \
      $round $count [llength $candidates] $threshold [worst_slack -max]]
    if {$count == 0} {
      break
    }
  }

  # Moves are undone from the last, a hundred at a time, until the worst
  # slack is back over the floor. A move can cost a path that does not pass
  # the cell, through the load that the cell puts on its driver.
  set undone 0
  while {[worst_slack -max] < $floor && [llength $moved]} {
    foreach move [lreverse [lrange $moved end-99 end]] {
      lassign $move cell master
      replace_cell $cell $master
      incr undone
    }
    set moved [lrange $moved 0 end-100]
  }
  puts [format "leakage: %d moves kept, %d undone, worst slack %.1f ps" [llength $moved] $undone [worst_slack -max]]
}
