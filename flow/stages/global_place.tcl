source [file join $::env(FLOW_LIB) flow.tcl]
begin_stage global_place
load_stage floorplan

swap_scan_flops
global_placement -timing_driven -density $placement(density)
stitch_scan_chains
estimate_parasitics -placement
report_stage global_place
report_timing_summary global_place
check_flow_gates
save_stage global_place
