source [file join $::env(FLOW_LIB) flow.tcl]
source [file join $::env(FLOW_LIB) eco.tcl]
begin_stage functional_eco

# RELEASED DATABASE
# The routed database of the release stays as it was built; the change is
# made on a copy in this level's folder.
read_kit
read_db $::env(ECO_START_DB)
read_constraints 1
set_layers
read_spef $::env(ECO_START_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A level that names its top layer (ECO_TOP_LAYER) sets it before the
# incremental global route starts, which keeps the range it starts with: set
# only after the change, the limit let rerouted nets reach M6 and M7.
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set eco(signal_max) $::env(ECO_TOP_LAYER)
  set_routing_layers -signal $layers(signal_min)-$eco(signal_max) -clock $layers(clock_min)-$layers(signal_max)
}
global_route -start_incremental

# CHANGE
# A change may keep its wires below the top signal layers, so that the
# masks above stay as released.
source $::env(ECO_SCRIPT)
connect_supplies
if {[info exists eco(signal_max)]} {
  set_routing_layers -signal $layers(signal_min)-$eco(signal_max) -clock $layers(clock_min)-$layers(signal_max)
}

# PLACEMENT
set dropped_fill [eco_place_cells $cells(fill)]
filler_placement -prefix ECOFILL_ $cells(fill)
connect_supplies
check_placement -verbose

# ROUTING
# Only the nets that the change touched lose their wires.
global_route -end_incremental
eco_clear_wires
detailed_route -output_drc [build_path reports/functional_eco_drc.rpt]

set antennas [check_antennas -report_file [build_path reports/final_antenna.rpt]]
report_markers final [build_path reports/functional_eco_drc.rpt] $antennas
eco_report [build_path reports/functional_eco.rpt] $dropped_fill

save_stage final

extract_parasitics -ext_model_file [file join $::env(KIT_DIR) rcx_patterns.rules]
write_spef [build_path final.spef]
read_spef [build_path final.spef]

report_stage final
report_timing_summary final
report_clock_skew -setup -digits 1 > [build_path reports/final.skew.rpt]
report_vt_share final
