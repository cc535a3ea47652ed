# The 1.00 ns speed grade keeps release 1.0's outline, pins and grid, so
# that it drops in for it, and adds spare clusters. The derivation of each
# choice is in doc/plan.rst (1.00 ns speed grade).
source [file join $::env(FLOW_LIB) variant.tcl]
source [file join $::env(BLOCK_DIR) pins.tcl]

# OUTLINE
# Until the RTL is frozen the core follows the netlist: (cells + taps +
# macros) over the core area is the target utilisation, on a 1.5:1 core.
lassign [site_size $floorplan(site)] site_width row_height
if {[info exists floorplan(core_size)]} {
  lassign $floorplan(core_size) core_width core_height
} else {
  lassign [core_size_for $floorplan(utilisation) $floorplan(aspect) $floorplan(tap_distance)] core_width core_height
}
set margin $floorplan(core_margin)
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $::env(KIT_DIR) openRoad make_tracks.tcl]
set_layers
lassign [core_box] core_left core_bottom core_right core_top
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]

# MACRO SIZES
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [macro_size fakeram_256x128] bank_width state_height
lassign [macro_size fakeram_256x64] bitmap_width bitmap_height
lassign [macro_size fakeram7_256x32] fine_width fine_height
lassign [macro_size fakeram7_64x28] coarse_width coarse_height

proc bank_index {inst} {
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "macro [$inst getName] has no bank index"
  }
  return $index
}

set banks [dict create]
foreach kind {state bitmap} master {fakeram_256x128 fakeram_256x64} {
  foreach inst [insts_of_master $master] {
    dict set banks [bank_index $inst] $kind $inst
  }
}
set bank_count [dict size $banks]
if {$bank_count % 2} {
  error "floorplan: $bank_count banks do not pair into shared channels"
}

# CHANNELS
# Bank columns pair up back to back, and each pair faces one pin channel.
# The wheel's own channel, between the last column and the wheel macros,
# takes the same width, and all channels share what the row leaves free.
set wheel_width [expr {max($fine_width, $coarse_width)}]
set channel_count [expr {$bank_count / 2 + 1}]
set gap $floorplan(macro_gap)
set free [expr {$core_width - $bank_count * $bank_width - $wheel_width - ($bank_count / 2 - 1) * $gap}]
set channel [snap_down [expr {$free / $channel_count}] $site_width]
if {$channel < $floorplan(channel_min)} {
  error [format "floorplan: channels of %.2f um, under %.1f um; the core is too narrow for the bank row" $channel $floorplan(channel_min)]
}
puts [format "floorplan: %d bank columns, pin channels of %.2f um" $bank_count $channel]

# BANK COLUMNS
# floorplan(stack) names the macro of each column that sits against the
# logic band. That macro is unflipped (mirrored about the vertical axis in
# the left column of a pair), so that its read data, in the lower part of
# its pin edge, faces the band. The macro above it is flipped about the
# horizontal axis (about both axes in the left column of a pair), so that
# the clock and control pins of both meet at the joint.
# Macro origins sit on the M4 track pitch, so that the pins stay on tracks.
set pin_pitch 0.048
lassign $floorplan(stack) lower_kind upper_kind
set heights [dict create state $state_height bitmap $bitmap_height]
set lower_height [dict get $heights $lower_kind]
set stack_height [expr {$state_height + $gap + $bitmap_height}]
set lower_y [snap_down [expr {$core_top - $stack_height - $pin_pitch}] $pin_pitch]
set upper_y [expr {$lower_y + $lower_height + $gap}]
set state_y $lower_y
set x $core_left
dict for {index column} [lsort -integer -stride 2 -index 0 $banks] {
  if {$index % 2 == 0} {
    set lower_orientation MY
    set upper_orientation R180
  } else {
    set lower_orientation R0
    set upper_orientation MX
  }
  place_macro_fixed [dict get $column $lower_kind] $x $lower_y $lower_orientation
  place_macro_fixed [dict get $column $upper_kind] $x $upper_y $upper_orientation
  if {$index % 2 == 0} {
    set x [snap_up [expr {$x + $bank_width + $channel}] $site_width]
  } else {
    set x [snap_up [expr {$x + $bank_width + $gap}] $site_width]
  }
}

# WHEEL
# Both wheel macros sit against the east edge with their pins to the west,
# beside the wheel logic.
set fine [lindex [insts_of_master fakeram7_256x32] 0]
set coarse [lindex [insts_of_master fakeram7_64x28] 0]
set fine_y [snap_down [expr {$core_top - $fine_height - $pin_pitch}] $pin_pitch]
set coarse_y [snap_down [expr {$fine_y - $gap - $coarse_height}] $pin_pitch]
place_macro_fixed $fine [snap_down [expr {$core_right - $fine_width}] $site_width] $fine_y R0
place_macro_fixed $coarse [snap_down [expr {$core_right - $coarse_width}] $site_width] $coarse_y R0

# PINS
# Every signal pin stays where release 1.0 put it (pins.tcl, generated from
# that layout's DEF).
place_pins_as $pins(placed)

# TAPS AND POWER
place_taps
build_power_grid $design(macros)

# SPARE CLUSTERS
# Clusters stand in a grid over the logic band below the macro row, at
# spares(band_pitch) (x, y). Above the band they stand at heights
# spares(channel_pitch) apart, in each free stretch that the height crosses
# (the channels between macro columns, and the corner below the wheel
# macros): at its middle, or at band_pitch along it if it is wider. A
# cluster takes the first free run of its row at or after its anchor, less
# half its width.
set band_top [expr {$lower_y - $floorplan(macro_halo)}]
set anchors {}
lassign $spares(band_pitch) pitch_x pitch_y
set band_rows [expr {max(1, int(round(($band_top - $core_bottom) / $pitch_y)))}]
set band_columns [expr {max(1, int(round(($core_right - $core_left) / $pitch_x)))}]
for {set row 0} {$row < $band_rows} {incr row} {
  set y [expr {$core_bottom + ($row + 0.5) * ($band_top - $core_bottom) / $band_rows}]
  for {set column 0} {$column < $band_columns} {incr column} {
    lappend anchors [list [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / $band_columns}] $y]
  }
}
set upper_rows [expr {max(1, int(round(($core_top - $band_top) / $spares(channel_pitch))))}]
for {set row 0} {$row < $upper_rows} {incr row} {
  set y [expr {$band_top + ($row + 0.5) * ($core_top - $band_top) / $upper_rows}]
  foreach stretch [free_stretches $y] {
    lassign $stretch x1 x2
    set count [expr {max(1, int(round(($x2 - $x1) / $pitch_x)))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend anchors [list [expr {$x1 + ($index + 0.5) * ($x2 - $x1) / $count}] $y]
    }
  }
}
place_spare_clusters $anchors
