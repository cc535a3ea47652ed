# HELD ANSWER AND FILING FLOOR (release 1.5)
# Three changes in u_regs, each made after the released data cone of a
# register, so that the cone stays as it is:
#   rdata_q, err_q    keep their value through a core reset:
#                     d = released_d | (rst & q)
#   ack_q             a core reset lets it fall with the request, never raise it:
#                     d = released_d | (rst & ack_q & req_sync)
#   rto_floor_q[4:0]  a write that would store a floor above 8,160 us (0x1FE0)
#                     stores 8,160: the low five bits clear when
#                     clamp = ~rst & write_take & (wdata > 8160) &
#                             (addr == RTO_MIN & rto_max_q > 8160 |
#                              addr == RTO_MAX & rto_min_q > 8160)
#                     d = released_d & ~clamp
# The released cones give 0 while the reset stands, which makes the first
# two exact. The clamp is decoded from the registers that feed the floor's
# cone rather than from its end, which lies too late on the crossing path
# from the write data. Registers hold only their QN pins, so q = ~QN.

# ROUTING
# The wires stay on M1 to M5, so that the masks of M6 and above are those of
# the start.
set eco(signal_max) M5

# REGISTERS
# Registers keep their RTL names through synthesis and layout, with the
# register type after a '$'.
set answer_names {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend answer_names "u_regs.rdata_q\[$bit\]"
}
lappend answer_names u_regs.err_q

array set register {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set plain [string map [list "\\" ""] $name]
  set dollar [string first "\$" $plain]
  if {$dollar <= 0} {
    continue
  }
  set base [string range $plain 0 [expr {$dollar - 1}]]
  lappend register($base) $name
}

proc register_name {base} {
  if {![info exists ::register($base)]} {
    eco_fail "no register $base"
  }
  if {[llength $::register($base)] != 1} {
    eco_fail "[llength $::register($base)] cells are named $base"
  }
  set inst [eco_find_inst [lindex $::register($base) 0]]
  if {[$inst findITerm D] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    eco_fail "$base ([[$inst getMaster] getName]) has no D and QN pins"
  }
  return [lindex $::register($base) 0]
}

proc register_d {base} {
  return [eco_pin [register_name $base] D]
}

proc register_qn {base} {
  return [eco_register_output [register_name $base] QN]
}

# The clamp reads registers across the block. Each is tapped by a buffer
# beside it, so that its own output net only gains a short stub: a long new
# branch on a QN pin slowed the paths that the register already fed.
array set taps {}
proc register_tap {base} {
  if {![info exists ::taps($base)]} {
    set index [array size ::taps]
    set net [eco_net eco3_tap_$index]
    eco_cell eco3_tap_${index}_g BUFx2_ASAP7_75t_R [list A [register_qn $base] Y $net]
    eco_anchor eco3_tap_${index}_g [register_name $base]
    set ::taps($base) $net
  }
  return $::taps($base)
}

# The tapped QN nets of bits from..to of a register, highest first.
proc register_qns {base from to} {
  set nets {}
  for {set bit $from} {$bit >= $to} {incr bit -1} {
    lappend nets [register_tap "$base\[$bit\]"]
  }
  return $nets
}

# CORE RESET
# The domain reset (active low) leaves the synchroniser's bypass gate and
# spreads through buffers. The change taps the buffered copy whose driver
# lies nearest the changed registers, through a buffer of its own.
set reset_root [[eco_pin u_core_reset.u_bypass Y] getNet]
set reset_nets [list $reset_root]
set queue [list $reset_root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [lsearch -exact $reset_nets $out] < 0} {
      lappend reset_nets $out
      lappend queue $out
    }
  }
}

set xs 0
set ys 0
foreach base $answer_names {
  lassign [[eco_find_inst [register_name $base]] getLocation] x y
  set xs [expr {$xs + $x}]
  set ys [expr {$ys + $y}]
}
set centre_x [expr {$xs / [llength $answer_names]}]
set centre_y [expr {$ys / [llength $answer_names]}]

set reset_tap ""
set best -1
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set reset_tap $net
    }
  }
}
if {$reset_tap eq ""} {
  eco_fail "the core reset has no driven net"
}
puts "eco: core reset tapped at [$reset_tap getName], [expr {$best / 1000.0}] um from the answer registers ([llength $reset_nets] nets in its tree)"
set reset_n [eco_net eco3_reset_n]

# HELD ANSWER
set index 0
foreach base $answer_names {
  set d [register_d $base]
  set released [$d getNet]
  set kept [eco_net eco3_answer_kept_$index]
  set data [eco_net eco3_answer_d_$index]
  eco_cell eco3_answer_keep_$index NOR2xp67_ASAP7_75t_R [list A $reset_n B [register_qn $base] Y $kept]
  eco_cell eco3_answer_data_$index OR2x2_ASAP7_75t_R [list A $released B $kept Y $data]
  eco_anchor eco3_answer_keep_$index [register_name $base]
  eco_anchor eco3_answer_data_$index [register_name $base]
  eco_reconnect $d $data
  incr index
}

# ACKNOWLEDGE
set d [register_d u_regs.ack_q]
set released [$d getNet]
set kept [eco_net eco3_ack_kept]
set data [eco_net eco3_ack_d]
eco_cell eco3_ack_keep NOR3x1_ASAP7_75t_R [list A $reset_n B [register_qn u_regs.ack_q] C [register_qn u_regs.u_req_sync.sync_q] Y $kept]
eco_cell eco3_ack_data OR2x2_ASAP7_75t_R [list A $released B $kept Y $data]
eco_anchor eco3_ack_keep [register_name u_regs.ack_q]
eco_anchor eco3_ack_data [register_name u_regs.ack_q]
eco_reconnect $d $data

# FLOOR LIMIT
# An n-input AND of QN pins is 1 when all n bits are 0; an OR of them is 0
# when all are 1.
proc eco3_gate {name master inputs} {
  set net [eco_net $name]
  set connections {}
  foreach pin {A B C D E} input $inputs {
    if {$input ne ""} {
      lappend connections $pin $input
    }
  }
  lappend connections Y $net
  eco_cell ${name}_g $master $connections
  return $net
}

set addr [register_qns u_host.addr_q 11 0]
proc addr_qn {bit} {
  return [lindex $::addr [expr {11 - $bit}]]
}
set low_upper [eco3_gate eco3_floor_addr_upper AND5x1_ASAP7_75t_R [list [addr_qn 11] [addr_qn 10] [addr_qn 9] [addr_qn 8] [addr_qn 7]]]
set low_lower [eco3_gate eco3_floor_addr_lower AND5x1_ASAP7_75t_R [list [addr_qn 6] [addr_qn 5] [addr_qn 1] [addr_qn 0] [register_tap u_regs.ack_q]]]
set taken [eco3_gate eco3_floor_taken NOR2x1_ASAP7_75t_R [list [addr_qn 4] [register_tap u_regs.u_req_sync.sync_q]]]
set ready [eco3_gate eco3_floor_ready NOR2x1_ASAP7_75t_R [list [register_tap u_host.write_q] [register_tap ready_core]]]
set write [eco3_gate eco3_floor_write AND5x2_ASAP7_75t_R [list $low_upper $low_lower $taken $ready $reset_n]]
set addr_2 [eco3_gate eco3_floor_addr_2 INVx1_ASAP7_75t_R [list [addr_qn 2]]]
set addr_3 [eco3_gate eco3_floor_addr_3 INVx1_ASAP7_75t_R [list [addr_qn 3]]]

# rto_max_q > 8160: bits 12:5 all 1 and bits 4:0 not all 0.
set max [register_qns u_regs.rto_max_q 12 0]
set max_upper [eco3_gate eco3_floor_max_upper OR4x1_ASAP7_75t_R [lrange $max 0 3]]
set max_lower [eco3_gate eco3_floor_max_lower OR4x1_ASAP7_75t_R [lrange $max 4 7]]
set max_zero [eco3_gate eco3_floor_max_zero AND5x1_ASAP7_75t_R [lrange $max 8 12]]
set max_high [eco3_gate eco3_floor_max_high NOR3x2_ASAP7_75t_R [list $max_upper $max_lower $max_zero]]

# rto_min_q > 8160: bit 13, or bits 12:5 all 1 and bits 4:0 not all 0.
set min [register_qns u_regs.rto_min_q 13 0]
set min_upper [eco3_gate eco3_floor_min_upper OR4x1_ASAP7_75t_R [lrange $min 1 4]]
set min_lower [eco3_gate eco3_floor_min_lower OR4x1_ASAP7_75t_R [lrange $min 5 8]]
set min_zero [eco3_gate eco3_floor_min_zero AND5x1_ASAP7_75t_R [lrange $min 9 13]]
set min_below [eco3_gate eco3_floor_min_below OR3x1_ASAP7_75t_R [list $min_upper $min_lower $min_zero]]
set min_high [eco3_gate eco3_floor_min_high NAND2x2_ASAP7_75t_R [list [lindex $min 0] $min_below]]

# wdata > 8160: a bit of 31:13, or bits 12:5 all 1 and bits 4:0 not all 0.
set wdata [register_qns u_host.wdata_q 31 0]
set top_0 [eco3_gate eco3_floor_wdata_top_0 AND5x1_ASAP7_75t_R [lrange $wdata 0 4]]
set top_1 [eco3_gate eco3_floor_wdata_top_1 AND5x1_ASAP7_75t_R [lrange $wdata 5 9]]
set top_2 [eco3_gate eco3_floor_wdata_top_2 AND5x1_ASAP7_75t_R [lrange $wdata 10 14]]
set top_3 [eco3_gate eco3_floor_wdata_top_3 AND4x1_ASAP7_75t_R [lrange $wdata 15 18]]
set top_zero [eco3_gate eco3_floor_wdata_top_zero AND4x1_ASAP7_75t_R [list $top_0 $top_1 $top_2 $top_3]]
set wdata_upper [eco3_gate eco3_floor_wdata_upper OR4x1_ASAP7_75t_R [lrange $wdata 19 22]]
set wdata_lower [eco3_gate eco3_floor_wdata_lower OR4x1_ASAP7_75t_R [lrange $wdata 23 26]]
set wdata_zero [eco3_gate eco3_floor_wdata_zero AND5x1_ASAP7_75t_R [lrange $wdata 27 31]]
set wdata_below [eco3_gate eco3_floor_wdata_below OR3x1_ASAP7_75t_R [list $wdata_upper $wdata_lower $wdata_zero]]
set wdata_high [eco3_gate eco3_floor_wdata_high NAND2x2_ASAP7_75t_R [list $top_zero $wdata_below]]

# RTO_MIN is 0x014 and RTO_MAX 0x018: bits 4 and 2, or 4 and 3.
set write_min [eco3_gate eco3_floor_write_min AND4x1_ASAP7_75t_R [list $write $addr_2 [addr_qn 3] $max_high]]
set write_max [eco3_gate eco3_floor_write_max AND4x1_ASAP7_75t_R [list $write $addr_3 [addr_qn 2] $min_high]]
set write_high [eco3_gate eco3_floor_write_high OR2x2_ASAP7_75t_R [list $write_min $write_max]]
set keep [eco3_gate eco3_floor_keep NAND2x2_ASAP7_75t_R [list $write_high $wdata_high]]

# The last gates of the clamp sit beside the floor register, and the gates
# that drive the long wires to them are of double strength.
foreach name {eco3_floor_write_min_g eco3_floor_write_max_g eco3_floor_write_high_g eco3_floor_keep_g} {
  eco_anchor $name [register_name "u_regs.rto_floor_q\[2\]"]
}
for {set bit 0} {$bit < 5} {incr bit} {
  set d [register_d "u_regs.rto_floor_q\[$bit\]"]
  set released [$d getNet]
  set data [eco_net eco3_floor_d_$bit]
  eco_cell eco3_floor_data_$bit AND2x2_ASAP7_75t_R [list A $released B $keep Y $data]
  eco_anchor eco3_floor_data_$bit [register_name "u_regs.rto_floor_q\[$bit\]"]
  eco_reconnect $d $data
}

# The reset buffer is placed last, at the centre of the gates it drives.
eco_cell eco3_reset_buf BUFx4_ASAP7_75t_R [list A $reset_tap Y $reset_n]
