source $::env(CELL_LISTS)
read_lef $cells(tech_lef)
foreach lef [concat $cells(cell_lefs) $cells(macro_lefs)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Placement only: cells, macros and blockages, without wires or straps.
set options {}
foreach {control value} {
  "Instances/Physical/*" false
  "Shape Types/Routing/*" false
  "Nets/*" false
  "Misc/Instances/Blockages" true
  "Misc/Scale bar" true
  "Layers/M5" false "Layers/M6" false "Layers/M7" false "Layers/M8" false "Layers/M9" false
  "Layers/V5" false "Layers/V6" false "Layers/V7" false "Layers/V8" false
} {
  lappend options -display_option [list $control $value]
}
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image {*}$options -resolution [expr {$width / 1600.0}] $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no image was written"
}
