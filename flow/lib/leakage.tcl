# LEAKAGE RECOVERY
# Cells whose outputs have slack to spare move to the next slower threshold
# voltage, from the largest slack down. The flavours of a cell share footprint
# and pins, so no wire changes. A round may move a cell once more. If the worst
# slack ends under the margin, every move is undone. Clock cells and
# unconstrained outputs have no finite slack and are left alone.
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

proc recover_leakage {margin threshold rounds} {
  global cells
  set moved {}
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
      set master [get_property $cell ref_name]
      replace_cell $cell [slower_cell $master]
      lappend moved [list $cell $master]
      incr count
    }
    puts [format "leakage: round %d moved %d of %d cells with over %.0f ps, worst slack %.1f ps" \
      $round $count [llength $candidates] $threshold [worst_slack -max]]
    if {$count == 0} {
      break
    }
  }

  if {[worst_slack -max] < $margin} {
    foreach move [lreverse $moved] {
      lassign $move cell master
      replace_cell $cell $master
    }
    puts [format "leakage: every move undone, worst slack back to %.1f ps" [worst_slack -max]]
    return
  }
  puts "leakage: [llength $moved] moves kept"
}
