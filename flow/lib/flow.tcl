source $::env(BLOCK_SETUP)
source $::env(CELL_LISTS)
foreach library_file {kit.tcl floorplan.tcl pins.tcl power.tcl scan.tcl clock.tcl report.tcl leakage.tcl} {
  source [file join [file dirname [info script]] $library_file]
}
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

proc build_path {name} {
  return [file join $::env(BUILD_DIR) $name]
}

proc begin_stage {name} {
  global design
  set ::stage $name
  puts "STAGE $name of $design(top)"
  file mkdir [build_path reports]
}

proc load_stage {previous {clock_tree_built 0}} {
  read_kit
  read_db [build_path $previous.odb]
  read_constraints $clock_tree_built
  set_layers
}

proc save_stage {name} {
  write_db [build_path $name.odb]
  write_def [build_path $name.def]
  write_verilog [build_path $name.v]
}

# Options of the hold and late repair that only some tools take, by stage;
# a tool's hook replaces this.
if {[info commands repair_tool_options] eq ""} {
  proc repair_tool_options {stage} {
    return {}
  }
}

# Options of the tree builder that only some tools take; a tool's hook
# replaces this.
if {[info commands clock_tree_tool_options] eq ""} {
  proc clock_tree_tool_options {} {
    return {}
  }
}
