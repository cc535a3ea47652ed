source [file join $::env(FLOW_LIB) flow.tcl]
begin_stage place
load_stage global_place

estimate_parasitics -placement
buffer_ports -buffer_cell $cells(port_buffer)
repair_design

# PORT HOLD
# The constraints give every port the chip's hold margin, and the cells that
# meet it cost setup on the port paths. They go in here, where setup repair
# still sees them, with the margin of the tree stage. Paths between registers
# wait for the tree.
set registers_to_registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
set_false_path -hold {*}$registers_to_registers
repair_timing -hold -hold_margin $timing(hold_margin,cts) {*}[repair_tool_options place]
unset_path_exceptions -hold {*}$registers_to_registers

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
