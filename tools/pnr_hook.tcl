# The layout tool's tree builder trades skew for slack unless -max_skew
# bounds it.
proc clock_tree_tool_options {} {
  global clock
  if {[info exists clock(max_skew)]} {
    return [list -max_skew $clock(max_skew)]
  }
  return {}
}

# Before detailed routing the layout tool's repair resizes every cell for
# area as well, which takes the hold slack that the tree stage left, so
# after the tree only the cells of failing paths change. Its hold repair
# also pads ends that meet the margin narrowly; only ends that miss it are
# repaired.
proc repair_tool_options {stage} {
  set options {-hold_missed_only}
  if {$stage in {route eco}} {
    lappend options -few_cells
  }
  return $options
}
