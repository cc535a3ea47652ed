source $::env(CELL_LISTS)
read_lef $cells(tech_lef)
foreach lef [concat $cells(cell_lefs) $cells(macro_lefs)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Placement: cells, macros and blockages, without wires or straps. With
# PICTURE_WIRES set, the signal wires up to M4 are drawn too, which also
# shows where the cells are at sizes that draw no cell.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set options {}
foreach {control value} [list \
  "Instances/Physical/*" false \
  "Shape Types/Routing/*" [expr {$wires ? "true" : "false"}] \
  "Nets/*" [expr {$wires ? "true" : "false"}] \
  "Nets/Power" false "Nets/Ground" false \
  "Misc/Instances/Blockages" true \
  "Misc/Scale bar" true \
  "Layers/M5" false "Layers/M6" false "Layers/M7" false "Layers/M8" false "Layers/M9" false \
  "Layers/V5" false "Layers/V6" false "Layers/V7" false "Layers/V8" false \
] {
  lappend options -display_option [list $control $value]
}
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

# PICTURE_NETS (a file of net names) draws only those nets' wires over the
# cells. The viewer highlights nothing headless, so the other nets lose their
# wires in this session; the DEF stays as it is.
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  set channel [open $::env(PICTURE_NETS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach net [$block getNets] {
    if {[$net getName] ni $names && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend options -display_option [list "Shape Types/Routing/*" true] -display_option [list "Nets/*" true] \
    -display_option [list "Nets/Power" false] -display_option [list "Nets/Ground" false]
}

# PICTURE_CONGESTION set draws the viewer's estimate of routing congestion
# from the placement (RUDY) over the cells, as a heat map.
if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)} {
  gui::set_heatmap RUDY rebuild
  lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
}

# PICTURE_AREA (x1 y1 x2 y2 in um) draws part of the block at the same width.
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lassign $::env(PICTURE_AREA) x1 y1 x2 y2
  lappend options -area [list $x1 $y1 $x2 $y2]
  set width [expr {$x2 - $x1}]
}
save_image {*}$options -resolution [expr {$width / double($pixels)}] $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no image was written"
}
