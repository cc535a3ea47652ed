# ROUTING
# The change's wires stay on M1 to M5, so that the masks of M6 and above
# are those of release 1.0.
set eco(signal_max) M5

# LAG_MAX RESTART
# u_regs.lag_max_q loads lag_us when its hold select is low. The released
# netlist makes that select from the comparison lag_us > lag_max_q alone;
# the change holds it low also while a write at 0x120 is taken:
#   restart = req_sync & ~ack_q & write_q & ready_core & (addr_q == 0x120)
# An address that equals 0x120 is mapped, so ready_core is the only term of
# the access error left. The terms come from the registers' QN pins, which
# carry the inverted values.
set restart_high {
  u_regs.u_req_sync.sync_q$_DFF_P_
  u_host.write_q$_DFFE_PP_
  ready_core$_SDFFE_PP0P_
  u_host.addr_q[8]$_DFFE_PP_
  u_host.addr_q[5]$_DFFE_PP_
}
set restart_low {
  u_regs.ack_q$_SDFF_PP0_
  u_host.addr_q[11]$_DFFE_PP_
  u_host.addr_q[10]$_DFFE_PP_
  u_host.addr_q[9]$_DFFE_PP_
  u_host.addr_q[7]$_DFFE_PP_
  u_host.addr_q[6]$_DFFE_PP_
  u_host.addr_q[4]$_DFFE_PP_
  u_host.addr_q[3]$_DFFE_PP_
  u_host.addr_q[2]$_DFFE_PP_
  u_host.addr_q[1]$_DFFE_PP_
  u_host.addr_q[0]$_DFFE_PP_
}
set inverted_high {}
foreach register $restart_high {
  lappend inverted_high [eco_register_output $register QN]
}
set inverted_low {}
foreach register $restart_low {
  lappend inverted_low [eco_register_output $register QN]
}

# HOLD SELECT
# The comparator's last gate drives the select of all fourteen bits through
# two gates, one with the core reset; the check below stops the change if the
# database is not the released one.
set hold_select [eco_find_net _09992_]
set select_loads {}
foreach iterm [$hold_select getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend select_loads [[$iterm getInst] getName]
  }
}
if {[lsort $select_loads] ne {_23908_ _23909_}} {
  eco_fail "the hold select of u_regs.lag_max_q drives [lsort $select_loads], not the two select gates"
}

# TOP BIT
# Bit 13 does not use the select: it stores lag | lag_max_q, which equals
# the larger value only while a load needs lag_us > lag_max_q. Its gate
# takes the inverted stored bit, which a restart must force high.
set top_stored [eco_register_output {u_regs.lag_max_q[13]$_SDFFE_PP0P_} QN]
set top_gate [eco_driver [[eco_pin {u_regs.lag_max_q[13]$_SDFFE_PP0P_} D] getNet] AOI21*]
set top_inputs [eco_inputs_on $top_gate $top_stored]
if {[llength $top_inputs] != 1} {
  eco_fail "the gate of u_regs.lag_max_q\[13\] takes its stored bit on [llength $top_inputs] pins"
}

# RESTART DECODE
set high_terms [eco_net eco1_address_high]
set write_terms [eco_net eco1_access_high]
set low_upper [eco_net eco1_low_upper]
set low_lower [eco_net eco1_low_lower]
set low_last [eco_net eco1_restart_terms]
set restart [eco_net eco1_restart]
set restart_n [eco_net eco1_restart_n]
set held [eco_net eco1_hold_select]
set top_kept [eco_net eco1_top_kept_n]

eco_cell eco1_restart_address NOR2x1_ASAP7_75t_R [list A [lindex $inverted_high 3] B [lindex $inverted_high 4] Y $high_terms]
eco_cell eco1_restart_access NOR3x1_ASAP7_75t_R [list A [lindex $inverted_high 0] B [lindex $inverted_high 1] C [lindex $inverted_high 2] Y $write_terms]
eco_cell eco1_restart_upper AND5x1_ASAP7_75t_R [list A [lindex $inverted_low 0] B [lindex $inverted_low 1] C [lindex $inverted_low 2] \
  D [lindex $inverted_low 3] E [lindex $inverted_low 4] Y $low_upper]
eco_cell eco1_restart_lower AND5x1_ASAP7_75t_R [list A [lindex $inverted_low 5] B [lindex $inverted_low 6] C [lindex $inverted_low 7] \
  D [lindex $inverted_low 8] E [lindex $inverted_low 9] Y $low_lower]
eco_cell eco1_restart_last AND3x1_ASAP7_75t_R [list A $high_terms B $write_terms C [lindex $inverted_low 10] Y $low_last]
eco_cell eco1_restart_all AND3x1_ASAP7_75t_R [list A $low_upper B $low_lower C $low_last Y $restart]
eco_cell eco1_restart_inv INVx1_ASAP7_75t_R [list A $restart Y $restart_n]

# SELECT AND TOP BIT
# The select gates move to a net that is low during a restart, and the top
# bit's gate sees its stored bit as 0.
eco_move_loads $hold_select $held
eco_cell eco1_lag_hold AND2x2_ASAP7_75t_L [list A $hold_select B $restart_n Y $held]
eco_reconnect [lindex $top_inputs 0] $top_kept
eco_cell eco1_top_kept OR2x2_ASAP7_75t_R [list A $top_stored B $restart Y $top_kept]
