source [file join $::env(FLOW_LIB) flow.tcl]
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# TIMING MODEL
# One corner alone, from the constraints without driving cells. A driving
# cell at the clock port would count into every arc of the model.
if {$corner ne ""} {
  read_kit_corner $corner
  read_db [build_path final.odb]
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  read_spef [build_path final.spef]
  write_timing_model -corner $corner -library_name $design(top)_$corner \
    [file join $handoff_dir $design(top)_$corner.lib]
  puts "handoff: timing model for the $corner corner"
  exit 0
}

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
read_kit
read_db [build_path final.odb]
write_abstract_lef [file join $handoff_dir $design(top).lef]
write_verilog [file join $handoff_dir $design(top).v]
file copy -force [build_path final.spef] [file join $handoff_dir $design(top).spef]
# Each mode's constraints, as source:name pairs in HANDOFF_MODE_SDCS.
foreach pair $::env(HANDOFF_MODE_SDCS) {
  lassign [split $pair :] source name
  if {![file readable $source]} {
    error "handoff: no constraints $source"
  }
  file copy -force $source [file join $handoff_dir $name]
}
puts "handoff: abstract, netlist, parasitics and constraints"
