source $::env(BLOCK_SETUP)
source $::env(CELL_LISTS)
set_thread_count $::env(THREADS)
set reports $::env(REPORT_DIR)
file mkdir $reports

# LIBRARIES
# The macros' Liberty is in ns and pF, so it is read last: the first file sets the units.
foreach lib $cells(synth_libs) {
  read_liberty $lib
}
foreach lib $cells(macro_libs) {
  read_liberty $lib
}
read_lef -tech $cells(tech_lef)
read_lef -library [concat $cells(cell_lefs) $cells(macro_lefs)]
set_dont_use $cells(dont_use_synth)

# SOURCES
set sources {}
set list_file [open $::env(RTL_LIST) r]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {//.*|#.*} $line {}]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file
read_rtl -top $design(top) {*}$sources

# RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $cells(tie_high) -low $cells(tie_low)

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

# BUILD
synthesize -effort high

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_memories > $reports/synth_memories.txt
write_netlist $::env(SYNTH_NETLIST)
