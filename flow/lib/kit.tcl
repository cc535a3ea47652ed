proc read_kit {} {
  global cells
  read_lef $cells(tech_lef)
  foreach lef [concat $cells(cell_lefs) $cells(macro_lefs)] {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib [concat $cells(libs,SS) $cells(macro_libs)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $cells(libs,FF) $cells(macro_libs)] {
    read_liberty -corner fast $lib
  }
}

# Reads the kit for one corner alone (slow, typical or fast), as sign-off
# times each corner in a session of its own.
proc read_kit_corner {corner} {
  global cells
  read_lef $cells(tech_lef)
  foreach lef [concat $cells(cell_lefs) $cells(macro_lefs)] {
    read_lef $lef
  }
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  define_corners $corner
  foreach lib [concat $cells(libs,$kit_corner) $cells(macro_libs)] {
    read_liberty -corner $corner $lib
  }
}

proc read_constraints {{clock_tree_built 0}} {
  global cells
  # The scan enable stays free in the flow, so that shift paths get their
  # hold repair with the functional ones.
  set ::flow_leave_scan_free 1
  set ::clock_tree_built $clock_tree_built
  if {$clock_tree_built} {
    remove_clock_estimate
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC)} error]
  set ::sdc_messages [sta::redirect_string_end]
  puts -nonewline $::sdc_messages
  if {$failed} {
    error $error
  }
  set_dont_use $cells(dont_use)

  # The scan enable is free here for hold alone. It switches only in shift
  # mode, whose own constraints time its setup at the shift period.
  global scan
  if {[info exists scan(enable)]} {
    set_false_path -setup -from [get_ports $scan(enable)]
  }
  if {!$clock_tree_built} {
    apply_clock_estimate
  }

  source [file join $::env(KIT_DIR) setRC.tcl]
  # The kit gives the power layers no resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  apply_wire_rc
}

# WIRE RC BEFORE ROUTING
# The kit's values per layer, with the block's calibrated ones in their
# place where the block's setup gives them.
proc layer_rc_table {} {
  global parasitics
  set channel [open [file join $::env(KIT_DIR) setRC.tcl] r]
  set text [read $channel]
  close $channel
  set table [dict create]
  foreach {match layer resistance capacitance} [regexp -all -inline -line \
      {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    dict set table $layer [list $resistance $capacitance]
  }
  foreach name [array names parasitics] {
    if {[regexp {^layer,(\S+)$} $name -> layer]} {
      dict set table $layer $parasitics($name)
    }
  }
  return $table
}

# The value for signal wires at placement, when no layer is known yet.
proc signal_wire_rc {} {
  global parasitics
  if {[info exists parasitics(signal)]} {
    return $parasitics(signal)
  }
  set channel [open [file join $::env(KIT_DIR) setRC.tcl] r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "the kit sets no signal wire values"
  }
  return [list $resistance $capacitance]
}

proc apply_wire_rc {} {
  global parasitics
  dict for {layer values} [layer_rc_table] {
    lassign $values resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  if {[info exists parasitics(signal)]} {
    lassign $parasitics(signal) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  }
  if {[info exists parasitics(clock_layer)]} {
    set_wire_rc -clock -layer $parasitics(clock_layer)
  }
}

proc set_layers {} {
  global layers
  set_routing_layers -signal $layers(signal_min)-$layers(signal_max) \
    -clock $layers(clock_min)-$layers(signal_max)
}
