source $::env(BLOCK_SETUP)
source $::env(CELL_LISTS)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $cells(synth_libs) {
  read_liberty $lib
}
read_lef -tech $cells(tech_lef)
read_lef -library $cells(cell_lefs)
set_dont_use $cells(dont_use_synth)

# SOURCES
set sources {}
set list_file [open $::env(RTL_LIST) r]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {//.*|#.*} $line {}]]
  if {$line ne "" && [lsearch -exact $::env(MODULE_FILES) [file tail $line]] >= 0} {
    lappend sources $line
  }
}
close $list_file
read_rtl -top $::env(MODULE_TOP) {*}$sources

# RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $cells(tie_high) -low $cells(tie_low)

# BUILD
synthesize -effort $::env(MODULE_EFFORT) -period $::env(MODULE_PERIOD)
report_results
write_netlist $::env(MODULE_NETLIST)
