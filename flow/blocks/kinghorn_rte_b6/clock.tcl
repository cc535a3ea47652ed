# CLOCK GATES
# The coarse gates stand at the core_clk port, so that every gated branch
# starts from one point. The skid-buffer gates stay at their port edges,
# within the port budget, and each macro's own gate sits beside the macro's
# clock pin. All are fixed before the tree is built, because the tree
# builder otherwise moves gates toward their loads.
set clock(macro_gate_offset) 1.5

set macro_gates {}
set coarse_gates {}
foreach gate [clock_gates] {
  switch [gate_class $gate] {
    macro_gates {lappend macro_gates $gate}
    port_gates {lappend coarse_gates $gate}
  }
}
place_gates_at_port $coarse_gates $clock(root_port)
place_gates_at_macros $macro_gates $clock(macro_gate_offset)
detailed_placement
foreach gate [concat $coarse_gates $macro_gates] {
  $gate setPlacementStatus FIRM
}
puts "clock: [llength $coarse_gates] coarse gates at $clock(root_port), [llength $macro_gates] macro gates beside their pins"

# CLOCK TREE
# Skew over all core_clk sinks, macro clock pins included, must stay
# within 80 ps. The tree aims at 50 to leave room for extraction and the
# fast corner. The macro pins stay on their gates, and the builder balances
# through the gates.
set clock(max_skew) 50
set clock(root_buffer) [lindex $cells(clock_buffers) end]
set clock(buffers) $cells(clock_buffers)
set clock(sink_cluster_size) 24
set clock(sink_cluster_diameter) 40
set clock(buffer_distance) 80
