source [file join $::env(FLOW_LIB) flow.tcl]
begin_stage final

# CHANGED LAYOUT
# The DEF with the touched nets' new wires spliced in becomes the final
# database.
read_kit
read_def [build_path metal_spliced.def]
read_constraints 1
set_layers
check_placement -verbose
save_stage final

set antennas [check_antennas -report_file [build_path reports/final_antenna.rpt]]
report_markers final [build_path reports/metal_route_drc.rpt] $antennas

extract_parasitics -ext_model_file [file join $::env(KIT_DIR) rcx_patterns.rules]
write_spef [build_path final.spef]
read_spef [build_path final.spef]

report_stage final
report_timing_summary final
report_clock_skew -setup -digits 1 > [build_path reports/final.skew.rpt]
report_vt_share final
