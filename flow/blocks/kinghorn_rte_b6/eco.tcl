# ECO ON THE ROUTED DATABASE
# Timing is repaired on extracted wires. Moved and new cells are legalised,
# and only the nets whose pins changed are routed again.
extract_parasitics -ext_model_file [file join $::env(KIT_DIR) rcx_patterns.rules]
write_spef [build_path eco.spef]
read_spef [build_path eco.spef]
global_route -start_incremental
repair_timing -setup -hold -setup_margin $timing(setup_margin,eco) -hold_margin $timing(hold_margin,eco) \
  {*}[repair_tool_options eco]
detailed_placement
global_route -end_incremental
detailed_route -output_drc [build_path reports/eco_drc.rpt]

# LEAKAGE
# Idle power at the slow corner is mostly leakage. Cells with slack to spare
# move to a slower threshold voltage, on the routed wires.
extract_parasitics -ext_model_file [file join $::env(KIT_DIR) rcx_patterns.rules]
write_spef [build_path eco.spef]
read_spef [build_path eco.spef]
recover_leakage $timing(leakage_margin) $timing(leakage_threshold) $timing(leakage_rounds)

# The ECO's own view of the finished netlist on its extraction, for the
# margin derivation (doc/flow.rst, Margins by stage).
write_endpoint_slacks eco
write_endpoint_slacks eco hold
