source [file join $::env(FLOW_LIB) flow.tcl]

# PARASITICS
# For the planned wiring (TIMING_PLANNED), the touched nets keep their
# placement estimate, because TIMING_SPEF is the start's extraction without
# them; every other net takes its extracted values.
read_kit
read_db $::env(TIMING_DB)
read_constraints 1
set_layers
if {[info exists ::env(TIMING_PLANNED)] && $::env(TIMING_PLANNED) ne ""} {
  estimate_parasitics -placement
  set wires planned
} else {
  set wires routed
}
read_spef $::env(TIMING_SPEF)

# The start's own report has no touched nets (TIMING_NETS empty).
set touched {}
if {$::env(TIMING_NETS) ne ""} {
  set channel [open $::env(TIMING_NETS)]
  set touched [split [string trim [read $channel]] \n]
  close $channel
}

# REGISTER PINS ON TOUCHED NETS
# Tie nets are left out: the spare flops on them are not timed.
set ties [list [lindex $cells(tie_low) 0] [lindex $cells(tie_high) 0]]
set endpoints {}
set timed_nets {}
foreach name $touched {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $ties} {
    continue
  }
  lappend timed_nets $name
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $touched] && ![llength $endpoints]} {
  error "no register pin on the touched nets"
}

proc slack_ps {pin side} {
  set value [get_property [get_pins $pin] slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $side slack at $pin ($value)"
  }
  return $value
}

set setup_margin $timing(setup_margin,eco)
set hold_margin $timing(hold_margin,eco)
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set setup_ps [format %.1f [expr {[sta::time_sta_ui $worst_setup]}]]
set hold_ps [format %.1f [expr {[sta::time_sta_ui $worst_hold]}]]

set faults 0
set report [open $::env(TIMING_REPORT) w]
puts $report "mode $::env(TIMING_MODE) wires $wires"
puts $report "block setup_ps $setup_ps hold_ps $hold_ps margins $setup_margin $hold_margin"
foreach pin [lsort -dictionary $endpoints] {
  set setup [format %.1f [slack_ps $pin max]]
  set hold [format %.1f [slack_ps $pin min]]
  puts $report "endpoint $pin setup_ps $setup hold_ps $hold"
  if {$setup < $setup_margin || $hold < $hold_margin} {
    puts $report "FAIL $pin setup $setup hold $hold against margins $setup_margin $hold_margin"
    incr faults
  }
}

# PATHS THROUGH TOUCHED NETS
# A net that gained loads slows every path through it.
# In a test mode the reset nets can be held constant, so a net without a
# path is reported as such there; in the functional mode it is a fault.
foreach name $timed_nets {
  set slacks {}
  foreach side {max min} {
    set path [find_timing_paths -through [get_nets $name] -path_delay $side -group_path_count 1]
    if {[llength $path]} {
      lappend slacks [format %.1f [get_property [lindex $path 0] slack]]
    }
  }
  if {[llength $slacks] != 2} {
    puts $report "net $name no path"
    if {$::env(TIMING_MODE) eq "func"} {
      puts $report "FAIL no path through $name"
      incr faults
    }
    continue
  }
  lassign $slacks setup hold
  puts $report "net $name setup_ps $setup hold_ps $hold"
  if {$setup < $setup_margin || $hold < $hold_margin} {
    puts $report "FAIL through $name setup $setup hold $hold against margins $setup_margin $hold_margin"
    incr faults
  }
}

# WHOLE BLOCK
# Paths away from the change keep their wires, so the block may stand below
# the margins only where the start did (TIMING_BASELINE, the start's report).
if {[info exists ::env(TIMING_BASELINE)] && $::env(TIMING_BASELINE) ne ""} {
  set channel [open $::env(TIMING_BASELINE)]
  set baseline [read $channel]
  close $channel
  if {![regexp -line {^block setup_ps (\S+) hold_ps (\S+)} $baseline -> start_setup start_hold]} {
    error "no block line in $::env(TIMING_BASELINE)"
  }
  puts $report "start setup_ps $start_setup hold_ps $start_hold"
  set setup_bar [expr {min($setup_margin, $start_setup)}]
  set hold_bar [expr {min($hold_margin, $start_hold)}]
  if {$setup_ps < $setup_bar || $hold_ps < $hold_bar} {
    puts $report "FAIL block setup $setup_ps hold $hold_ps against $setup_bar $hold_bar"
    incr faults
  }
}
puts $report [expr {$faults ? "FAIL eco timing: $faults" : "PASS eco timing"}]
close $report
set channel [open $::env(TIMING_REPORT)]
puts [read $channel]
close $channel
if {$faults} {
  exit 1
}
