source [file join $::env(FLOW_LIB) flow.tcl]
begin_stage metal_route

# HELD WIRES
# The router moves the wires of neighbouring nets, however they are marked,
# so in this session every net that the change did not touch becomes a
# special net whose shapes are its routed wires and vias. The router then
# sees them only as obstructions. This session reads the DEF, and only the
# touched nets' wires are taken from it.
read_kit
read_def [build_path metal_eco.def]
set channel [open [build_path metal_eco.nets]]
set touched [split [string trim [read $channel]] \n]
close $channel

set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $touched} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "net [$net getName] has a via that is not a technology via"
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "held: $held nets, $shapes shapes"

# ROUTING
# Only the touched nets are routed, on the layers that the change may use.
set_routing_layers -signal $layers(signal_min)-$::env(ECO_TOP_LAYER) -clock $layers(signal_min)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -output_drc [build_path reports/metal_route_drc.rpt]
write_def [build_path metal_route.def]
