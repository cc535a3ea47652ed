source [file join $::env(FLOW_LIB) flow.tcl]
source [file join $::env(FLOW_LIB) eco.tcl]
source [file join $::env(FLOW_LIB) metal_eco.tcl]
begin_stage metal_eco

# RELEASED DATABASE
read_kit
read_db $::env(ECO_START_DB)
read_constraints 1
set_layers
set placed [placement_signature]
expr {srand(1)}

# CHANGE
source $::env(ECO_SCRIPT)
if {[placement_signature] ne $placed} {
  eco_fail "a cell was added, moved, removed or resized"
}

# WIRES
# The nets whose pins changed lose their wires; every other wire stays.
eco_clear_wires
write_db [build_path metal_eco.odb]
write_def [build_path metal_eco.def]
write_verilog [build_path metal_eco.v]

# REPORT
set channel [open [build_path reports/metal_eco.rpt] w]
puts $channel "spares_used [llength $::spares_used]"
foreach name $::spares_used {
  set inst [[block] findInst $name]
  set pin_list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pin_list "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $channel "spare $name cluster [spare_cluster $inst] $pin_list"
}
puts $channel "nets_touched [llength $::eco_nets]"
foreach name $::eco_nets {
  puts $channel "net $name"
}
close $channel
set channel [open [build_path metal_eco.nets] w]
puts $channel [join $::eco_nets \n]
close $channel
puts "eco: [llength $::spares_used] spare cells used, [llength $::eco_nets] nets touched"
