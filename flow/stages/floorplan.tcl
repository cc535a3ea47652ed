source [file join $::env(FLOW_LIB) flow.tcl]
begin_stage floorplan

read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $design(top)
read_constraints

source [file join $::env(BLOCK_DIR) floorplan.tcl]
report_stage floorplan
save_stage floorplan
