# The layout tool's tree builder trades skew for slack unless -max_skew
# bounds it.
proc clock_tree_tool_options {} {
  global clock
  if {[info exists clock(max_skew)]} {
    return [list -max_skew $clock(max_skew)]
  }
  return {}
}
