source [file join $::env(FLOW_LIB) flow.tcl]
begin_stage route
load_stage cts 1

global_route -verbose -congestion_report_file [build_path reports/route_congestion.rpt]
estimate_parasitics -global_routing
write_endpoint_slacks route_global
write_endpoint_slacks route_global hold
global_route -start_incremental
repair_timing -setup -hold -setup_margin $timing(setup_margin,route) -hold_margin $timing(hold_margin,route) \
  {*}[repair_tool_options route]
write_endpoint_slacks route_repaired
write_endpoint_slacks route_repaired hold
detailed_placement
global_route -end_incremental

detailed_route -output_drc [build_path reports/route_drc.rpt] -verbose 1
report_markers route [build_path reports/route_drc.rpt] [check_antennas -report_file [build_path reports/route_antenna.rpt]]
check_placement -verbose

report_stage route
save_stage route
