# CLOCK TREE
# Skew over all core_clk sinks, macros included, must stay within 80 ps;
# the tree aims at 50 to leave room for extraction and the fast corner.
set clock(max_skew) 50
set clock(root_buffer) [lindex $cells(clock_buffers) end]
set clock(buffers) $cells(clock_buffers)
set clock(sink_cluster_size) 24
set clock(sink_cluster_diameter) 40
set clock(buffer_distance) 80
set clock(layer) M5

# REPAIR AFTER THE TREE
set clock(setup_margin) 10
set clock(hold_margin) 10
