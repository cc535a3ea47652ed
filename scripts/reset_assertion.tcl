source [file join $::env(FLOW_LIB) flow.tcl]

# SETTINGS
# The netlist and an optional planted fault come from the command line (make
# variables). The fault joins the distributed reset of one domain straight to
# its asynchronous synchroniser, at the pin that the block's setup names.
set netlist $::env(RESET_NETLIST)
set plant [expr {[info exists ::env(RESET_PLANT)] ? $::env(RESET_PLANT) : ""}]

# NETLIST
if {![file exists $netlist]} {
  error "no netlist $netlist"
}
read_kit_corner slow
read_verilog $netlist
link_design $design(top)
read_sdc $::env(SDC)

if {$plant ne ""} {
  set pin [get_pins -quiet $plant.$reset(plant_pin)]
  set source_pin [get_pins -quiet $plant.$reset(plant_source)]
  if {[llength $pin] != 1 || [llength $source_pin] != 1} {
    error "planted fault: $plant has no $reset(plant_pin) or no $reset(plant_source)"
  }
  set stage_net [get_nets -of_objects $pin]
  set sync_net [get_nets -of_objects $source_pin]
  if {[llength $stage_net] != 1 || [llength $sync_net] != 1} {
    error "planted fault: a pin of $plant is on no net"
  }
  disconnect_pin $stage_net $pin
  connect_pin $sync_net $pin
  puts "planted: $plant.$reset(plant_pin) moved from [get_full_name $stage_net] to [get_full_name $sync_net]"
}

# ASSERTION PATHS
# The timer normally stops at a flop's asynchronous clear. With those arcs
# enabled, a reset pin reaches through the synchroniser to every pin that its
# assertion can change within a cycle.
set sta_preset_clear_arcs_enabled 1
set sta_recovery_removal_checks_enabled 1

set endpoints {}
foreach port $reset(ports) {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
  if {[llength $paths] == 0} {
    error "no timing path from $port"
  }
  foreach path $paths {
    lappend endpoints [list $port [get_full_name [get_property $path endpoint]]]
  }
}

# JUDGEMENT
set allowed 0
set bad {}
foreach item $endpoints {
  lassign $item port name
  set inside 0
  foreach sync $reset(synchronisers) {
    if {[string match "$sync.*" $name] || [string match "$sync/*" $name]} {
      set inside 1
    }
  }
  if {$inside || [lsearch -exact $reset(masked_outputs) $name] >= 0} {
    incr allowed
  } else {
    lappend bad "$port -> $name"
  }
}
puts "reset endpoints: [llength $endpoints] ([llength $bad] outside the synchronisers and masked outputs)"
foreach line [lrange [lsort $bad] 0 19] {
  puts "  $line"
}
if {[llength $bad] > 0} {
  puts "FAIL reset assertion: [llength $bad] pins change asynchronously with a reset pin"
  exit 1
}
puts "PASS reset assertion: $allowed endpoints, all inside the synchronisers or masked outputs"
