proc fail {message} {
  puts stderr "cell_lists: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc lef_macros {path} {
  set classes [dict create]
  set name ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      continue
    }
    if {$name ne "" && [regexp {^\s+CLASS\s+([^;]+);} $line -> class]} {
      dict set classes $name [string trim $class]
      set name ""
    }
  }
  return $classes
}

proc liberty_cells {path} {
  set names {}
  foreach {match name} [regexp -all -inline -- {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
    lappend names $name
  }
  return $names
}

# Picks, for one cell group and Vt, the release that every corner has, so
# that the corners are characterised alike.
proc liberty_file {lib_dir group vt corner corners} {
  set releases {}
  foreach candidate [lsort [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
    regexp {_nldm_([0-9]+)\.lib} [file tail $candidate] -> release
    set shared 1
    foreach other $corners {
      if {[llength [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${vt}_${other}_nldm_${release}.lib*]] == 0} {
        set shared 0
      }
    }
    if {$shared} {
      lappend releases $candidate
    }
  }
  if {[llength $releases] == 0} {
    fail "no $group $vt Liberty for corner $corner in $lib_dir"
  }
  return [lindex $releases end]
}

# ARGUMENTS
if {$argc != 3} {
  fail "usage: tclsh cell_lists.tcl KIT_DIR SETUP_TCL OUT_TCL"
}
lassign $argv kit_dir setup_file out_file
if {![file isdirectory $kit_dir]} {
  fail "kit folder $kit_dir does not exist"
}
source $setup_file

set lef_dir [file join $kit_dir lef]
set lib_dir [file join $kit_dir lib NLDM]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
if {![file readable $tech_lef]} {
  fail "no technology LEF in $lef_dir"
}
set vt_suffix [dict create LVT L RVT R SLVT SL]
set corners {SS TT FF}
set groups {AO INVBUF OA SEQ SIMPLE}
set primary_vt [lindex $design(vts) 0]
set primary [dict get $vt_suffix $primary_vt]

# KIT CELLS
set cell_lefs {}
set cell_gds {}
set kit_cells [dict create]
set cell_vt [dict create]
foreach vt $design(vts) {
  set lef [file join $lef_dir asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef]
  set gds [file join $kit_dir gds asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds]
  if {![file readable $gds]} {
    fail "no cell layout $gds"
  }
  lappend cell_lefs $lef
  lappend cell_gds $gds
  dict for {name class} [lef_macros $lef] {
    dict set kit_cells $name $class
    dict set cell_vt $name $vt
  }
}
if {[dict size $kit_cells] == 0} {
  fail "no cells in the LEF files of $lef_dir"
}

foreach corner $corners {
  set libs($corner) {}
  set characterised($corner) [dict create]
  foreach vt $design(vts) {
    foreach group $groups {
      set path [liberty_file $lib_dir $group $vt $corner $corners]
      lappend libs($corner) $path
      foreach name [liberty_cells $path] {
        dict set characterised($corner) $name 1
      }
    }
  }
}

# MACROS
set macro_lefs {}
set macro_libs {}
foreach macro $design(macros) {
  set lef [file join $lef_dir $macro.lef]
  set lib [file join $lib_dir $macro.lib]
  foreach path [list $lef $lib] {
    if {![file readable $path]} {
      fail "macro $macro has no view $path"
    }
  }
  if {[dict size [lef_macros $lef]] != 1 || [lsearch [liberty_cells $lib] $macro] < 0} {
    fail "macro $macro is not described by $lef and $lib"
  }
  lappend macro_lefs $lef
  lappend macro_libs $lib
}

# RULES
proc base_name {name} {
  regsub {_ASAP7_75t_[A-Z]+$} $name {} base
  return $base
}

set barred [dict create]
set synth_barred [dict create]
dict for {name class} $kit_cells {
  set base [base_name $name]
  set vt [dict get $cell_vt $name]
  set reason ""
  if {[regexp {SPACER|WELLTAP|ENDCAP} $class]} {
    set reason physical
  } elseif {[regexp {xp(2|25|33)$} $base]} {
    set reason weak
  } elseif {[regexp {^DFF[HL]Qx} $base]} {
    set reason "no scan twin"
  } elseif {[regexp {^(DFFL|SDFL)} $base]} {
    set reason "falling edge"
  } elseif {[regexp {^(DHL|DLL)} $base]} {
    set reason latch
  } elseif {[regexp {^(DFF|SDF|ICG)} $base] && $vt ne $primary_vt} {
    set reason "sequential of a second Vt"
  }
  foreach corner $corners {
    if {$reason eq "" && ![dict exists $characterised($corner) $name]} {
      set reason "no $corner timing"
    }
  }
  if {$reason ne ""} {
    dict set barred $name $reason
    continue
  }
  if {[regexp {^SDF} $base]} {
    dict set synth_barred $name "swapped in after the floorplan"
  }
}

proc kit_cell {base suffix} {
  global kit_cells barred
  set name ${base}_ASAP7_75t_$suffix
  if {![dict exists $kit_cells $name]} {
    fail "the kit has no $name"
  }
  if {[dict exists $barred $name] && [dict get $barred $name] ne "physical"} {
    fail "$name is needed but barred ([dict get $barred $name])"
  }
  return $name
}

set clock_buffers {}
foreach base $design(clock_buffers) {
  lappend clock_buffers [kit_cell $base $primary]
}
set port_buffer [kit_cell $design(port_buffer) $primary]
set tie_high [kit_cell TIEHIx1 $primary]
set tie_low [kit_cell TIELOx1 $primary]
set tap [kit_cell {*}$design(tap)]
set fill {}
dict for {name class} $kit_cells {
  if {$class eq "CORE SPACER"} {
    lappend fill $name
  }
}
set scan_map {}
foreach {plain scan_flop} $design(scan_map) {
  lappend scan_map [kit_cell $plain $primary] [kit_cell $scan_flop $primary]
}
set slvt {}
dict for {name vt} $cell_vt {
  if {$vt eq "SLVT" && ![dict exists $barred $name]} {
    lappend slvt $name
  }
}

foreach name [concat $clock_buffers [list $port_buffer $tie_high $tie_low] [dict values $scan_map]] {
  if {[dict exists $barred $name]} {
    fail "$name is listed for use and barred"
  }
}

# OUTPUT
set lines {}
lappend lines "# Generated by flow/lib/cell_lists.tcl from $kit_dir for the Vts $design(vts)."
lappend lines "set cells(tech_lef) [list $tech_lef]"
lappend lines "set cells(cell_lefs) [list $cell_lefs]"
lappend lines "set cells(macro_lefs) [list $macro_lefs]"
lappend lines "set cells(cell_gds) [list $cell_gds]"
lappend lines "set cells(layer_map) [list [file join $kit_dir KLayout asap7.lyt]]"
lappend lines "set cells(macro_libs) [list $macro_libs]"
foreach corner $corners {
  lappend lines "set cells(libs,$corner) [list $libs($corner)]"
}
set synth_libs {}
foreach path $libs(SS) {
  foreach vt $design(synth_vts) {
    if {[string match *_${vt}_SS_* [file tail $path]]} {
      lappend synth_libs $path
    }
  }
}
lappend lines "set cells(synth_libs) [list $synth_libs]"
set layout_dont_use {}
dict for {name reason} $barred {
  if {$reason ne "physical"} {
    lappend layout_dont_use $name
  }
}
lappend lines "set cells(dont_use) [list [lsort $layout_dont_use]]"
set synth_dont_use {}
foreach name [concat $layout_dont_use [dict keys $synth_barred]] {
  if {[lsearch $design(synth_vts) [dict get $cell_vt $name]] >= 0} {
    lappend synth_dont_use $name
  }
}
lappend lines "set cells(dont_use_synth) [list [lsort $synth_dont_use]]"
lappend lines "set cells(slvt) [list [lsort $slvt]]"
lappend lines "set cells(clock_buffers) [list $clock_buffers]"
lappend lines "set cells(port_buffer) $port_buffer"
lappend lines "set cells(tie_high) [list [list $tie_high H]]"
lappend lines "set cells(tie_low) [list [list $tie_low L]]"
lappend lines "set cells(tap) $tap"
lappend lines "set cells(fill) [list [lsort $fill]]"
lappend lines "set cells(scan_map) [list $scan_map]"

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel

set usable [expr {[dict size $kit_cells] - [dict size $barred]}]
puts "cell_lists: [dict size $kit_cells] kit cells, [dict size $barred] barred in layout, [llength $synth_dont_use] of the synthesis Vts barred there, $usable usable"
