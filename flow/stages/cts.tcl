source [file join $::env(FLOW_LIB) flow.tcl]
begin_stage cts
load_stage place
source [file join $::env(BLOCK_DIR) clock.tcl]

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock(buffers) -root_buf $clock(root_buffer) \
  -sink_clustering_size $clock(sink_cluster_size) \
  -sink_clustering_max_diameter $clock(sink_cluster_diameter) \
  -distance_between_buffers $clock(buffer_distance) \
  {*}[clock_tree_tool_options]

# Port budgets count from the mean clock arrival, which the constraints
# take from the built tree, so they are read again before repair.
read_constraints 1
estimate_parasitics -placement
report_clock_classes cts
write_endpoint_slacks cts_tree
repair_timing -setup -setup_margin $timing(setup_margin,cts)
repair_timing -hold -hold_margin $timing(hold_margin,cts) {*}[repair_tool_options cts]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_timing_summary cts
report_clock_skew -setup -digits 1 > [build_path reports/cts.skew.rpt]
report_clock_latency -digits 1 >> [build_path reports/cts.skew.rpt]
report_vt_share cts
save_stage cts
