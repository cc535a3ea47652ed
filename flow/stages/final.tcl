source [file join $::env(FLOW_LIB) flow.tcl]
begin_stage final
load_stage route 1

source [file join $::env(BLOCK_DIR) eco.tcl]

filler_placement $cells(fill)
check_placement -verbose
connect_supplies

# MARKERS
# The ECO's route reports the router's markers, and the antenna check runs
# on the finished wires.
set antennas [check_antennas -report_file [build_path reports/final_antenna.rpt]]
report_markers final [build_path reports/eco_drc.rpt] $antennas

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final

extract_parasitics -ext_model_file [file join $::env(KIT_DIR) rcx_patterns.rules]
write_spef [build_path final.spef]
read_spef [build_path final.spef]

report_stage final
report_timing_summary final
report_clock_skew -setup -digits 1 > [build_path reports/final.skew.rpt]
report_vt_share final
