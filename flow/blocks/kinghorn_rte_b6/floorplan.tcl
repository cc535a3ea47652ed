# The six-bank part: bank columns on either side of a logic band that runs
# north to south, the wheel macros at the east end, and a strip along the
# south edge for the pins. The derivation is in doc/plan.rst (Six-bank part).
source [file join $::env(FLOW_LIB) variant.tcl]

# OUTLINE
# Until the outline is frozen the core follows the netlist: (cells + taps +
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
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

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
set side_count [expr {$bank_count / 2}]
if {$bank_count % 2 || $side_count % 2 == 0} {
  error "floorplan: $bank_count banks do not split into a pair and a lone column on each side"
}

# COLUMNS
# A column is the state macro with its bitmap macro above it, top-aligned.
# The state macro is flipped about the horizontal axis, so that its read
# data, in the lower half of its pin edge, comes near the middle of the core.
# Origins sit on the M4 track pitch, so that the pins stay on tracks.
set pin_pitch 0.048
set gap $floorplan(macro_gap)
set channel [snap_up $floorplan(channel_min) $site_width]
set stack_height [expr {$state_height + $gap + $bitmap_height}]
set state_y [snap_down [expr {$core_top - $stack_height - $pin_pitch}] $pin_pitch]
set bitmap_y [expr {$state_y + $state_height + $gap}]

proc place_column {column x pins_to} {
  global state_y bitmap_y
  if {$pins_to eq "east"} {
    place_macro_fixed [dict get $column state] $x $state_y R180
    place_macro_fixed [dict get $column bitmap] $x $bitmap_y MY
  } else {
    place_macro_fixed [dict get $column state] $x $state_y MX
    place_macro_fixed [dict get $column bitmap] $x $bitmap_y R0
  }
}

# WEST SIDE
# Pairs of columns face a shared pin channel; the last column faces the band.
set columns [lmap index [lsort -integer [dict keys $banks]] {dict get $banks $index}]
set west [lrange $columns 0 [expr {$side_count - 1}]]
set east [lrange $columns $side_count end]
set x $core_left
for {set index 0} {$index < $side_count - 1} {incr index 2} {
  place_column [lindex $west $index] $x east
  set x [snap_up [expr {$x + $bank_width + $channel}] $site_width]
  place_column [lindex $west [expr {$index + 1}]] $x west
  set x [snap_up [expr {$x + $bank_width + $gap}] $site_width]
}
place_column [lindex $west end] $x east
set band_left [expr {$x + $bank_width}]

# WHEEL
# Both wheel macros sit against the east edge, top-aligned, with their pins
# to the west across a channel of their own, beside the wheel logic.
set wheel_width [expr {max($fine_width, $coarse_width)}]
set fine [lindex [insts_of_master fakeram7_256x32] 0]
set coarse [lindex [insts_of_master fakeram7_64x28] 0]
set fine_y [snap_down [expr {$core_top - $fine_height - $pin_pitch}] $pin_pitch]
set coarse_y [snap_down [expr {$fine_y - $gap - $coarse_height}] $pin_pitch]
place_macro_fixed $fine [snap_down [expr {$core_right - $fine_width}] $site_width] $fine_y R0
place_macro_fixed $coarse [snap_down [expr {$core_right - $coarse_width}] $site_width] $coarse_y R0

# EAST SIDE
# Mirrors the west side from the wheel's channel inward.
set x [snap_down [expr {$core_right - $wheel_width - $channel - $bank_width}] $site_width]
for {set index [expr {$side_count - 1}]} {$index > 0} {incr index -2} {
  place_column [lindex $east $index] $x west
  set x [snap_down [expr {$x - $channel - $bank_width}] $site_width]
  place_column [lindex $east [expr {$index - 1}]] $x east
  set x [snap_down [expr {$x - $gap - $bank_width}] $site_width]
}
place_column [lindex $east 0] $x west
set band_right $x
set band_width [expr {$band_right - $band_left}]
if {$band_width < $floorplan(band_min)} {
  error [format "floorplan: a logic band of %.2f um, under %.1f um" $band_width $floorplan(band_min)]
}
puts [format "floorplan: %d bank columns, channels of %.2f um, logic band %.2f to %.2f um (%.2f um wide)" \
  $bank_count $channel $band_left $band_right $band_width]

# PINS
# ACK pins on the west edge and send and retransmit pins on the east edge
# stand below the wheel macros' height; the south pins stand under the band
# and its neighbouring columns, around the clock root at the band's middle.
set side_top [expr {$coarse_y - $floorplan(macro_halo)}]
set south_half [expr {$band_width / 2 + $floorplan(south_pin_reach)}]
set band_middle [expr {($band_left + $band_right) / 2}]
place_pins_by_side [dict create \
  west [format "%.3f-%.3f" $core_bottom $side_top] \
  east [format "%.3f-%.3f" $core_bottom $side_top] \
  south [format "%.3f-%.3f" [expr {$band_middle - $south_half}] [expr {$band_middle + $south_half}]]]

# TAPS AND POWER
place_taps
build_power_grid $design(macros)

# SPARE CLUSTERS
# Rows of clusters at spares(pitch) in height; along each row a cluster
# stands in every free stretch (channels, band, the south strip), one for
# each spares(pitch) of width.
lassign $spares(pitch) pitch_x pitch_y
set anchors {}
set rows [expr {max(1, int(round(($core_top - $core_bottom) / $pitch_y)))}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_bottom + ($row + 0.5) * ($core_top - $core_bottom) / $rows}]
  foreach stretch [free_stretches $y] {
    lassign $stretch x1 x2
    set count [expr {max(1, int(round(($x2 - $x1) / $pitch_x)))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend anchors [list [expr {$x1 + ($index + 0.5) * ($x2 - $x1) / $count}] $y]
    }
  }
}
place_spare_clusters $anchors
