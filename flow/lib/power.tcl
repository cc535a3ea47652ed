proc add_straps {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

proc connect_layers {grid lower upper} {
  global power
  set pair $lower-$upper
  if {[dict exists $power(cut_pitch) $pair]} {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $power(cut_pitch) $pair]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc build_power_grid {macro_masters} {
  global power layers
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  # CORE GRID
  define_pdn_grid -name core -voltage_domains CORE -pins $layers(supply_pins)
  add_pdn_stripe -grid core -layer M1 -width $power(rail_width) -followpins
  add_pdn_stripe -grid core -layer M2 -width $power(rail_width) -followpins
  foreach layer {M5 M6 M7 M8 M9} {
    add_straps core $layer $power($layer)
  }
  connect_layers core M1 M2
  connect_layers core M2 M5
  foreach {lower upper} {M5 M6 M6 M7 M7 M8 M8 M9} {
    connect_layers core $lower $upper
  }

  # MACRO GRID
  # The macros' supply pins are M4 bars across their width, reached by
  # denser M5 straps that the core grid's M6 then picks up.
  if {[llength $macro_masters]} {
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
      -halo [lrepeat 4 1.0]
    add_straps macros M5 $power(macro_M5)
    connect_layers macros M4 M5
    connect_layers macros M5 M6
  }

  pdngen
}
