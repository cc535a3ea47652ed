# TIME_INC RESET VALUE
# TIME_INC resets to 34,359,738 on the 1.00 ns part instead of 38,482,907.
# Each changed bit keeps its data cone and gains one gate before its flop:
# a bit that now resets to 0 takes D & ~core_rst, a bit that now resets to 1
# takes D | core_rst. The gates are spare cells of the two clusters beside
# the register's two halves.
set reset_released 38482907
set reset_new 34359738
set register u_regs.time_inc_q

# RESET TAP
# core_rst reaches both clusters from net2698 of its distribution tree, whose
# wires are on M3 and below, through the first cluster's spare buffer. Each
# cluster's first inverter makes the low-active level for the AND gates.
# core_held_n is never used, because it asserts asynchronously.
set tap net2698
set tap_buffer spare_14_5_BUFx4_ASAP7_75t_R

# PLAN
# bit, kind, spare cell, inputs tied high (runs/release_1.3.rst). Bit 11's OR
# is a NOR with the cluster's second inverter, because the cluster has two
# OR-type gates and the low half needs three.
set plan {
  0  and spare_18_11_AND3x1_ASAP7_75t_R  {C}
  6  and spare_18_13_AND5x1_ASAP7_75t_R  {C D E}
  9  and spare_18_14_AND5x1_ASAP7_75t_R  {C D E}
  12 and spare_18_9_AND2x2_ASAP7_75t_R   {}
  13 and spare_18_12_AND3x1_ASAP7_75t_R  {C}
  5  or  spare_18_15_AO22x1_ASAP7_75t_R  {A2 B2}
  11 nor spare_18_7_NOR2xp33_ASAP7_75t_R {}
  14 or  spare_18_10_OR2x2_ASAP7_75t_R   {}
  16 and spare_14_15_AO22x1_ASAP7_75t_R  {}
  17 and spare_14_12_AND3x1_ASAP7_75t_R  {C}
  22 and spare_14_9_AND2x2_ASAP7_75t_R   {}
  18 or  spare_14_10_OR2x2_ASAP7_75t_R   {}
}
set inverters {
  18 spare_18_3_INVx2_ASAP7_75t_R
  14 spare_14_3_INVx2_ASAP7_75t_R
}
set output_inverters {
  11 spare_18_4_INVx2_ASAP7_75t_R
}

# The bits of the plan are exactly those that differ.
set planned_bits {}
foreach {bit kind spare tied} $plan {
  lappend planned_bits $bit
}
set changed_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {(($reset_released ^ $reset_new) >> $bit) & 1} {
    lappend changed_bits $bit
  }
}
if {[lsort -integer $planned_bits] ne $changed_bits} {
  eco_fail "the plan covers bits [lsort -integer $planned_bits], the change is bits $changed_bits"
}

# REGISTERS
proc time_inc_flop {bit} {
  global register
  set found {}
  foreach inst [[block] getInsts] {
    if {[register_name [$inst getName]] eq "$register\\\[$bit\\\]"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_fail "[llength $found] registers are named $register\[$bit\]"
  }
  return [lindex $found 0]
}

# DATA CONE CHECK
# With core_rst asserted the cone gives the bit's reset value. Out of reset,
# a write taken at TIME_INC (0x010) gives the write data's bit, and a read
# taken gives the stored bit. Every other register and input is drawn at
# random; scan_mode is 0.
set vectors 64
set address 0x010

proc access_leaves {write} {
  global address
  set leaves [list u_core_reset.assert_sync_q 1 scan_mode 0 core_rst_n 1 \
    u_regs.u_req_sync.sync_q 1 u_regs.ack_q 0 ready_core 1 u_host.write_q $write]
  for {set index 0} {$index < 12} {incr index} {
    lappend leaves "u_host.addr_q\\\[$index\\\]" [expr {($address >> $index) & 1}]
  }
  return $leaves
}

proc check_cone {net bit reset_bit} {
  global vectors register
  set stored "$register\\\[$bit\\\]"
  set data "u_host.wdata_q\\\[$bit\\\]"
  for {set vector 0} {$vector < $vectors} {incr vector} {
    set value [cone_eval $net {u_core_reset.assert_sync_q 0 scan_mode 0 core_rst_n 1}]
    if {$value != $reset_bit} {
      eco_fail "bit $bit: [$net getName] gives $value under reset, not $reset_bit"
    }
    foreach level {0 1} {
      set value [cone_eval $net [concat [access_leaves 1] [list $data $level]]]
      if {$value != $level} {
        eco_fail "bit $bit: [$net getName] gives $value on a write of $level"
      }
      set value [cone_eval $net [concat [access_leaves 0] [list $stored $level]]]
      if {$value != $level} {
        eco_fail "bit $bit: [$net getName] gives $value on a read with $level stored"
      }
    }
  }
  if {[lsearch -exact $::cone_random u_core_reset.assert_sync_q] >= 0} {
    eco_fail "bit $bit: the cone of [$net getName] does not reach the reset synchroniser"
  }
}

foreach {bit kind spare tied} $plan {
  set flop [time_inc_flop $bit]
  set released_bit [expr {($reset_released >> $bit) & 1}]
  if {![string match "*_PP${released_bit}P_" [$flop getName]]} {
    eco_fail "[$flop getName] does not reset to $released_bit"
  }
  set data_pin [$flop findITerm D]
  set data_net [$data_pin getNet]
  if {[$data_net getITermCount] != 2 || [$data_net getBTermCount] != 0} {
    eco_fail "[$data_net getName] at [$flop getName]/D has loads besides the flop"
  }
  check_cone $data_net $bit $released_bit
  set data_old($bit) $data_net
}

# RESET TAP
# The tap is checked to carry core_rst: 1 under reset, 0 out of it.
set tap_net [eco_find_net $tap]
foreach {sync level} {0 1 1 0} {
  if {[cone_eval $tap_net [list u_core_reset.assert_sync_q $sync scan_mode 0 core_rst_n 1]] != $level} {
    eco_fail "$tap does not carry core_rst"
  }
}
set core_rst [eco_net eco2_core_rst]
use_spare $tap_buffer [list A $tap_net Y $core_rst]
foreach {cluster inverter} $inverters {
  set reset($cluster) $core_rst
  set reset_n($cluster) [eco_net eco2_core_rst_n_$cluster]
  use_spare $inverter [list A $core_rst Y $reset_n($cluster)]
}

# GATES
foreach {bit kind spare tied} $plan {
  set flop [time_inc_flop $bit]
  set cluster [spare_cluster [eco_find_inst $spare]]
  set new_data [eco_net eco2_time_inc_d_$bit]
  set connections {}
  switch -- $kind {
    and {
      if {[string match *AO22* $spare]} {
        set connections [list A1 $data_old($bit) A2 $reset_n($cluster) Y $new_data]
      } else {
        set connections [list A $data_old($bit) B $reset_n($cluster) Y $new_data]
      }
    }
    or {
      if {[string match *AO22* $spare]} {
        set connections [list A1 $data_old($bit) B1 $reset($cluster) Y $new_data]
      } else {
        set connections [list A $data_old($bit) B $reset($cluster) Y $new_data]
      }
    }
    nor {
      set nor_out [eco_net eco2_time_inc_d_n_$bit]
      set connections [list A $data_old($bit) B $reset($cluster) Y $nor_out]
      use_spare [dict get $output_inverters $bit] [list A $nor_out Y $new_data]
    }
  }
  set inst [use_spare $spare $connections]
  foreach pin_name $tied {
    eco_reconnect [$inst findITerm $pin_name] [tie_net $inst high]
  }
  eco_reconnect [$flop findITerm D] $new_data
}

# The new cones give the new reset value and the same writes and reads.
foreach {bit kind spare tied} $plan {
  set flop [time_inc_flop $bit]
  check_cone [[$flop findITerm D] getNet] $bit [expr {($reset_new >> $bit) & 1}]
}
puts "eco: bits $changed_bits changed with [llength $::spares_used] spare cells"
