source [file join $::env(FLOW_LIB) flow.tcl]

# Both corners are read, as in a session that times the block at slow and
# fast together, and the fast corner's view is written from it.
read_kit
read_db [build_path final.odb]
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef [build_path final.spef]
write_timing_model -corner fast -library_name $design(top)_fast \
  [file join $::env(HANDOFF_DETECT_VIEW_DIR) $design(top)_fast.lib]
puts "two_corners: fast view written with the slow corner loaded"
