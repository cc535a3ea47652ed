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

proc read_constraints {{clock_tree_built 0}} {
  global cells
  # The scan enable stays free in the flow, so that shift paths get their
  # hold repair with the functional ones.
  set ::flow_leave_scan_free 1
  set ::clock_tree_built $clock_tree_built
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC)} error]
  set ::sdc_messages [sta::redirect_string_end]
  puts -nonewline $::sdc_messages
  if {$failed} {
    error $error
  }
  set_dont_use $cells(dont_use)

  source [file join $::env(KIT_DIR) setRC.tcl]
  # The kit gives the power layers no resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc set_layers {} {
  global layers
  set_routing_layers -signal $layers(signal_min)-$layers(signal_max) \
    -clock $layers(clock_min)-$layers(signal_max)
}
