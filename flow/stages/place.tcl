source [file join $::env(FLOW_LIB) flow.tcl]
begin_stage place
load_stage global_place

estimate_parasitics -placement
buffer_ports -buffer_cell $cells(port_buffer)
repair_design
repair_timing -setup -setup_margin $timing(setup_margin,place)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_timing_summary place
report_vt_share place
save_stage place

# CONGESTION
# A global route after the save judges the floorplan; it is not kept.
global_route -allow_congestion -verbose -congestion_report_file [build_path reports/place_congestion.rpt]
