# METAL-ONLY ECO
# A change made by rewiring placed spare cells: no cell is added, moved,
# removed or resized, so only wires and vias differ from the start.

# CONE EVALUATION
# A net's value from the values of registers and ports, through the cells'
# Liberty functions. Leaves are set in ::cone_leaf by register name (the
# instance name up to the '$' that synthesis appends) or port name.
proc liberty_expression {function} {
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$pin(\1)} expression
  return $expression
}

proc register_name {inst_name} {
  return [lindex [split $inst_name $] 0]
}

proc cone_leaf_value {name} {
  if {![info exists ::cone_leaf($name)]} {
    set ::cone_leaf($name) [expr {int(rand() * 2)}]
    lappend ::cone_random $name
  }
  return $::cone_leaf($name)
}

proc cone_value {net} {
  set name [$net getName]
  if {[info exists ::cone_memo($name)]} {
    return $::cone_memo($name)
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      eco_fail "net $name has no driver"
    }
    set value [cone_leaf_value [[lindex $bterms 0] getName]]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin_name [[$driver getMTerm] getName]
    if {[$master isSequential]} {
      set stored [cone_leaf_value [register_name [$inst getName]]]
      switch -- $pin_name {
        Q { set value $stored }
        QN { set value [expr {!$stored}] }
        default { eco_fail "[$inst getName] drives $name from its pin $pin_name" }
      }
    } else {
      set lib_pins [get_lib_pins */[$master getName]/$pin_name]
      set function [get_property [lindex $lib_pins 0] function]
      if {$function eq ""} {
        eco_fail "[$master getName]/$pin_name has no function"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input_net [$iterm getNet]
          if {$input_net eq "NULL"} {
            eco_fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
          }
          set pin([[$iterm getMTerm] getName]) [cone_value $input_net]
        }
      }
      set value [expr [liberty_expression $function] ? 1 : 0]
    }
  }
  set ::cone_memo($name) $value
  return $value
}

# The value of a net for one assignment: given leaves take their values,
# all others are drawn at random.
proc cone_eval {net assignment} {
  array unset ::cone_leaf
  array unset ::cone_memo
  set ::cone_random {}
  array set ::cone_leaf $assignment
  return [cone_value $net]
}

# SPARE CELLS
# Spares are named spare_CLUSTER_INDEX_MASTER, with their inputs on the
# cluster's tie nets and their outputs free.
proc spare_cluster {inst} {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    eco_fail "[$inst getName] is no spare cell"
  }
  return $cluster
}

proc spare_is_free {inst} {
  set cluster [spare_cluster $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ni [list spare_${cluster}_tie_low spare_${cluster}_tie_high]} {
        return 0
      }
    }
  }
  return 1
}

# Takes a free spare into use: each named pin moves to its net, and the
# unnamed inputs stay on the tie nets.
set ::spares_used {}

proc use_spare {name connections} {
  set inst [eco_find_inst $name]
  if {![spare_is_free $inst]} {
    eco_fail "spare $name is not free"
  }
  $inst setDoNotTouch 0
  foreach {pin_name net} $connections {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      eco_fail "no pin $pin_name on $name"
    }
    eco_reconnect $iterm $net
  }
  lappend ::spares_used $name
  return $inst
}

proc tie_net {inst level} {
  return [eco_find_net spare_[spare_cluster $inst]_tie_$level]
}

# HELD LAYOUT
# Placement and orientation of every cell, for the check that nothing moved.
proc placement_signature {} {
  set lines {}
  foreach inst [[block] getInsts] {
    lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return [lsort $lines]
}
