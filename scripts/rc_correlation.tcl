proc fail {message} {
  puts stderr "rc_correlation: $message"
  exit 2
}

foreach name {BLOCK_SETUP FLOW_LIB KIT_DIR BUILD_DIR REPORT_DIR RC_LIMIT_PCT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
source $::env(BLOCK_SETUP)
source [file join $::env(FLOW_LIB) kit.tcl]
set def_file [file join $::env(BUILD_DIR) final.def]
set spef_file [file join $::env(BUILD_DIR) final.spef]
set limit $::env(RC_LIMIT_PCT)

# The block's signal layers, each with the vias from the layer below.
set metal_layers {}
set cut_layers {}
for {set level [string range $layers(signal_min) 1 end]} {$level <= [string range $layers(signal_max) 1 end]} {incr level} {
  lappend metal_layers M$level
  lappend cut_layers V[expr {$level - 1}]
}

foreach path [list $def_file $spef_file] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# ROUTED LENGTHS
# Lengths by layer and vias by lower layer, for every signal net.
set channel [open $def_file r]
set text [read $channel]
close $channel
regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> dbu
set via_bottom [dict create]
foreach {match name bottom} [regexp -all -inline {\n\s*- (\S+) [^;]*?\+ LAYERS (M[0-9]) } $text] {
  dict set via_bottom $name $bottom
}
set start [string first "\nNETS " $text]
set stop [string first "\nEND NETS" $text]
if {$start < 0 || $stop < 0} {
  fail "$def_file has no NETS section"
}
set nets [dict create]
set net ""
set signal 0
foreach line [split [string range $text $start $stop] \n] {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net [plain $name]
    set signal 1
    set lengths [dict create]
  }
  if {$net eq ""} {
    continue
  }
  if {[string match "*+ USE CLOCK*" $line] || [string match "*+ USE POWER*" $line] || [string match "*+ USE GROUND*" $line]} {
    set signal 0
  }
  if {[regexp {(?:\+ ROUTED|NEW) (M[0-9]) (.*)$} $line -> layer rest]} {
    set x ""
    set y ""
    set length 0.0
    foreach {match px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} [regsub {RECT \([^)]*\)} $rest ""]] {
      if {$px eq "*"} {
        set px $x
      }
      if {$py eq "*"} {
        set py $y
      }
      if {$x ne ""} {
        set length [expr {$length + abs($px - $x) + abs($py - $y)}]
      }
      set x $px
      set y $py
    }
    set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    dict set lengths $layer [expr {$before + double($length) / $dbu}]
    if {[regexp {\)\s+([A-Za-z]\S*)\s*;?\s*$} $rest -> via] && $via ne "RECT"} {
      if {[dict exists $via_bottom $via]} {
        set bottom [dict get $via_bottom $via]
      } elseif {[regexp {^VIA([0-9])} $via -> level]} {
        set bottom M$level
      } else {
        fail "via $via has no known layers"
      }
      dict incr lengths V[string range $bottom 1 end]
    }
  }
  if {[string match "*;" [string trim $line]]} {
    if {$signal && [dict size $lengths]} {
      dict set nets $net $lengths
    }
    set net ""
  }
}
unset text

# EXTRACTED TOTALS
# Total capacitance in fF and the sum of the resistors in ohms.
set channel [open $spef_file r]
set names [dict create]
set totals [dict create]
set section ""
set net ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
    dict set names *$index [plain $name]
    continue
  }
  if {[regexp {^\*D_NET (\S+) (\S+)} $line -> key capacitance]} {
    set net [expr {[dict exists $names $key] ? [dict get $names $key] : [plain $key]}]
    set resistance 0.0
    set section ""
    set capacitance [expr {$capacitance * 1000.0}]
    continue
  }
  if {$line eq "*RES"} {
    set section res
    continue
  }
  if {$line eq "*END"} {
    if {$net ne ""} {
      dict set totals $net [list $resistance $capacitance]
    }
    set net ""
    set section ""
    continue
  }
  if {$section eq "res" && [regexp {^[0-9]+ \S+ \S+ (\S+)$} $line -> value]} {
    set resistance [expr {$resistance + $value}]
  }
}
close $channel
if {[dict size $totals] == 0} {
  fail "$spef_file holds no net"
}

# FIT
# Each signal net's extracted total is fitted, by least squares over the
# nets, as the sum over its layers of routed length times a value per
# micron. Resistance takes the vias in too, by count. Capacitance takes
# the wires alone, because via counts follow the lengths of the layers
# around them too closely to part the two. A net's coupling varies with
# its length, so each net is weighted by the inverse of its length, and
# long nets do not outweigh the rest.
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-12} {
      fail "the fit is singular at unknown $column"
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}

set unknowns [concat $metal_layers $cut_layers]
set sizes(resistance) [llength $unknowns]
set sizes(capacitance) [llength $metal_layers]
foreach quantity {resistance capacitance} {
  set normal($quantity) [lrepeat $sizes($quantity) [lrepeat $sizes($quantity) 0.0]]
  set right($quantity) [lrepeat $sizes($quantity) 0.0]
}
set fitted 0
set layer_length [dict create]
dict for {net lengths} $nets {
  if {![dict exists $totals $net]} {
    continue
  }
  set row {}
  foreach unknown $unknowns {
    lappend row [expr {[dict exists $lengths $unknown] ? double([dict get $lengths $unknown]) : 0.0}]
  }
  foreach layer $metal_layers value [lrange $row 0 [llength $metal_layers]-1] {
    set before [expr {[dict exists $layer_length $layer] ? [dict get $layer_length $layer] : 0.0}]
    dict set layer_length $layer [expr {$before + $value}]
  }
  lassign [dict get $totals $net] resistance capacitance
  set net_length 0.0
  foreach value [lrange $row 0 [llength $metal_layers]-1] {
    set net_length [expr {$net_length + $value}]
  }
  set weight [expr {1.0 / max($net_length, 1.0)}]
  foreach quantity {resistance capacitance} measured [list $resistance $capacitance] {
    for {set i 0} {$i < $sizes($quantity)} {incr i} {
      set a [lindex $row $i]
      if {$a == 0.0} {
        continue
      }
      for {set j 0} {$j < $sizes($quantity)} {incr j} {
        lset normal($quantity) $i $j [expr {[lindex $normal($quantity) $i $j] + $weight * $a * [lindex $row $j]}]
      }
      lset right($quantity) $i [expr {[lindex $right($quantity) $i] + $weight * $a * $measured}]
    }
  }
  incr fitted
}
if {$fitted < 100} {
  fail "only $fitted nets are both routed and extracted"
}
set per_um(resistance) [solve $normal(resistance) $right(resistance)]
set per_um(capacitance) [solve $normal(capacitance) $right(capacitance)]

# TABLE
# Values before routing are in kohm and fF per micron, as the kit's
# Liberty units; the table gives ohm and fF per micron.
set used [layer_rc_table]
set lines {}
lappend lines "# Generated by scripts/rc_correlation.tcl from $fitted signal nets of final.def and final.spef."
lappend lines [format "%-6s %10s %12s %12s %8s %12s %12s %8s" layer length_um r_used r_extracted r_diff c_used c_extracted c_diff]
set failures 0
set total_length 0.0
set mix_used_r 0.0
set mix_used_c 0.0
set mix_r 0.0
set mix_c 0.0
foreach layer $metal_layers index [lsearch -all $unknowns M*] {
  lassign [dict get $used $layer] r_used c_used
  set r_used [expr {$r_used * 1000.0}]
  set r_extracted [lindex $per_um(resistance) $index]
  set c_extracted [lindex $per_um(capacitance) $index]
  set length [dict get $layer_length $layer]
  set r_diff [expr {100.0 * ($r_used - $r_extracted) / $r_extracted}]
  set c_diff [expr {100.0 * ($c_used - $c_extracted) / $c_extracted}]
  set verdict PASS
  if {abs($r_diff) > $limit || abs($c_diff) > $limit} {
    set verdict FAIL
    incr failures
  }
  lappend lines [format "%-6s %10.0f %12.2f %12.2f %7.1f%% %12.4f %12.4f %7.1f%% %s" \
    $layer $length $r_used $r_extracted $r_diff $c_used $c_extracted $c_diff $verdict]
  set total_length [expr {$total_length + $length}]
  set mix_r [expr {$mix_r + $length * $r_extracted}]
  set mix_c [expr {$mix_c + $length * $c_extracted}]
}
# Placement estimates know no layer, so the signal value is held to the
# mean of the layers, weighted by routed length.
lassign [signal_wire_rc] r_used c_used
set r_used [expr {$r_used * 1000.0}]
set r_extracted [expr {$mix_r / $total_length}]
set c_extracted [expr {$mix_c / $total_length}]
set r_diff [expr {100.0 * ($r_used - $r_extracted) / $r_extracted}]
set c_diff [expr {100.0 * ($c_used - $c_extracted) / $c_extracted}]
set verdict PASS
if {abs($r_diff) > $limit || abs($c_diff) > $limit} {
  set verdict FAIL
  incr failures
}
lappend lines [format "%-6s %10.0f %12.2f %12.2f %7.1f%% %12.4f %12.4f %7.1f%% %s" \
  signal $total_length $r_used $r_extracted $r_diff $c_used $c_extracted $c_diff $verdict]
foreach cut $cut_layers index [lsearch -all $unknowns V*] {
  lappend lines [format "via %s %.2f ohm (fitted)" $cut [lindex $per_um(resistance) $index]]
}
lappend lines [expr {$failures ? "FAIL $failures rows differ by more than $limit%" : "PASS every row within $limit%"}]

set channel [open [file join $::env(REPORT_DIR) rc_correlation.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
